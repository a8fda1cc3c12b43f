source [file join [file dirname [info script]] load.tcl]
open_stage 3_2_stitch

# PORT BUFFERS
# Every switching port gets a buffer, so that the outside load and drive
# see one cell and not the logic behind it.
buffer_ports -inputs -outputs

# PLACEMENT REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage 3_3_repair
