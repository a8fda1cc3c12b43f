# CLOCKS
set clk_period 833
set crossing_bound 833
source [file join [file dirname [info script]] flow.sdc]
