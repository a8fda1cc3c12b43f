source flow/settings.tcl

set corner $::env(CLOCK_TREE_CORNER)
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat [corner_libs $corner] $macro_libs] {
  read_liberty $file
}
read_def $::env(CLOCK_TREE_DEF)
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures 0

proc verdict {name faults {figure ""}} {
  global failures corner
  if {[llength $faults]} {
    incr failures
    puts "FAIL $corner $name: [llength $faults] [lrange $faults 0 9]"
  } else {
    puts "PASS $corner $name $figure"
  }
}

# Midway between early and late, as the port budgets count it.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return {}
  }
  expr {($early + $late) / 2}
}

proc summary {times} {
  set count [llength $times]
  if {!$count} {
    return {0 0 0 0}
  }
  list $count [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / $count}] [tcl::mathfunc::max {*}$times]
}

# TREE WALK
# Every sink of a clock is sorted by the last clock gate above it, or by
# none. The walk goes through buffers, inverters and clock gates.
proc walk {net gate depth} {
  global sink_gate sink_depth macro_sinks buffer_count
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_sinks $iterm
      continue
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      incr buffer_count
      walk [[$inst findITerm Y] getNet] $gate [expr {$depth + 1}]
    } elseif {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        walk [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set sink_gate $inst $gate
      dict set sink_depth $inst $depth
    }
  }
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# PORT REGISTERS
# Registers that a data port reaches, or that reach an output port,
# through logic alone.
proc trace {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set wanted [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$wanted && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  dict keys $found
}

proc port_registers {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(upd_|out_|fill_|drain_|ring_in_|ring_out_|ring_node_id)} $name]} continue
    if {[$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  lsort -unique [concat [trace $inputs forward] [trace $outputs backward]]
}

set port_register_names [port_registers]
set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report [format "%-6s %-10s %-40s %6s %8s %8s %8s" corner clock group sinks min mean max]

foreach clock {clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set root [[$block findBTerm $clock] getNet]
  set sink_gate {}
  set sink_depth {}
  set macro_sinks {}
  set buffer_count 0
  walk $root {} 0

  # A clock net that feeds its registers straight from the port has no tree.
  set faults {}
  if {!$buffer_count} {
    lappend faults "$clock has no buffers"
  }
  set direct [llength [lmap {inst depth} $sink_depth {expr {$depth == 0 ? $inst : [continue]}}]]
  if {$direct} {
    lappend faults "$direct registers hang on the $clock port net"
  }
  verdict "$clock tree" $faults "$buffer_count buffers and inverters"

  # GROUPS
  set groups {}
  set all {}
  set slews {}
  dict for {inst gate} $sink_gate {
    set pin [get_pins "[$inst getName]/CLK"]
    set time [arrival $pin]
    if {$time eq {}} continue
    dict lappend groups [expr {$gate eq {} ? "free-running" : $gate}] $time
    dict set all [$inst getName] $time
    lappend slews [get_property $pin slew_max_rise]
  }
  if {![dict size $all]} {
    verdict "$clock registers" [list "no timed register clock pins"]
    continue
  }
  set register_times [dict values $all]
  lassign [summary $register_times] count low mean high
  puts $report [format "%-6s %-10s %-40s %6d %8.1f %8.1f %8.1f" $corner $clock "all registers" $count $low $mean $high]
  dict for {group times} $groups {
    lassign [summary $times] group_count group_low group_mean group_high
    puts $report [format "%-6s %-10s %-40s %6d %8.1f %8.1f %8.1f" $corner $clock $group $group_count $group_low $group_mean $group_high]
  }

  # SKEW
  # Registers within the tree's own skew bound of each other, before the
  # routing reserve, and each gated branch near the free-running mean.
  set faults {}
  set spread [expr {$high - $low}]
  if {$spread > $clock_skew_limit} {
    lappend faults [format "%s registers spread over %.1f ps" $clock $spread]
  }
  set free_mean [lindex [summary [dict get $groups free-running]] 2]
  dict for {group times} $groups {
    set offset [expr {[lindex [summary $times] 2] - $free_mean}]
    if {abs($offset) > $clock_max_skew} {
      lappend faults [format "%s %+.1f ps from the free-running mean" $group $offset]
    }
  }
  verdict "$clock skew" $faults [format "spread %.1f ps, latency %.1f to %.1f ps" $spread $low $high]

  # PORT REGISTERS
  set window [expr {max(0.05 * $period, $port_register_window)}]
  set faults {}
  set worst 0.0
  set port_times {}
  foreach name $port_register_names {
    if {![dict exists $all $name]} continue
    set offset [expr {[dict get $all $name] - $mean}]
    lappend port_times [dict get $all $name]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $window} {
      lappend faults [format "%s %+.1f ps" $name $offset]
    }
  }
  lassign [summary $port_times] port_count port_low port_mean port_high
  puts $report [format "%-6s %-10s %-40s %6d %8.1f %8.1f %8.1f" $corner $clock "port registers" $port_count $port_low $port_mean $port_high]
  verdict "$clock port registers" $faults [format "%d within %.1f ps of the mean, worst %.1f ps" $port_count $window $worst]

  # MACROS
  # Every SRAM clock pin runs ahead of the register mean, and at the slow
  # corner by the planned lead.
  if {$clock eq "clk"} {
    set faults {}
    set leads {}
    foreach iterm $macro_sinks {
      set time [arrival [pin_of $iterm]]
      if {$time eq {}} {
        lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] untimed"
        continue
      }
      set lead [expr {$mean - $time}]
      lappend leads $lead
      if {$lead <= 0 || ($corner eq "SS" && abs($lead - $macro_lead) > $macro_lead_tolerance)} {
        lappend faults [format "%s/%s lead %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $lead]
      }
    }
    if {[llength $macro_sinks] != $macro_clock_pin_count} {
      lappend faults "[llength $macro_sinks] of $macro_clock_pin_count SRAM clock pins on the tree"
    }
    lassign [summary $leads] lead_count lead_low lead_mean lead_high
    puts $report [format "%-6s %-10s %-40s %6d %8.1f %8.1f %8.1f" $corner $clock "macro lead" $lead_count $lead_low $lead_mean $lead_high]
    verdict "$clock macro lead" $faults [format "%d pins, lead %.1f to %.1f ps" $lead_count $lead_low $lead_high]

    # The SRAM clock pins are held to the tree's own slew target, gated or not.
    set faults {}
    set macro_slews {}
    foreach iterm $macro_sinks {
      set slew [get_property [pin_of $iterm] slew_max_rise]
      if {$slew eq ""} continue
      lappend macro_slews $slew
      if {$slew > $clock_max_slew} {
        lappend faults [format "%s/%s %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
      }
    }
    if {[llength $macro_slews] != [llength $macro_sinks]} {
      lappend faults "[expr {[llength $macro_sinks] - [llength $macro_slews]}] SRAM clock pins without a slew"
    }
    set macro_slew_worst [expr {[llength $macro_slews] ? [tcl::mathfunc::max {*}$macro_slews] : 0.0}]
    puts $report [format "%-6s %-10s %-40s %6d %8.1f %8s %8s" $corner $clock "largest SRAM clock slew" \
      [llength $macro_slews] $macro_slew_worst - -]
    verdict "$clock SRAM clock slew" $faults [format "%d pins, worst %.1f ps" [llength $macro_slews] $macro_slew_worst]
  }

  puts $report [format "%-6s %-10s %-40s %6d %8.1f %8s %8s" $corner $clock "largest register clock slew" \
    [llength $slews] [tcl::mathfunc::max {*}$slews] - -]
}
close $report

if {$failures} {
  error "$failures clock tree checks failed at $corner"
}
