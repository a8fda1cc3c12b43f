source [file join [file dirname [info script]] load.tcl]
open_stage 3_3_repair

detailed_placement
check_placement -verbose

save_stage 3_4_detail
