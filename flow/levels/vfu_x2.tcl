# REVISION 4
source [file join [file dirname [info script]] vfu_lp.tcl]

# PLATFORM
# The derivative's payload banks hold 128 words.
set macro_lefs [list $platform_dir/lef/fakeram_32x46.lef $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [list $lib_dir/fakeram_32x46.lib $lib_dir/fakeregfile_128x64.lib]
set macro_masters {fakeram_32x46 fakeregfile_128x64}

# FLOORPLAN
# The derivative has an outline of its own, sized for 51% by the base's
# measure.
set core_width 154.170            ;# um, die 156.330 x 104.220
set core_height 102.060
set target_utilization 0.51

# MACROS
# The 128-word view's M4 supply bars end 48 nm from its pin edge, so a V4
# dropped onto a pin from an M5 track breaks M4 spacing to them. M5 is kept
# off a strip this wide along each payload macro's pin edge, and its pins
# are reached on M4 from the channel.
set payload_master fakeregfile_128x64
set pin_strip_obstruction {M5 0.144}

# SCAN
# Each chain is ordered again on the built tree, so that neighbours in a
# chain share a clock leaf where they can.
set scan_order_by_leaf 1

# PORT BUFFERS
# The inputs of the port registers and chain heads are buffered with a
# delay cell that no repair may change. The tree's derate spread between
# the port budget's reference register and these registers needs 36 to
# 44 ps of data delay at FF, which the repair otherwise meets by resizing
# some buffers and padding behind others, differently in every run.
set port_delay_ports {upd_valid* upd_data* fill_valid fill_data* scan_in*}

# SPARE CELLS
# The derivative's ring registers spread further, over tiles of 7 and 9
# beside the lanes' west ends, which a threshold of 10 left 45 to 48 um
# from a ring_clk spare flop.
set spare_ring_count 5

# DECOUPLING CAPACITANCE
# The derivative's 24 macros switch about 41.6 pF, and the rule's 10% of it
# fits in the free sites beside their pins.
set decap_target {clock 11.0 sram 4.1 loop 1.4}

# CLOCK TREE CHECK
set macro_clock_pin_count 40      ;# rclk and wclk of 16 payload macros, clk of 8 brick tables

# REPAIR AFTER THE TREE
# Setup repair on global routes pads hold as well, to the margin that the
# hold repair after the tree used, and on revision 4 it added every hold
# cell of that stage. The derivative opens the delay cells to it too and
# counts its cells with those of the hold repair.
set setup_repair_delay_cells 1

# REPORTS
# The hold trace times the global route stage on the routes that the stage
# saved, with only the nets that lose a hold cell routed again. A new route
# of the whole block moves clock nets of the gated branches and reads hold
# slack up to 3.4 ps higher than the repair saw.
set hold_trace_keeps_routes 1
