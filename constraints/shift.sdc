# CLOCKS
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# SCAN CONTROLS
# Shift mode holds scan enable and scan mode high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# core ports
set core_inputs [get_ports {upd_valid[*] upd_data[*] fill_valid fill_data[*] drain_ready rst_n}]
set core_outputs [get_ports {out_valid[*] out_data[*] fill_ready drain_valid drain_data[*]}]
set_input_delay {*}$core_side -max 3000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# ring ports
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_side -max 3000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 3000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# scan, chains 0 to 15 on clk and chain 16 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 3000 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_side -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_side -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_side -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[16]}]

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
# The two shift clocks are not related, and the handshake registers keep
# the base's functional bounds on every level. No chain crosses between
# them. Revision 3's spare exceptions, read after this file, name the same
# bound.
set crossing_bound 937
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring_node.config_req_q* u_ring_node.counter_ack_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring_node.config_req_q* u_ring_node.counter_ack_q*}] -to [get_clocks clk]
# Configuration copy, held while config_req_q is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ring_node.config_hold_q*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ring_node.config_hold_q*}] -to [get_clocks clk]

# CORE TO RING CROSSINGS
# Acknowledge and request into the ring synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_regs.config_ack_q* u_core_regs.counter_req_q*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_core_regs.config_ack_q* u_core_regs.counter_req_q*}] -to [get_clocks ring_clk]
# Counter value, held while counter_req_q is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_core_regs.counter_hold_q*}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells {u_core_regs.counter_hold_q*}] -to [get_clocks ring_clk]

# RESETS
# The tester holds both resets steady while it shifts. In shift the core
# reset passes the synchronizer bypass to every reset, so it is bounded to
# one shift period of clk rather than to a functional period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Asynchronous reset input, bounded to one ring period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
