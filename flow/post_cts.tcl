source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 4_1_cts

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
if {$scan_order_by_leaf} {
  source [file join [file dirname [info script]] scan_order.tcl]
}
estimate_parasitics -placement

# SETUP AT SS
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD AT FF
# Shift paths behind the clock gates are timed here too, because the flow
# leaves scan_en and scan_mode free.
set before [llength [$block getInsts]]
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
if {[llength $hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}
set hold_cells [expr {[llength [$block getInsts]] - $before}]
puts "post_cts: $hold_cells hold cells"

detailed_placement
check_placement
estimate_parasitics -placement

# CHANNEL DENSITY
# Cell area between the pin edges of each facing pair of payload macros,
# hold cells included, over the row area there.
set channels [open $reports/cts_channels.txt w]
puts $channels "hold cells $hold_cells"
dict for {lane banks} [dict get [find_macros] payload] {
  foreach {west east} {0 1 2 3} {
    set left [[[dict get $banks $west] getBBox] xMax]
    set right [[[dict get $banks $east] getBBox] xMin]
    set bottom [[[dict get $banks $west] getBBox] yMin]
    set top [[[dict get $banks $west] getBBox] yMax]
    set used 0.0
    set hold 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        set used [expr {$used + [um [$box dx]] * [um [$box dy]]}]
        if {[string match hold* [$inst getName]]} {
          incr hold
        }
      }
    }
    set rows [expr {([um $right] - [um $left] - 2 * $macro_halo) * [um [expr {$top - $bottom}]]}]
    puts $channels [format "lane %d banks %d-%d  %5.1f um wide  %5.1f %%  %4d hold cells" $lane $west $east \
      [um [expr {$right - $left}]] [expr {100 * $used / $rows}] $hold]
  }
}
close $channels
puts [exec cat $reports/cts_channels.txt]

# TIMING
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_2_post_cts
