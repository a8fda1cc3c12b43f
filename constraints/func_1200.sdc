# CLOCKS
# The 1,200 MHz grade differs from revision 3 in its clock, and its
# crossings and reset input are bounded to its own period.
set clk_period 833
set crossing_bound 833
source [file join [file dirname [info script]] func.sdc]
