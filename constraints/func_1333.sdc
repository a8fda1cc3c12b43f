# The 1,333 MHz grade of revision 4 differs from it in its clock.
set clk_period 750
source [file join [file dirname [info script]] func.sdc]
