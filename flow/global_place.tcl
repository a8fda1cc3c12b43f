source [file join [file dirname [info script]] load.tcl]
open_stage 2_6_scan

set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density

save_stage 3_1_place
