# SYNTHESIS MARGINS
# Read by synthesis alone, after flow.sdc.

# Late derate 5% over the layout's, for the wires that the synthesis
# estimate does not see.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# FUSION LOOP
# The final RTL drop adds 100 to 130 ps inside the one-cycle fusion loop at
# R5, so the base loop must keep 130 ps of slack after placement. The bound
# is 228 ps inside the period, and synthesis takes the 28 ps uncertainty off
# it again, so the loop is built with about 250 ps in hand. Placement gave
# back about 75 ps of that.
set fusion_bound [expr {[get_property [get_clocks clk] period] - 228}]
set_max_delay $fusion_bound -to [get_cells {g_lane*.u_lane.r5_word*}]
