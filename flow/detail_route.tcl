source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 5_1_decap

set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# The route stops after route_time_limit seconds, so that a run that does
# not converge ends with its violations counted in the report.
set_routing_layers -signal $routing_layers
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1

check_antennas -report_file $reports/route_antennas.txt
check_placement
save_stage 5_2_route

# ROUTED TIMING
extract_corners $build_dir/5_2_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
