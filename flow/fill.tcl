source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 5_2_route

# FILLERS
# Every gap in every row is filled, so that the wells and rails run
# unbroken from tap to tap.
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_3_fill
