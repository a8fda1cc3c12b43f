# REVISION 4
source [file join [file dirname [info script]] vfu_lp.tcl]

# TIMING
set sdc_file constraints/flow_1333.sdc

# PORT BUFFERS
# The port budgets count from a reference register clocked at the mean,
# about 136 ps early and 159 ps late at FF with the derates, while the port
# registers, 20 ps ahead of the mean at SS, are clocked only 8 ps ahead of
# it at FF (151 ps late). With 8 ps of uncertainty, the flop's hold time and
# the 12 ps margin, an update or fill input needs about 39 ps of data delay
# at FF and has 19 through its port buffer. Revision 4 gets the rest from
# the hold repair, which turns most of its port buffers into delay cells;
# on the grade the same repair resized 63 of 414 and padded 279 ends with
# new cells (run r37). The derivative's fixed delay cell takes that choice
# away from the repair.
set port_delay_ports {upd_valid* upd_data* fill_valid fill_data* scan_in*}

# SCAN
# Each chain is ordered again on the built tree, so that neighbours in a
# chain share a clock leaf where they can.
set scan_order_by_leaf 1

# REPAIR AFTER THE TREE
# Setup repair on global routes pads hold as well, and takes the delay
# cells as the hold repair does.
set setup_repair_delay_cells 1

# REPORTS
# The hold trace times the global route stage on the routes that the stage
# saved, as the repair saw them.
set hold_trace_keeps_routes 1

# SPARE CELLS
# In release 1.9's placement the legalization after repair put the spare
# flop of tile 6,4 6.3 um from where the spare stage placed it, and the
# legalization after the tree 0.4 um further, 12.2 um from its cluster's
# centre against the plan's 12 um. The spares are legalized at their own
# stage and held there, so that later legalizations move other cells.
set spare_firm 1

# DECOUPLING CAPACITANCE
# In release 1.9's layout the fusion loop and clock loads compete for the
# same free sites: with the SRAM loads first the loop got 0.97 pF of its
# 1.4 pF, and with the loop first the clock loads got 10.8 pF of their
# 11.0 pF within 4 um (214 of 812 drivers short). The loop takes its sites
# first, then the SRAM pins, then the clock drivers within 5 um: 2.84,
# 3.99 and 11.09 pF on the layout at global routing.
set decap_order {loop sram clock}
set decap_radius {clock 5.0 sram 6.0 loop 6.0}
