# CLOCKS
set clk_period 750
source [file join [file dirname [info script]] flow.sdc]
