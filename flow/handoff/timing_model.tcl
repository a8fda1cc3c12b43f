source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# One corner a session. With several loaded, the fast model takes the slow
# corner's clock-to-output.
foreach file [concat [corner_libs $corner] $macro_libs] {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set top [[ord::get_db_block] getName]

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

# MODEL
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(HANDOFF_LIB)
