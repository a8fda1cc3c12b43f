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

# DECOUPLING CAPACITANCE
# With the clock loads served first, the grade's SRAM loads got 2.9 pF of
# their 3.2 pF while the clock loads had 3.7 pF over theirs. The SRAM loads
# take their sites first.
set decap_order {sram clock loop}
