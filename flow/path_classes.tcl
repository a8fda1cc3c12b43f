source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# STAGE
# A placed stage is timed with ideal clocks and placement wires, a routed one
# with the built tree and its own extraction at SS.
set stage $::env(PATH_CLASSES_STAGE)
if {[string match 3_* $stage]} {
  open_stage $stage
  estimate_parasitics -placement
} else {
  open_corners $stage SS
  if {[file exists $build_dir/$stage.spef]} {
    read_spef -corner SS $build_dir/$stage.spef
  } else {
    estimate_parasitics -global_routing
  }
}

# CLASSES
# Each class is a pair of from and to lists; an empty list is any point.
set lanes g_lane*.u_lane
set macros [get_cells -filter "ref_name == $payload_master || ref_name == $brick_master" *]
set classes [list \
  "fusion loop" [get_cells $lanes.r5_word*] [get_cells $lanes.r5_word*] \
  "R6 to R7 products" [get_cells $lanes.r6_*] [get_cells $lanes.r7_*] \
  "SRAM reads" $macros {} \
  "table read to hit" [get_cells -filter "ref_name == $brick_master" *] [get_cells $lanes.r4_hit*] \
  "SRAM writes" {} $macros \
  "west inputs" [get_ports {upd_valid* upd_data*}] {} \
  "east outputs" {} [get_ports {out_valid* out_data*}] \
  "fill and drain" {} [concat [get_cells u_fill_drain.*] [get_ports {fill_ready drain_valid drain_data*}]] \
  "core registers" {} [get_cells u_core_regs.*] \
  "input to output" [all_inputs] [all_outputs] \
  "all" {} {}]
# Revision 4's SRAM clock gates, at their functional enables
set gate_enables {}
foreach cell [get_cells -quiet -filter "ref_name == $macro_gate_master" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend gate_enables $pin
    }
  }
}
if {[llength $gate_enables]} {
  set classes [linsert $classes end-3 "SRAM clock gates" {} $gate_enables]
}

proc class_paths {from to args} {
  set options $args
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  return [find_timing_paths -path_delay max -sort_by_slack {*}$options]
}

# Logic levels and the share of wire delay in the data path.
proc path_shape {path} {
  set levels 0
  set wire 0.0
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set previous $start
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      incr levels
    }
    set previous $arrival
  }
  set total [expr {$previous - $start}]
  set share [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}]
  return [list [expr {$levels - 1}] $share]
}

# REPORT
set out [open $build_dir/reports/${stage}_classes.txt w]
puts $out [format "%-18s %8s %10s %7s %6s  %s" class failing "worst ps" levels "wire%" "worst path"]
foreach {name from to} $classes {
  set worst [class_paths $from $to -group_path_count 1]
  if {![llength $worst]} {
    puts $out [format "%-18s %8s" $name "no path"]
    continue
  }
  set path [lindex $worst 0]
  set failing [llength [class_paths $from $to -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
  lassign [path_shape $path] levels share
  puts $out [format "%-18s %8d %10.1f %7d %6.1f  %s -> %s" $name $failing [get_property $path slack] \
    $levels $share [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
