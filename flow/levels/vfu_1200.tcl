# FLOORPLAN
# The grade carries the drop's added cells in the base's outline.
set target_utilization 0.55

# TIMING
set sdc_file constraints/flow_1200.sdc

# HOLD
# The grade has revision 3's RTL, so its SRAM clocks are not gated and
# revision 4's macro gates do not apply. Its hold is designed in the
# layout alone, with revision 4's and the derivative's layout settings.
#
# The port budgets count from a reference register clocked at the mean,
# about 148 ps early and 173 ps late at FF with the derates, and at the
# tree the port registers sat at the mean too (172 ps late), so an update
# or fill input missed hold by up to 29 ps at FF and 41 ps at SS before
# repair. Without delay cells the repair padded each with two or three
# buffers (826 cells after the tree, run r38's layout).
#
# The input port registers are clocked ahead of the mean, as on
# revision 4.
set port_register_lead 20         ;# ps at SS
# The port inputs are buffered with the derivative's fixed delay cell.
set port_delay_ports {upd_valid* upd_data* fill_valid fill_data* scan_in*}
# Hold repair takes the delay cells, and pads only the ends that miss the
# margin: at global routing the repair padded 619 ends, 538 of them already
# above the margin at FF (run r38's layout).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_repair_missed_only 1
# Setup repair on global routes pads hold as well, and takes the delay
# cells as the hold repair does.
set setup_repair_delay_cells 1

# SCAN
# Each chain is ordered again on the built tree, so that neighbours in a
# chain share a clock leaf where they can.
set scan_order_by_leaf 1

# REPORTS
# The hold trace times the global route stage on the routes that the stage
# saved, as the repair saw them.
set hold_trace_keeps_routes 1
