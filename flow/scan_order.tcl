set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# Cells between a net and the first other cell behind it.
proc source_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [driver_of $net]
    if {$driver eq {}} continue
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      lappend cells $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cells
}

# CHAINS AS STITCHED
set chain_count [expr {$core_chain_count + 1}]
set chains {}
set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $head
  set flops {}
  while 1 {
    set next [scan_loads $net]
    if {![llength $next]} break
    if {[llength $next] != 1} {
      error "scan order: [llength $next] scan inputs follow [$net getName] on chain $chain"
    }
    set flop [lindex $next 0]
    if {[dict exists $chain_of $flop]} {
      error "scan order: chain $chain loops at [$flop getName]"
    }
    if {[llength $flops] == 0} {
      set head [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    dict set chain_of $flop $chain
    set net [[$flop findITerm QN] getNet]
  }

  # The cell or port that carries the last flop's output to scan_out is
  # moved to the new last flop, without the repeaters that serve it alone.
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {$net ne [[[lindex $flops end] findITerm QN] getNet]} {
    set driver [driver_of $net]
    if {$driver eq {} || ![is_repeater [$driver getInst]]} {
      error "scan order: scan_out\[$chain\] is not reached from [[lindex $flops end] getName]"
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} break
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set tail $iterm
      }
    }
    set net [$tail getNet]
  }
  lappend chains [dict create head $head flops $flops tail $tail]
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chain_of $inst]} {
    error "scan order: [$inst getName] is in no chain"
  }
}

# SYNCHRONIZERS
# A first stage takes its data from a flop of the other domain, and stays
# just ahead of its second stage, so that no chain ends on it.
proc domain {chain} {
  expr {$chain == $::ring_chain ? "ring_clk" : "clk"}
}

# CLOCK TREE ABOVE EACH LEAF
# Buffers and gates from the root down to the net on a clock pin.
proc ancestors {net} {
  set path {}
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq {}} break
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && ([$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK})} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} break
    set net $input
  }
  return $path
}

# ORDER BY CLOCK LEAF
# Units are single flops or synchronizer pairs, placed at their first flop
# and grouped by the net on its clock pin. The chain walks the clock tree
# depth first, so that every branch is passed once, and takes the nearest
# branch, leaf and unit next, starting from the scan input.
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc nearest {point items} {
  set best 0
  set best_distance Inf
  set index 0
  foreach item $items {
    set gap [distance $point [lindex $item 0]]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

proc mean_point {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0 0]}]
    set y [expr {$y + [lindex $item 0 1]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# Each leaf is {point path units}, and each unit {point flops}. Returns the
# flops in order and the point where the walk ends.
proc walk {leaves depth point} {
  set branches {}
  foreach leaf $leaves {
    dict lappend branches [lindex $leaf 1 $depth] $leaf
  }
  set groups [lmap {branch members} $branches {list [mean_point $members] $branch $members}]
  set flops {}
  while {[llength $groups]} {
    set index [nearest $point $groups]
    lassign [lindex $groups $index] - branch members
    set groups [lreplace $groups $index $index]
    if {$branch ne "" && [llength $members] > 1} {
      lassign [walk $members [expr {$depth + 1}] $point] more point
      lappend flops {*}$more
      continue
    }
    foreach leaf $members {
      set units [lindex $leaf 2]
      while {[llength $units]} {
        set pick [nearest $point $units]
        lassign [lindex $units $pick] - unit
        set units [lreplace $units $pick $pick]
        lappend flops {*}$unit
        set point [centre [lindex $unit end]]
      }
    }
  }
  list $flops $point
}

set paths {}
set links_before 0
set links_after 0
set orders {}
set chain 0
foreach entry $chains {
  set flops [dict get $entry flops]
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    set sources [source_cells [[$flop findITerm D] getNet]]
    if {[llength $sources] == 1 && [dict exists $chain_of [lindex $sources 0]]
        && [domain [dict get $chain_of [lindex $sources 0]]] ne [domain $chain]} {
      set second [lindex $flops [incr index]]
      if {$second eq "" || $second ni [scan_loads [[$flop findITerm QN] getNet]]} {
        error "scan order: synchronizer first stage [$flop getName] is not followed by its second stage"
      }
      lappend unit $second
    }
    lappend units $unit
  }

  set by_leaf {}
  foreach unit $units {
    dict lappend by_leaf [[[lindex $unit 0] findITerm CLK] getNet] [list [centre [lindex $unit 0]] $unit]
  }
  set leaves {}
  dict for {net members} $by_leaf {
    if {![dict exists $paths $net]} {
      dict set paths $net [concat [ancestors $net] [list $net]]
    }
    lappend leaves [list [mean_point $members] [dict get $paths $net] $members]
  }

  set driver [driver_of [dict get $entry head]]
  if {$driver ne {}} {
    set point [centre [$driver getInst]]
  } else {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set point [list [um [$box xMin]] [um [$box yMin]]]
  }
  set order [lindex [walk $leaves 0 $point] 0]
  if {[llength $order] != [llength $flops]} {
    error "scan order: chain $chain lost flops"
  }

  foreach list [list $flops $order] count {links_before links_after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      set previous [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
      if {$previous ne [[[lindex $list $index] findITerm CLK] getNet]} {
        incr $count
      }
    }
  }
  lappend orders $order
  incr chain
}
puts "scan order: links between clock leaves $links_before before, $links_after after"

# STITCH AGAIN
# Only scan inputs and the tail move. Repeaters left without loads are
# removed.
set emptied {}
foreach entry $chains order $orders {
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend emptied [$si getNet]
    $si disconnect
  }
  set tail [dict get $entry tail]
  lappend emptied [$tail getNet]
  $tail disconnect
}

foreach entry $chains order $orders {
  set previous [dict get $entry head]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [dict get $entry tail] connect $previous
}

set removed 0
set gone {}
set emptied [lsort -unique $emptied]
while {[llength $emptied]} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[dict exists $gone $net]} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [driver_of $net]
  if {$driver eq {} || ![is_repeater [$driver getInst]]} continue
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend emptied [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set gone $net 1
  incr removed
}
puts "scan order: $removed repeaters without loads removed"

# STITCH RECORD
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach order $orders {
  puts $report [format "%2d %-8s %5d %s %s" $chain [domain $chain] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
close $report
