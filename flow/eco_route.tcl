source [file join [file dirname [info script]] load.tcl]

# ROUTE OF A METAL-ONLY CHANGE
# A scratch session on the held DEF (flow/eco_hold.py): every routed net,
# the kept wiring of the touched nets too, is special wiring there, so the
# router routes only the new nets and the branches to new loads, on the
# change's layers, around wires that it cannot move. A branch comes with
# its anchor's landing as its first wiring. Only the wiring of the new nets
# and branches is taken back from it.
read_libraries SS
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(ECO_HELD_DEF)
# The constraints only let the global router weigh its nets.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set routed [llength [lsearch -all -not [lmap net [$block getNets] {$net isSpecial}] 1]]
puts "eco route: $routed nets to route, [expr {[llength [$block getNets]] - $routed}] held"
set_routing_layers -signal $eco_routing_layers
global_route -critical_nets_percentage 0 -congestion_report_file $::env(FLOW_BUILD)/reports/eco_held_congestion.rpt
detailed_route -output_drc $::env(FLOW_BUILD)/reports/eco_held_route_drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1
write_def $::env(ECO_ROUTED_DEF)
