source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# REPAIR
# Each repair is traced on the stage that it saves. The stage before it
# names the hold cells that were already there.
set repair $::env(HOLD_REPAIR)
switch $repair {
  post_cts { lassign {4_1_cts 4_2_post_cts} earlier later }
  global_route { lassign {4_2_post_cts 5_1_grt} earlier later }
  default { error "HOLD_REPAIR is post_cts or global_route, not $repair" }
}
open_corners $later
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set scenes {FF SS}

# Wires as the repair estimated them.
proc estimate_wires {} {
  global repair routing_layers
  if {$repair eq "global_route"} {
    set_routing_layers -signal $routing_layers
    global_route
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# NEW HOLD CELLS
set input [open $build_dir/$earlier.def]
set text [read $input]
close $input
set existing {}
foreach {- name} [regexp -all -inline -line {^\s*- (hold\d+) } $text] {
  dict set existing $name 1
}
unset text
set new {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $existing [$inst getName]]} {
    dict set new [$inst getName] $inst
  }
}
puts "hold_trace: $repair added [dict size $new] hold cells after [dict size $existing]"

# CHAINS
# A chain starts at a new cell whose driver is not new and takes in every
# new cell behind it. Its sinks are the old pins that the last cells drive.
proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc chain_walk {inst} {
  global new
  set members [list [$inst getName]]
  set sinks {}
  foreach iterm [[[signal_iterm $inst 1] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $new [$load getName]]} {
      lassign [chain_walk $load] more more_sinks
      lappend members {*}$more
      lappend sinks {*}$more_sinks
    } else {
      lappend sinks [list pin [$load getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [[[signal_iterm $inst 1] getNet] getBTerms] {
    lappend sinks [list port [$bterm getName]]
  }
  return [list $members $sinks]
}

# The database names keep the escaped brackets, which the timer's patterns
# read as plain characters.
proc sta_pins {sinks} {
  set pins {}
  foreach sink $sinks {
    lassign $sink kind name pin
    if {$kind eq "port"} {
      lappend pins [get_ports $name]
    } else {
      lappend pins [get_pins $name/$pin]
    }
  }
  return $pins
}

set chains {}
dict for {name inst} $new {
  set driver [driver_of [[signal_iterm $inst 0] getNet]]
  if {$driver ne "" && [dict exists $new [$driver getName]]} continue
  lassign [chain_walk $inst] members sinks
  set area 0.0
  foreach member $members {
    set master [[dict get $new $member] getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set box [$inst getBBox]
  dict set chains $name [dict create members $members sinks $sinks area $area \
    x [um [$box xMin]] y [um [$box yMin]]]
}
set chained [tcl::mathop::+ 0 {*}[lmap {name chain} $chains {llength [dict get $chain members]}]]
if {$chained != [dict size $new]} {
  error "hold_trace: chains hold $chained of [dict size $new] new cells"
}

# CHANNEL DENSITY
# Cell area between the pin edges of each facing pair of payload macros,
# each cell clipped to the channel, over the row area inside the halos.
proc value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

proc cell_kind {inst} {
  global new
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $new $name]} {
    return "new hold"
  }
  if {[regexp {^hold\d+$} $name]} {
    return "earlier hold"
  }
  switch -regexp -- $master {
    {^(TAPCELL|DECAP|FILLER)} { return "taps and fill" }
    {^ICG} { return "clock gates" }
    {^(SDF|DFF)} {
      if {[string match spare_* $name]} {
        return spares
      }
      return registers
    }
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string match clkbuf* $name]} {
    return "clock tree"
  }
  if {[regexp {^(input|output)\d+$} $name]} {
    return "port buffers"
  }
  return logic
}

set kinds {registers "clock gates" "clock tree" logic "port buffers" spares "taps and fill" "earlier hold" "new hold"}
set density [open $reports/hold_trace_${repair}_channels.txt w]
puts $density "$later, cell area over row area in each channel (%)"
puts $density [format "%-18s %6s %8s %8s  %s" channel all "no new" "no hold" [join [lmap kind $kinds {format %-8.8s $kind}] " "]]
dict for {lane banks} [dict get [find_macros] payload] {
  foreach {west east} {0 1 2 3} {
    set left [[[dict get $banks $west] getBBox] xMax]
    set right [[[dict get $banks $east] getBBox] xMin]
    set bottom [[[dict get $banks $west] getBBox] yMin]
    set top [[[dict get $banks $west] getBBox] yMax]
    set used {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set dx [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
      set dy [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
      if {$dx <= 0 || $dy <= 0} continue
      set kind [cell_kind $inst]
      dict set used $kind [expr {[value $used $kind] + [um $dx] * [um $dy]}]
    }
    set rows [expr {([um $right] - [um $left] - 2 * $macro_halo) * [um [expr {$top - $bottom}]]}]
    set all [tcl::mathop::+ 0.0 {*}[dict values $used]]
    set new_hold [value $used "new hold"]
    set hold [expr {$new_hold + [value $used "earlier hold"]}]
    puts $density [format "lane %d banks %d-%d  %6.1f %8.1f %8.1f  %s" $lane $west $east \
      [expr {100 * $all / $rows}] [expr {100 * ($all - $new_hold) / $rows}] [expr {100 * ($all - $hold) / $rows}] \
      [join [lmap kind $kinds {format %8.1f [expr {100 * [value $used $kind] / $rows}]}] " "]]
  }
}
close $density

# SLACK BEFORE THE REPAIR
# The new cells come out again, which leaves the netlist that the repair
# saw apart from the cells that it sized. Each chain is timed through its
# sinks at both corners, first with the scan controls free as in the flow,
# then with them held low as in functional mode.
set sink_pins {}
dict for {name chain} $chains {
  dict set sink_pins $name [sta_pins [dict get $chain sinks]]
}
if {$repair eq "global_route" && $hold_trace_keeps_routes} {
  set_routing_layers -signal $routing_layers
  global_route -start_incremental
  remove_buffers [get_cells [dict keys $new]]
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  remove_buffers [get_cells [dict keys $new]]
  estimate_wires
}

proc worst_through {pins scene} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -through $pins -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# The launching clock edge is the early arrival at the clock pin of the
# start cell on the path, or the arrival at an input port.
proc launch_time {path scene} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return [get_property [lindex [get_property $path points] 0] arrival]
  }
  set cell [get_full_name [get_property $start instance]]
  foreach pin [[$path path] pins] {
    if {[get_property $pin is_clock] && [get_full_name [get_property $pin instance]] eq $cell} {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r ([-\d.]+):} $text -> early]} {
        return $early
      }
    }
  }
  return ""
}

set timing {}
foreach scene $scenes {
  set below [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}]]
  set slacks [lmap path $below {get_property $path slack}]
  dict set before $scene [list [llength $below] [tcl::mathfunc::min 1e9 {*}$slacks] \
    [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min(0.0, $slack)}}]]]
}
dict for {name pins} $sink_pins {
  foreach scene $scenes {
    set path [worst_through $pins $scene]
    if {$path eq ""} {
      dict set timing $name $scene {}
      continue
    }
    set launch [launch_time $path $scene]
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set crpr [expr {[$path crpr] * 1e12}]
    dict set timing $name $scene [list [get_property $path slack] [get_property $path startpoint] \
      [get_property $path endpoint] \
      [expr {$launch eq "" ? "" : [get_property $path arrival] - $launch}] \
      [expr {$launch eq "" ? "" : $capture - $launch + $crpr}]]
  }
}

# A chain serves functional mode if, with the scan controls held low, a
# path through it reaches an end other than a scan input or enable.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set functional {}
dict for {name pins} $sink_pins {
  set slack {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -through $pins -sort_by_slack \
      -group_path_count 20 -endpoint_path_count 1] {
      if {[get_property [get_property $path endpoint] name] in {SI SE}} continue
      if {$slack eq "" || [get_property $path slack] < $slack} {
        set slack [get_property $path slack]
      }
      break
    }
  }
  dict set functional $name $slack
}
unset_case_analysis [get_ports {scan_en scan_mode}]

# CLASSES
# A point is named by its register group, port group or SRAM, and an
# end also by its pin.
proc register_group {name} {
  switch -regexp -matchvar match -- $name {
    {^g_lane\[\d+\]\.u_lane\.(r\d+)_} { return [string toupper [lindex $match 1]] }
    {^g_lane\[\d+\]\.u_lane\.} { return "lane control" }
    {^u_core_regs\.} { return control }
    {^u_ring_node\.} { return ring }
    {^u_fill_drain\.} { return "fill and drain" }
    {^u_(ring_)?rst_sync\.} { return "reset sync" }
    {^spare_} { return spare }
  }
  return other
}

proc port_group {name} {
  switch -glob -- $name {
    scan_in* { return "scan-in port" }
    scan_en - scan_mode { return "scan control port" }
    upd_* { return "update port" }
    fill_* - drain_* { return "fill and drain port" }
    ring_* { return "ring port" }
  }
  return "$name port"
}

proc start_class {pin} {
  if {[get_property $pin is_port]} {
    return [port_group [get_full_name $pin]]
  }
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in $::macro_masters} {
    return "SRAM output"
  }
  return [register_group [get_full_name $cell]]
}

proc end_class {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set cell [get_property $pin instance]
  if {[get_property $cell ref_name] in $::macro_masters} {
    return "SRAM input"
  }
  if {[get_property $cell is_clock_gate]} {
    return "clock gate enable"
  }
  switch -- [get_property $pin name] {
    D { return "[register_group [get_full_name $cell]] D" }
    SI { return "[register_group [get_full_name $cell]] SI" }
    SE { return "SE" }
  }
  return "[get_property $pin name] pin"
}

# The short form keeps the port group and the kind of end only.
proc kind_of {start_class end_class} {
  if {![string match "* port" $start_class] && $start_class ne "SRAM output"} {
    set start_class register
  }
  regsub {^.* (D|SI)$} $end_class {\1} end_class
  return "$start_class -> $end_class"
}

# Buses with their indices folded, so that one endpoint stands for a word.
proc bus_name {pin} {
  regsub -all {\[\d+\]} [regsub {\$[^/]*} [get_full_name $pin] ""] {[*]} name
  return $name
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return ""
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2}
}

set list_file [open $reports/hold_trace_${repair}_chains.txt w]
puts $list_file [join {chain cells area x y class mode corner slack_FF slack_SS slack_func data skew start end sinks} "\t"]
set by_class {}
set by_kind {}
dict for {name chain} $chains {
  set worst {}
  set failed {}
  foreach scene $scenes {
    set result [dict get $timing $name $scene]
    if {$result eq ""} continue
    if {[lindex $result 0] < $hold_margin} {
      lappend failed $scene
    }
    if {$worst eq "" || [lindex $result 0] < [lindex $worst 0]} {
      set worst $result
    }
  }
  set cells [llength [dict get $chain members]]
  set func_slack [dict get $functional $name]
  if {$worst eq ""} {
    set class untimed
    set kind untimed
    set mode -
    set corner -
    set end -
    set start -
    lassign {{} {} {}} slack data skew
  } else {
    lassign $worst slack start_pin end_pin data skew
    set start_class [start_class $start_pin]
    set end_class [end_class $end_pin]
    set class "$start_class -> $end_class"
    set kind [kind_of $start_class $end_class]
    set start [get_full_name $start_pin]
    set end [bus_name $end_pin]
    set mode [expr {$func_slack ne "" ? "func" : "shift"}]
    set corner [expr {[llength $failed] ? [join $failed +] : "above"}]
  }
  set entry [dict create cells $cells area [dict get $chain area] slack $slack \
    corner $corner end $end data $data skew $skew]
  dict lappend by_class [list $class $mode] $entry
  dict lappend by_kind [list $kind $mode] $entry
  set row [list $name $cells [format %.3f [dict get $chain area]] [format %.2f [dict get $chain x]] \
    [format %.2f [dict get $chain y]] $class $mode $corner]
  foreach scene $scenes {
    set result [dict get $timing $name $scene]
    lappend row [expr {$result eq "" ? "-" : [format %.1f [lindex $result 0]]}]
  }
  lappend row [expr {$func_slack eq "" ? "-" : [format %.1f $func_slack]}]
  lappend row [expr {$data eq "" ? "-" : [format %.1f $data]}] [expr {$skew eq "" ? "-" : [format %.1f $skew]}]
  lappend row $start $end [join [lmap sink [dict get $chain sinks] {join [lrange $sink 1 end] /}] " "]
  puts $list_file [join $row "\t"]
}
close $list_file

# REPORT
# Classes by cells, with the slack of their chains before the repair, the
# corners at which it was under the margin ("above" for none), the median
# data delay and effective skew from the launching clock edge, and the words
# that take most chains.
proc column {entries key} {
  lsearch -all -inline -not -exact [lmap entry $entries {dict get $entry $key}] ""
}

proc summary {values format} {
  if {![llength $values]} {
    return -
  }
  format $format [median $values]
}

proc table {report table least} {
  puts $report [format "%-36s %-5s %6s %6s %8s %7s %7s %6s %6s  %-22s %s" class mode chains cells "area um2" \
    "min ps" "med ps" data skew corners "top endpoints (chains)"]
  set order [lsort -decreasing -integer -index 1 [lmap {key entries} $table {
    list $key [tcl::mathop::+ {*}[lmap entry $entries {dict get $entry cells}]]
  }]]
  set rest {0 0}
  foreach item $order {
    lassign $item key cells
    lassign $key class mode
    set entries [dict get $table $key]
    if {$cells < $least} {
      lassign $rest classes rest_cells
      set rest [list [incr classes] [incr rest_cells $cells]]
      continue
    }
    set slacks [column $entries slack]
    set corners {}
    set ends {}
    foreach entry $entries {
      dict incr corners [dict get $entry corner]
      dict incr ends [dict get $entry end]
    }
    set top [lrange [lsort -decreasing -integer -stride 2 -index 1 $ends] 0 5]
    puts $report [format "%-36s %-5s %6d %6d %8.2f %7s %7s %6s %6s  %-22s %s" $class $mode [llength $entries] $cells \
      [tcl::mathop::+ {*}[lmap entry $entries {dict get $entry area}]] \
      [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}] \
      [summary $slacks %.1f] [summary [column $entries data] %.1f] [summary [column $entries skew] %.1f] \
      [join [lmap {corner count} $corners {string cat $corner : $count}] " "] \
      [join [lmap {end count} $top {string cat $end " (" $count ")"}] ", "]]
  }
  if {[lindex $rest 0]} {
    puts $report "[lindex $rest 0] classes of fewer than $least cells hold [lindex $rest 1] cells"
  }
}

set report [open $reports/hold_trace_${repair}.txt w]
puts $report "$repair on $later: [dict size $new] new hold cells in [dict size $chains] chains, hold margin $hold_margin ps"
foreach scene $scenes {
  lassign [dict get $before $scene] count worst total
  if {$count} {
    puts $report [format "before the repair at %s: %d ends under the margin, worst %.1f ps, total under 0 ps %.1f ps" \
      $scene $count $worst $total]
  } else {
    puts $report "before the repair at $scene: no end under the margin"
  }
}
puts $report ""
table $report $by_kind 0
puts $report ""
table $report $by_class 3
puts $report ""
puts $report [exec cat $reports/hold_trace_${repair}_channels.txt]
close $report
puts [exec cat $reports/hold_trace_${repair}.txt]
