# CLOCKS
# The 1,200 MHz grade differs from revision 3 only in its clock.
set clk_period 833
source [file join [file dirname [info script]] func.sdc]
