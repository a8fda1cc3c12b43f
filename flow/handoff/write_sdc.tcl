source flow/handoff/timer.tcl

# DESIGN AT EVERY CORNER OF THE MODE
# The port budgets count from the register nearest the mean clock arrival,
# and with all corners loaded that register is the nearest at every one.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach file [timer_libs $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
