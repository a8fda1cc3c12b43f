# The 1,333 MHz grade of revision 4 differs from it in its clock, and its
# crossings and reset input are bounded to its own period.
set clk_period 750
set crossing_bound 750
source [file join [file dirname [info script]] func.sdc]
