# The flow leaves scan_en and scan_mode free, because a clock gate whose test
# enable is held at 1 passes no edge in the timer and the shift paths behind
# it would get no hold repair.
set scan_controls free
source [file join [file dirname [info script]] func.sdc]

# RESET INPUT
# The reset is bounded by set_max_delay -ignore_clock_latency, so its input
# delay counts from the clock edge. A reference pin would add the tree's
# latency at launch and none at capture.
set_input_delay -clock clk -max 330 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
