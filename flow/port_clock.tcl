source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# PORT CLOCK REPORT
# The clock arrivals that the port budgets' hold checks compare, on a built
# tree: the reference register that at_mean_arrival picks, the port
# registers, and every register, early and late at FF and SS with the
# derates, then the worst hold path from each port class with both clock
# paths in full.
set stage $::env(PORT_CLOCK_STAGE)
open_corners $stage
if {[string match 5_* $stage] || [string match 6_* $stage]} {
  set_routing_layers -signal $routing_layers
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set reports $build_dir/reports
file mkdir $reports
set out [open $reports/port_clock_$stage.txt w]

proc emit {text} {
  global out
  puts $out $text
  puts $text
}

# Early and late arrival of the rising clk edge at a clock pin, in ps.
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "port_clock: no clk arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "min %7.1f  mean %7.1f  max %7.1f  (%d)" [lindex $sorted 0] $mean [lindex $sorted end] [llength $values]]
}

set reference [at_mean_arrival clk]
set ref_pin [lindex $reference [expr {[lsearch $reference -reference_pin] + 1}]]
if {$ref_pin eq ""} {
  error "port_clock: at_mean_arrival gave no reference pin"
}
set ref_name [get_full_name $ref_pin]
set ref_inst [[ord::get_db_block] findInst [get_full_name [$ref_pin instance]]]
lassign [$ref_inst getLocation] ref_x ref_y
emit "stage $stage, level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "vfu"}]"
emit [format "reference pin %s at (%.1f, %.1f) um" $ref_name [um $ref_x] [um $ref_y]]

set classes [dict create \
  update {g_lane*.u_lane.r1_*} \
  fill {u_fill_drain.u_fill_skid.port_*}]
set all_pins [lmap pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  set pin
}]
foreach scene {FF SS} {
  lassign [arrival $ref_pin $scene] early late
  emit [format "%s reference early %.1f late %.1f ps" $scene $early $late]
  set all_early {}
  set all_late {}
  foreach pin $all_pins {
    lassign [arrival $pin $scene] e l
    lappend all_early $e
    lappend all_late $l
  }
  emit "$scene all registers early [stats $all_early]"
  emit "$scene all registers late  [stats $all_late]"
  dict for {class pattern} $classes {
    set pins [get_pins -of_objects [get_cells $pattern] -filter "is_clock==1"]
    set early_list {}
    set late_list {}
    foreach pin $pins {
      lassign [arrival $pin $scene] e l
      lappend early_list $e
      lappend late_list $l
    }
    emit "$scene $class registers early [stats $early_list]"
    emit "$scene $class registers late  [stats $late_list]"
  }
}

# WORST HOLD PATHS
foreach {class ports} {update {upd_valid* upd_data*} fill {fill_valid fill_data*}} {
  foreach scene {FF SS} {
    with_output_to_variable text {report_checks -path_delay min -scene $scene -from [get_ports $ports] \
      -format full_clock_expanded -digits 1 -group_path_count 1}
    emit "== worst $class port hold path, $scene"
    emit $text
    set count 0
    foreach path [find_timing_paths -path_delay min -scene $scene -from [get_ports $ports] \
        -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
      incr count
    }
    emit [format "%s %s port ends under the %g ps margin: %d" $scene $class $hold_margin $count]
  }
}
close $out
