source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 6_final
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set classes {{scan shift} {port to R1} {SRAM inputs} other}

# REGIONS
# Payload rows and the central band between them, split at the macro edges.
# A brick table zone is its macro grown by half a channel and kept inside
# the band.
set macros [find_macros]
set payload [dict get $macros payload]
set regions {}
set row_edges {}
dict for {lane banks} $payload {
  foreach {west east} {0 1 2 3} {
    set left [[dict get $banks $west] getBBox]
    set right [[dict get $banks $east] getBBox]
    lappend regions "lane $lane banks $west-$east" \
      [list [um [$left xMax]] [um [$left yMin]] [um [$right xMin]] [um [$left yMax]]]
  }
  set first [[dict get $banks 0] getBBox]
  set last [[dict get $banks 3] getBBox]
  dict set row_edges $lane [list [um [$first xMin]] [um [$first yMin]] [um [$last xMax]] [um [$first yMax]]]
}
set north [lindex [dict get $row_edges 0] 1]
set south [lindex [dict get $row_edges 2] 3]
foreach brick [concat {*}[dict values [dict get $macros brick]]] {
  regexp {g_lane\\?\[(\d+)\\?\]} [$brick getName] -> lane
  set box [$brick getBBox]
  set grow [expr {$channel_width / 2}]
  lappend regions "lane $lane brick table" [list [expr {[um [$box xMin]] - $grow}] \
    [expr {max($south, [um [$box yMin]] - $grow)}] [expr {[um [$box xMax]] + $grow}] \
    [expr {min($north, [um [$box yMax]] + $grow)}]]
}
lassign [dict get $row_edges 0] - - gap_west -
lassign [dict get $row_edges 1] gap_east - - -
lappend regions "north gap" [list $gap_west $north $gap_east 1e9]
lappend regions "south gap" [list $gap_west -1e9 $gap_east $south]
lassign [dict get $row_edges 0] west_edge - - -
lassign [dict get $row_edges 1] - - east_edge -
lappend regions "west margin" [list -1e9 -1e9 $west_edge 1e9]
lappend regions "east margin" [list $east_edge -1e9 1e9 1e9]
lappend regions "central band" [list -1e9 $south 1e9 $north]
lappend regions "beside payload" [list -1e9 -1e9 1e9 1e9]

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
}

# HOLD CELLS
# Hold repair names each buffer that it adds "hold" and a number. Each is
# sorted by the worst FF hold path through its output.
proc path_kind {path} {
  global block
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[get_property $end is_port]} {
    return [list other "to output port"]
  }
  set end_inst [$block findInst [get_full_name [get_property $end instance]]]
  if {[get_property $end name] eq "SI"} {
    return [list {scan shift} ""]
  }
  if {[[$end_inst getMaster] isBlock]} {
    return [list {SRAM inputs} ""]
  }
  if {[get_property $start is_port]} {
    if {[get_property $end name] eq "D"} {
      return [list {port to R1} ""]
    }
    return [list other "port to register [get_property $end name]"]
  }
  return [list other "register to register [get_property $end name]"]
}

proc value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0
}

set count {}
set area {}
set region_count {}
set other_kinds {}
set list_file [open $reports/hold_cells_list.txt w]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set output [get_pins -of [get_cells [$inst getName]] -filter "direction==output"]
  set worst {}
  foreach path [find_timing_paths -path_delay min -through $output -scenes FF -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lassign {other untimed} class kind
    set start -
    set end -
    set slack -
  } else {
    lassign [path_kind $worst] class kind
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set slack [format %.1f [get_property $worst slack]]
  }
  set box [$inst getBBox]
  set region [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict incr count $class
  dict set area $class [expr {[value $area $class] + $cell_area}]
  dict incr region_count "$region|$class"
  dict incr region_count "$region|all"
  dict set area "$region|all" [expr {[value $area "$region|all"] + $cell_area}]
  if {$class eq "other"} {
    dict incr other_kinds $kind
  }
  puts $list_file [list [$inst getName] [$master getName] [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]] \
    $region $class $kind $start $end $slack]
}
close $list_file

# REPORT
set total [tcl::mathop::+ {*}[dict values $count]]
set report [open $reports/hold_cells.txt w]
puts $report [format "%-14s %6s %10s" class cells "area um2"]
foreach class $classes {
  puts $report [format "%-14s %6d %10.2f" $class [value $count $class] [value $area $class]]
}
puts $report [format "%-14s %6d %10.2f" total $total \
  [tcl::mathop::+ {*}[lmap class $classes {value $area $class}]]]
puts $report ""
dict for {kind cells} $other_kinds {
  puts $report [format "other, %-30s %6d" $kind $cells]
}
puts $report ""
puts $report [format "%-20s %6s %6s %6s %6s %6s %9s" region scan port SRAM other all "area um2"]
foreach {region box} $regions {
  if {![dict exists $region_count "$region|all"]} continue
  set row [format "%-20s" $region]
  foreach class [concat $classes all] {
    append row [format " %6d" [value $region_count "$region|$class"]]
  }
  puts $report "$row [format %9.2f [dict get $area $region|all]]"
}
close $report
puts [exec cat $reports/hold_cells.txt]
