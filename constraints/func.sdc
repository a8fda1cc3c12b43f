# CLOCKS
# A speed grade sets clk_period before it reads this file.
if {![info exists clk_period]} {
  set clk_period 937
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# SCAN CONTROLS
# Scan is off in functional mode. The flow sets scan_controls to free and
# leaves both ports open, so that shift paths behind the clock gates still
# get hold repair.
if {![info exists scan_controls] || $scan_controls ne "free"} {
  # Functional mode holds scan enable and scan mode low.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# PORT BUDGETS
# at_mean_arrival comes from the sign-off installation, and sign-off requires
# this path.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# west lanes
set_input_delay {*}$core_side -max 330 [get_ports {upd_valid[*] upd_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {upd_valid[*] upd_data[*]}]

# east lanes
set_output_delay {*}$core_side -max 375 [get_ports {out_valid[*] out_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {out_valid[*] out_data[*]}]

# fill and drain
set_input_delay {*}$core_side -max 420 [get_ports {fill_valid fill_data[*] drain_ready}]
set_input_delay {*}$core_side -min 0 [get_ports {fill_valid fill_data[*] drain_ready}]
set_output_delay {*}$core_side -max 420 [get_ports {fill_ready drain_valid drain_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {fill_ready drain_valid drain_data[*]}]

# register ring
set_input_delay {*}$ring_side -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_side -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay {*}$ring_side -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan, chains 0 to 15 on clk and chain 16 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 330 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_side -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_side -max 375 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max 330 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_side -max 375 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[16]}]

# FREE SCAN CONTROLS
if {[info exists scan_controls] && $scan_controls eq "free"} {
  # Scan enable and scan mode reach both domains. The flow times them on
  # each clock and cuts the launch on one clock and capture on the other,
  # because both are static while either clock runs.
  set_input_delay {*}$ring_side -max 330 -add_delay [get_ports {scan_en scan_mode}]
  set_input_delay {*}$ring_side -min 0 -add_delay [get_ports {scan_en scan_mode}]
  # Static test controls, never a crossing.
  set_false_path -from [get_clocks clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks ring_clk]
  # Static test controls, never a crossing.
  set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en scan_mode}] -to [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs carry 10% each way in
# place of the 5% that covers on-chip variation elsewhere.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_*x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_*x64}]

# RING TO CORE CROSSINGS
# The configuration request and the counter acknowledge enter the
# synchronizers on clk. One core period bounds the skew between the request
# and the data that it qualifies. Hold has no meaning across unrelated clocks.
# Each speed grade sets crossing_bound to its own period. The base's
# period serves every other level.
if {![info exists crossing_bound]} {
  set crossing_bound 937
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring_node.config_req_q* u_ring_node.counter_ack_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring_node.config_req_q* u_ring_node.counter_ack_q*}] -to [get_clocks clk]
# The configuration copy is held while config_req_q is high and is loaded on
# clk only after the request has passed the synchronizer, two core cycles at
# least. One core period keeps it settled well before that.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring_node.config_hold_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring_node.config_hold_q*}] -to [get_clocks clk]

# CORE TO RING CROSSINGS
# The configuration acknowledge and the counter request enter two-flop
# synchronizers on ring_clk, bounded as on the other side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_regs.config_ack_q* u_core_regs.counter_req_q*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_core_regs.config_ack_q* u_core_regs.counter_req_q*}] -to [get_clocks ring_clk]
# The counter value is held while counter_req_q is high and is loaded into
# the ring mirror only after the request has been synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_regs.counter_hold_q*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_core_regs.counter_hold_q*}] -to [get_clocks ring_clk]

# RESETS
# Both resets are sampled by the three-flop synchronizers in vfu_reset_sync,
# so they are asynchronous inputs. Their delays give the path a start, the
# bound holds the skew to the synchronizer and the scan bypass within one
# period of the receiving clock, and hold is not checked against an input
# that may change at any time.
set_input_delay {*}$core_side -max 330 [get_ports rst_n]
set_input_delay {*}$core_side -min 0 [get_ports rst_n]
set_input_delay {*}$ring_side -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring_side -min 0 [get_ports ring_rst_n]
# Asynchronous reset input, bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset input, bounded to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
