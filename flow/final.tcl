source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 5_3_fill {SS FF TT}

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells [concat $tap_master $fill_cells $decap_masters] $build_dir/6_final.v
check_wiring

# PARASITICS
extract_corners $build_dir/6_final.spef

# TIMING BY CORNER
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew > $reports/final_skew.txt
report_clock_latency >> $reports/final_skew.txt

# SUMMARY
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set summary [open $reports/final_summary.txt w]
foreach corner {SS FF TT} {
  puts $summary [format "%-3s setup WNS  %8.1f ps" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "%-3s setup TNS  %8.1f ps" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-3s hold WNS   %8.1f ps" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "%-3s hold TNS   %8.1f ps" $corner [total_negative_slack -min -corner $corner]]
}
puts $summary [format "cells        %8d" $cells]
puts $summary [format "cell area    %8.1f um2" $cell_area]
close $summary
puts [exec cat $reports/final_summary.txt]
