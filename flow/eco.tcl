source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 6_final {SS FF TT}

set block [ord::get_db_block]
foreach corner {SS FF TT} {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach file $eco_constraints {
  read_sdc $file
}

# VIOLATIONS
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps on the routed layout" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: no violations, the routed layout stands"
  return
}

# No repair cells in a metal-only change
if {$eco_metal_only} {
  error "eco: revision 3 violates timing, and a metal-only change takes no repair cells"
}

# REPAIR IN PLACE
# Fillers come out so that repair cells find room, the touched nets are
# routed again, and the rows are filled anew.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final
write_verilog -remove_cells [concat $tap_master $fill_cells $decap_masters] $build_dir/6_final.v
extract_corners $build_dir/6_final.spef
puts [format "eco: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
