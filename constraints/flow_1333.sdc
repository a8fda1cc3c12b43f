# CLOCKS
set clk_period 750
set crossing_bound 750
source [file join [file dirname [info script]] flow.sdc]
