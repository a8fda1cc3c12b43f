source [file join [file dirname [info script]] load.tcl]
open_stage 3_4_detail

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# TIMING AT SS
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay max -to [get_cells $product_registers] \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/placed_product.txt
report_checks -path_delay max -from [get_cells $fusion_registers] -to [get_cells $fusion_registers] \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/placed_fusion_loop.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports/placed_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# AREA AND UTILIZATION
# The plan's utilization counts placed cells with taps, leaving out spares,
# fill and decap, over the core outside the macros. Sign-off also counts
# the macros.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

# CHANNEL DENSITY
# Cell area between the pin edges of each facing pair, over the row area
# there.
set channels [open $reports/placed_channels.txt w]
dict for {lane banks} [dict get [find_macros] payload] {
  foreach {west east} {0 1 2 3} {
    set left [[[dict get $banks $west] getBBox] xMax]
    set right [[[dict get $banks $east] getBBox] xMin]
    set bottom [[[dict get $banks $west] getBBox] yMin]
    set top [[[dict get $banks $west] getBBox] yMax]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
      }
    }
    set rows [expr {([um $right] - [um $left] - 2 * $macro_halo) * [um [expr {$top - $bottom}]]}]
    puts $channels [format "lane %d banks %d-%d  %5.1f um wide  %5.1f %%" $lane $west $east \
      [um [expr {$right - $left}]] [expr {100 * $used / $rows}]]
  }
}
close $channels

# CONGESTION
# A trial global route of the placed cells, which is not saved.
set_routing_layers -signal $routing_layers
global_route -verbose -allow_congestion -congestion_report_file $reports/placed_congestion.rpt

set summary [open $reports/placed_summary.txt w]
puts $summary [format "setup WNS          %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS          %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "cells              %8d" $cells]
puts $summary [format "cell area          %8.1f um2" $cell_area]
puts $summary [format "macro area         %8.1f um2" $macro_area]
puts $summary [format "core area          %8.1f um2 (%.3f x %.3f um)" $core_area [um [$core dx]] [um [$core dy]]]
puts $summary [format "spare area         %8.1f um2" $spare_area]
puts $summary [format "utilization, plan  %8.1f %%" [expr {100 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]]
puts $summary [format "utilisation_pct    %8.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "%-4s cells          %8d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $reports/placed_summary.txt]
