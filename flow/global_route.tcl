source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 4_2_post_cts

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# REPAIR ON ROUTES
# Setup at SS and hold at FF on the routed estimate. Moved and new cells
# are routed again at the end of the incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set before [llength [$block getInsts]]
if {$setup_repair_delay_cells && [llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -setup -setup_margin $setup_margin
if {!$setup_repair_delay_cells} {
  set before [llength [$block getInsts]]
}
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {[llength $hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}
puts "global_route: [expr {[llength [$block getInsts]] - $before}] hold cells"
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/grt_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_1_grt
