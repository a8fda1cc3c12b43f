source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_spares

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Follows a net through buffers and inverters to the first other cell.
proc through_buffers {net direction} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$direction eq "back"} {
      set insts [driver_of $net]
    } else {
      set insts {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    }
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach iterm [$inst getITerms] {
          set wanted [expr {$direction eq "back" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {$wanted && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      } else {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# SCAN FLOPS BY DOMAIN
set domain {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      dict set domain $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain $inst]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# SYNCHRONIZERS
# A first stage is a scan flop whose data comes straight from a flop of the
# other domain. It is stitched just ahead of its second stage, so that no
# chain ends on it and it feeds only the next flop of its synchronizer.
set second_stage {}
dict for {inst clock} $domain {
  set sources [through_buffers [[$inst findITerm D] getNet] back]
  if {[llength $sources] != 1 || ![dict exists $domain [lindex $sources 0]]} continue
  if {[dict get $domain [lindex $sources 0]] eq $clock} continue
  set next {}
  foreach load [through_buffers [[$inst findITerm QN] getNet] forward] {
    if {[dict exists $domain $load] && [dict get $domain $load] eq $clock} {
      lappend next $load
    }
  }
  if {[llength $next] != 1} {
    error "synchronizer first stage [$inst getName] drives [llength $next] flops"
  }
  dict set second_stage $inst [lindex $next 0]
}
puts "scan stitch: [dict size $second_stage] synchronizer first stages"

# UNITS
# A unit is one flop, or a synchronizer's two stages, placed at its first
# flop.
set units {clk {} ring_clk {}}
set paired [dict values $second_stage]
dict for {inst clock} $domain {
  if {$inst in $paired} continue
  set flops [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend flops [dict get $second_stage $inst]
  }
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict lappend units $clock [concat [centre $inst] [list $flops $branch]]
}

# ORDER IN A STRIP
# Flops behind one clock gate follow one another, because a link between
# two gate branches shares only the tree's root, and the derate on the rest
# of both branches takes most of its hold slack. Branches run up the west
# half of the strip and back down the east half, so that a chain starts and
# ends at its ports on the south edge.
proc snake {strip} {
  set branches {}
  foreach unit $strip {
    dict lappend branches [lindex $unit 3] $unit
  }
  set groups {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach unit $members {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
    }
    set count [llength $members]
    lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  set groups [lsort -real -index 0 $groups]
  set half [expr {[llength $groups] / 2}]
  set west [lsort -real -index 1 [lrange $groups 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $groups $half end]]
  set flops {}
  foreach group $west {
    foreach unit [lsort -real -index 1 [lindex $group 2]] {
      lappend flops {*}[lindex $unit 2]
    }
  }
  foreach group $east {
    foreach unit [lsort -real -decreasing -index 1 [lindex $group 2]] {
      lappend flops {*}[lindex $unit 2]
    }
  }
  return $flops
}

# CHAINS
# Core chains split the clk flops into strips of equal count from west to
# east. The ring domain has a chain of its own.
set core_units [lsort -real -index 0 [dict get $units clk]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set count 0
set chain 0
foreach unit $core_units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$chain < $core_chain_count - 1 && $count >= ($chain + 1) * $core_flops / double($core_chain_count)} {
    lappend chains [snake $strip]
    set strip {}
    incr chain
  }
}
lappend chains [snake $strip]
lappend chains [snake [dict get $units ring_clk]]

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach flops $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low until stitching.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [llength [$tied getITerms]]
    set tie [driver_of $tied]
    if {$tie ne {} && $loads == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous

  puts $report [format "%2d %-8s %5d %s %s" $chain [dict get $domain [lindex $flops 0]] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report

set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
puts "scan stitch: core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, ring chain of [llength [lindex $chains end]]"

save_stage 3_2_stitch
