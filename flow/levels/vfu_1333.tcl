# REVISION 4
source [file join [file dirname [info script]] vfu_lp.tcl]

# TIMING
set sdc_file constraints/flow_1333.sdc
