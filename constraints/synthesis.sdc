# SYNTHESIS MARGINS
# Read by synthesis alone, after flow.sdc.

# Late derate 5% over the layout's, for the wires that the synthesis
# estimate does not see.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# FUSION LOOP
# The final RTL drop adds 100 to 130 ps inside the one-cycle fusion loop at
# R5, so the base loop must keep 130 ps of slack after placement. Synthesis
# builds it with 200 ps in hand, because placement gave back about 70 ps of
# the estimate. The bound is the core period less its uncertainty and that
# reserve.
set_max_delay 709 -to [get_cells {g_lane*.u_lane.r5_word*}]
