source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# FINAL LAYOUT OF A METAL-ONLY CHANGE
# The changed DEF with the touched nets' kept and new wiring spliced in
# (flow/eco_hold.py), read at every corner and checked, extracted and timed
# like any final layout. The extraction carries the stubs that the cut
# leaves on the old nets.
set corners {SS FF TT}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [corner_libs $corner] [corner_macro_libs $corner]] {
    read_liberty -corner $corner $file
  }
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
# The exceptions of the registers that spare flops became, as the patch on
# spares writes them (sign-off reads the committed copy, which make holds
# to this one)
read_sdc $::env(ECO_SPARE_BUILD_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set reports $build_dir/reports
file mkdir $reports
check_placement
check_antennas -report_file $reports/eco_antennas.txt

save_stage 6_final
write_verilog -remove_cells [concat $tap_master $fill_cells $decap_masters] $build_dir/6_final.v
check_wiring

# ROUTER CHECK
# The kept wiring is cut beside the pins that left it, and the scratch
# route saw the held copies cut at the branch anchors too, so the router's
# checker reads the whole final layout.
set block [ord::get_db_block]
drt::check_drc -output_file $reports/eco_final_drc.rpt -marker_name eco_final
set violations [[$block findMarkerCategory eco_final] getMarkerCount]
puts "eco: $violations router violations in the final layout"
if {$violations} {
  error "eco: the final layout has $violations router violations ($reports/eco_final_drc.rpt)"
}
extract_corners $build_dir/6_final.spef

set eco_registers {u_core_regs.*count_q* u_ring_node.config_hold_q* u_ring_node.ring_out_data_q* spare_*_sdf_*}
report_checks -path_delay max -scenes SS -sort_by_slack -group_path_count 3 -digits 1 > $reports/eco_after_setup.txt
report_checks -path_delay min -scenes FF -sort_by_slack -group_path_count 3 -digits 1 > $reports/eco_after_hold.txt
report_checks -path_delay max -scenes SS -to [get_cells $eco_registers] -digits 1 > $reports/eco_after_setup_touched.txt
report_checks -path_delay min -scenes FF -to [get_cells $eco_registers] -digits 1 > $reports/eco_after_hold_touched.txt
puts [format "eco: after the change, setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# PATHS THROUGH THE SPARES
# The worst setup path at SS and hold path at FF through each spare that the
# change used.
set handle [open $build_dir/eco_spares_used.txt]
set used [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]
close $handle
set through [open $reports/eco_spare_paths.txt w]
foreach name $used {
  set pin [expr {[string match *_sdf_* $name] ? "QN" : "Y"}]
  set setup [get_property [lindex [find_timing_paths -through [get_pins $name/$pin] -path_delay max -scenes SS] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through [get_pins $name/$pin] -path_delay min -scenes FF] 0] slack]
  puts $through [format "%-32s setup %7.1f ps at SS, hold %6.1f ps at FF" $name $setup $hold]
}
close $through
