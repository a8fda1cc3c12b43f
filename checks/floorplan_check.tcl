source flow/settings.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat [corner_libs SS] $macro_libs] {
  read_liberty $file
}
read_def $::env(FLOORPLAN_DEF)
read_sdc $sdc_file

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  global micron
  expr {double($dbu) / $micron}
}

proc verdict {name faults {figure ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [llength $faults] [lrange $faults 0 9]"
  } else {
    puts "PASS $name $figure"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# OUTLINE AND UTILIZATION
set faults {}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.02} {
  lappend faults "aspect ratio [format %.3f $ratio]"
}
# The plan's utilization counts the cells placed before the clock tree,
# without spares, so on a final layout the tree's buffers and the hold
# cells are left out too.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]] && ![regexp {^(clkbuf|hold|spare_)} [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {abs($utilization - $target_utilization) > 0.03} {
  lappend faults "utilization [format %.3f $utilization]"
}
verdict outline $faults [format "ratio %.3f, utilization %.1f%% %s" $ratio [expr {100 * $utilization}] "of the core outside macros, without spares"]

# MACROS
set faults {}
set grid [expr {round($macro_grid * $micron)}]
set payload {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend faults "$name turned $orient"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name off grid"
  }
  if {[[$inst getMaster] getName] eq $payload_master &&
      [regexp {g_lane\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
    dict set payload $lane $bank $inst
    set wanted [lindex {MY R0 MY R0} $bank]
    if {$orient ne $wanted} {
      lappend faults "$name is $orient, not $wanted"
    }
    set box [$inst getBBox]
    if {$lane < 2 && [$core yMax] - [$box yMax] >= $grid} {
      lappend faults "$name is not flush with the north core edge"
    }
    if {$lane >= 2 && [$box yMin] - [$core yMin] >= $grid} {
      lappend faults "$name is not flush with the south core edge"
    }
  }
}
dict for {lane banks} $payload {
  if {[dict size $banks] != 4} {
    lappend faults "lane $lane has [dict size $banks] payload macros"
    continue
  }
  foreach {west east} {0 1 2 3} {
    set channel [um [expr {[[[dict get $banks $east] getBBox] xMin] - [[[dict get $banks $west] getBBox] xMax]}]]
    if {abs($channel - $channel_width) > 0.1 * $channel_width} {
      lappend faults "lane $lane channel of [format %.2f $channel] um"
    }
  }
  set side [expr {$lane % 2 ? "east" : "west"}]
  set centre [um [[[dict get $banks 2] getBBox] xMin]]
  if {($side eq "west") != ($centre < [um [$core xMax]] / 2 + [um [$core xMin]] / 2)} {
    lappend faults "lane $lane is not in the $side half"
  }
}
verdict macros $faults "[llength $macros] macros, R0 and MY only"

# KEEP-OUTS
set faults {}
set halo [expr {round($macro_halo * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      lappend faults "[$inst getName] in the keep-out of [$macro getName]"
    }
  }
}
verdict keep-outs $faults "$macro_halo um around every macro"

# PIN SIDES
set faults {}
set lanes [dict size $payload]
set lane_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  switch -glob $name {
    VDD - VSS { continue }
    upd_* { set wanted west }
    out_* { set wanted east }
    fill_* - drain_* - ring_* { set wanted north }
    default { set wanted south }
  }
  if {$wanted ni $edges} {
    lappend faults "$name on [join $edges /] and not $wanted"
  }
  if {[regexp {^(upd|out)_(valid|data)\[(\d+)\]$} $name -> prefix kind index]} {
    set lane [expr {$kind eq "valid" ? $index : $index / ($prefix eq "upd" ? 68 : 96)}]
    dict lappend lane_top $prefix,$lane $y
  }
}
foreach prefix {upd out} {
  for {set lane 1} {$lane < $lanes} {incr lane} {
    set above [tcl::mathfunc::min {*}[dict get $lane_top $prefix,[expr {$lane - 1}]]]
    set below [tcl::mathfunc::max {*}[dict get $lane_top $prefix,$lane]]
    if {$below >= $above} {
      lappend faults "${prefix}_ lane $lane is not south of lane [expr {$lane - 1}]"
    }
  }
}
verdict pins $faults "inputs west, outputs east, fill, drain and ring north, lane 0 northmost"

# ROUTING LAYERS
set faults {}
lassign [split $routing_layers -] bottom_layer top_layer
set tech [ord::get_db_tech]
set highest [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $top_layer] getRoutingLevel] > $highest || [[$tech findLayer $bottom_layer] getRoutingLevel] < 1} {
  lappend faults "signal layers $routing_layers"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest} {
        lappend faults "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M7"} {
        lappend faults "supply pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        lappend faults "[$net getName] wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
verdict layers $faults "signals on $routing_layers, supply pins on M7"

# SCAN CHAINS
# Each chain is traced from its scan input through SI and QN to its scan
# output.
set faults {}
set domain {}
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [sta::sta_to_db_inst $cell] $clock
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return {}
}
proc source_flop {net} {
  while {1} {
    set inst [driver_of $net]
    if {$inst eq {} || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}
# The scan inputs and outputs that a net reaches through buffers and
# inverters, which port buffering and repair may have put in the chain.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  list $flops $ports
}

set lengths {}
set chained {}
set chain_count [expr {$core_chain_count + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ends {}
  while {1} {
    lassign [chain_loads $net] next ends
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[dict exists $chained $inst]} {
      lappend faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set chained $inst $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![llength $flops] || "scan_out\[$chain\]" ni $ends} {
    lappend faults "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  set clocks [lsort -unique [lmap inst $flops {expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}}]]
  set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  if {$clocks ne $wanted} {
    lappend faults "chain $chain runs on $clocks"
  }
  set last [lindex $flops end]
  set source [source_flop [[$last findITerm D] getNet]]
  if {$source ne {} && [dict exists $domain $source] && [dict get $domain $source] ne $wanted} {
    lappend faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  if {$chain != $ring_chain} {
    lappend lengths [llength $flops]
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained $inst]} {
    lappend faults "[$inst getName] is in no chain"
  }
}
foreach pattern $reset_sync_pattern {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
      lappend faults "reset synchronizer [$inst getName] has scan"
    }
  }
}
if {[llength $lengths] == $core_chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 0.1 * $longest} {
    lappend faults "core chains of $shortest to $longest flops"
  }
} else {
  lappend faults "[llength $lengths] core chains traced"
}
verdict chains $faults "$chain_count chains, core chains of [join [lsort -unique -integer $lengths] { to }] flops"

# SPARE CELLS
# Clusters are told apart by their names, spare_<column>_<row>_<role>, and
# held to the rule of the Tulameen-VFU plan, section Spare cells, on this
# layout's own placement. A spare that takes a logic net or drives a load
# counts as used.
set faults {}
set columns [expr {max(1, round([um [$core dx]] / $spare_pitch))}]
set tile_rows [expr {max(1, round([um [$core dy]] / $spare_pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set gate_rule {}
foreach {master count tie} $spare_gates {
  dict set gate_rule [string tolower [lindex [split $master _] 0]] [list $master $count $tie]
}

proc centre_of {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Logic by tile
set clusters {}
set logic {}
set ring_logic {}
set tile_area {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\d+)_(.+)$} $name -> column row role]} {
    dict lappend clusters ${column}_$row [list $role $inst]
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  lappend logic $name [um $x] [um $y]
  # A new ring register is a scan flop; the reset synchronizer is not.
  if {[dict exists $domain $inst] && [dict get $domain $inst] eq "ring_clk" && [$inst findITerm SI] ne "NULL"} {
    lappend ring_logic $name [um $x] [um $y]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $tile_area ${column}_$row]} {
    set area [expr {$area + [dict get $tile_area ${column}_$row]}]
  }
  dict set tile_area ${column}_$row $area
}
dict for {key area} $tile_area {
  if {$area >= $spare_min_area && ![dict exists $clusters $key]} {
    lappend faults "tile $key holds [format %.0f $area] um2 of logic and no spare cluster"
  }
}

# The port that a net comes from through buffers and inverters, or nothing
# if the path is cut, gated or inverted.
proc port_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set inst [driver_of $net]
    if {$inst eq {} || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Whether a net reaches any pin besides the one given
proc has_load {net} {
  expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# CLUSTERS
# Repair sizes the spare flops like any other register, so every drive
# strength of the flop passes.
set flop_function [regsub {x[0-9].*$} $spare_flop ""]
set cluster_spread 12.0           ;# um, Manhattan, from the cluster's centroid
set positions {}
set type_counts {}
set free 0
set used 0
foreach key [lsort -dictionary [dict keys $clusters]] {
  lassign [split $key _] column row
  if {$column >= $columns || $row >= $tile_rows} {
    lappend faults "cluster $key is off the $columns x $tile_rows grid"
  }
  set tie_nets [dict create low [$block findNet spare_${key}_lo] high [$block findNet spare_${key}_hi]]
  set roles {}
  set gate_counts {}
  set copies 0
  set sum_x 0.0
  set sum_y 0.0
  set centres {}

  foreach pair [dict get $clusters $key] {
    lassign $pair role inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [centre_of [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend centres $name $x $y

    if {$role in {tielo tiehi}} {
      # Tie cells
      dict incr roles $role
      set level [expr {$role eq "tielo" ? "low" : "high"}]
      set wanted [expr {$role eq "tielo" ? $spare_tie_low : $spare_tie_high}]
      if {$master ne $wanted} {
        lappend faults "$name is $master"
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {[dict get $tie_nets $level] eq "NULL" || [$output getNet] ne [dict get $tie_nets $level]} {
        lappend faults "$name does not drive spare_${key}_[expr {$level eq "low" ? "lo" : "hi"}]"
      }

    } elseif {[regexp {^sdf_(clk|ring_clk)$} $role -> clock]} {
      # Scan flops
      dict incr roles $role
      if {![string match ${flop_function}x* $master]} {
        lappend faults "$name is $master"
        continue
      }
      dict lappend positions $clock $x $y
      dict incr type_counts "$clock flops"
      set data [[$inst findITerm D] getNet]
      if {$data eq "NULL"} {
        lappend faults "$name has an open D"
      } elseif {$data eq [dict get $tie_nets low]} {
        incr free
      } elseif {$data eq [dict get $tie_nets high]} {
        lappend faults "$name has D tied high"
      } else {
        incr used
      }
      set source [port_source [[$inst findITerm CLK] getNet]]
      if {$source ne $clock} {
        lappend faults "$name is clocked from [expr {$source eq "" ? "no port" : $source}]"
      }
      if {[port_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend faults "$name has SE off scan_en"
      }

    } elseif {[regexp {^([a-z0-9]+)_(\d+)_(\d+)$} $role -> type copy index] && [dict exists $gate_rule $type]} {
      # Gates
      lassign [dict get $gate_rule $type] wanted count tie
      if {$master ne $wanted} {
        lappend faults "$name is $master"
        continue
      }
      if {$copy > 1 || $index >= $count} {
        lappend faults "$name is beyond the rule's $count per copy"
      }
      set copies [expr {max($copies, $copy + 1)}]
      dict incr gate_counts $type
      dict lappend positions $type $x $y
      dict incr type_counts $type
      set open 0
      set on_logic 0
      set wrong_tie 0
      set drives 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            incr open
          } elseif {$net ne [dict get $tie_nets low] && $net ne [dict get $tie_nets high]} {
            incr on_logic
          } elseif {$net ne [dict get $tie_nets $tie]} {
            incr wrong_tie
          }
        } elseif {[$iterm isOutputSignal] && [has_load $net]} {
          incr drives
        }
      }
      if {$open} {
        lappend faults "$name has $open open input(s)"
      }
      if {$on_logic || $drives} {
        incr used
        if {!$drives} {
          lappend faults "$name takes a logic net and drives nothing"
        }
      } else {
        incr free
        if {$wrong_tie} {
          lappend faults "$name is free with $wrong_tie input(s) not tied $tie"
        }
      }

    } else {
      lappend faults "$name is no spare of the rule"
    }
  }

  # Completeness
  foreach role {tielo tiehi sdf_clk} {
    if {![dict exists $roles $role] || [dict get $roles $role] != 1} {
      lappend faults "cluster $key has [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}] $role"
    }
  }
  if {[dict exists $roles sdf_ring_clk] && [dict get $roles sdf_ring_clk] > 1} {
    lappend faults "cluster $key has [dict get $roles sdf_ring_clk] sdf_ring_clk"
  }
  if {$copies < 1} {
    lappend faults "cluster $key has no gates"
  }
  dict for {type rule} $gate_rule {
    set count [expr {[dict exists $gate_counts $type] ? [dict get $gate_counts $type] : 0}]
    if {$count != [lindex $rule 1] * $copies} {
      lappend faults "cluster $key has $count $type, not [expr {[lindex $rule 1] * $copies}]"
    }
  }

  # Compactness
  set cell_count [expr {[llength $centres] / 3}]
  set centre_x [expr {$sum_x / $cell_count}]
  set centre_y [expr {$sum_y / $cell_count}]
  foreach {name x y} $centres {
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance > $cluster_spread} {
      lappend faults "$name is [format %.1f $distance] um from its cluster's centre"
    }
  }
}

# REACH
# The nearest spare of each kind from every logic cell, by cell centres. The
# search over spares stops early once a cell is known not to set the worst.
proc reach {cells spares limit} {
  set worst 0.0
  set beyond {}
  foreach {name x y} $cells {
    set stop [expr {min($worst, $limit)}]
    set nearest 1e9
    foreach {spare_x spare_y} $spares {
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $stop} break
      }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $limit} {
      lappend beyond [format "%s (%.1f um)" $name $nearest]
    }
  }
  list $worst $beyond
}

set worst_reach 0.0
foreach type [concat [dict keys $gate_rule] clk] {
  if {![dict exists $positions $type]} {
    lappend faults "no $type spare"
    continue
  }
  lassign [reach $logic [dict get $positions $type] $spare_reach] worst beyond
  set worst_reach [expr {max($worst_reach, $worst)}]
  foreach cell [lrange $beyond 0 2] {
    lappend faults "$cell has no $type spare within $spare_reach um"
  }
  if {[llength $beyond] > 3} {
    lappend faults "[expr {[llength $beyond] - 3}] more cells have no $type spare within $spare_reach um"
  }
}
if {[llength $ring_logic]} {
  if {![dict exists $positions ring_clk]} {
    lappend faults "no ring_clk spare flop"
  } else {
    lassign [reach $ring_logic [dict get $positions ring_clk] $spare_reach] worst beyond
    set worst_reach [expr {max($worst_reach, $worst)}]
    foreach cell [lrange $beyond 0 2] {
      lappend faults "ring_clk register $cell has no ring_clk spare flop within $spare_reach um"
    }
  }
}

set by_type {}
foreach type [concat [dict keys $gate_rule] {{clk flops} {ring_clk flops}}] {
  if {[dict exists $type_counts $type]} {
    lappend by_type "[dict get $type_counts $type] $type"
  }
}
verdict spares $faults [format "%d clusters, %s, %d free and %d used, worst reach %.1f um" \
  [dict size $clusters] [join $by_type ", "] $free $used $worst_reach]

# DECOUPLING CAPACITANCE
# Each decap cell counts for the kind in its name, decap_<kind>_<n>. A
# layout without decap fails.
set faults {}
if {![info exists decap_target]} {
  lappend faults "the settings give no decap_target"
  set decap_target {}
}

# Loads by kind, as the insertion finds them
set loads {clock {} sram {} loop {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[regexp {clk$} $pin] || [regexp {^(wdata_in|wd_in|rdata_out|rd_out)\[(\d+)\]$} $pin -> bus bit] && $bit % $decap_sram_pin_step == 0} {
        dict lappend loads sram {*}[centre_of [$iterm getBBox]]
      }
    }
  } elseif {[string match clkbuf_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
    dict lappend loads clock {*}[centre_of [$inst getBBox]]
  } else {
    foreach pattern $fusion_registers {
      if {[string match $pattern $name]} {
        dict lappend loads loop {*}[centre_of [$inst getBBox]]
        break
      }
    }
  }
}

# Cells and capacitance by kind
set decaps {}
set capacitance {clock 0.0 sram 0.0 loop 0.0}
set decap_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match decap_* $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^decap_(clock|sram|loop)_\d+$} $name -> kind]} {
    lappend faults "$name is of no decap kind"
    continue
  }
  if {![regexp {^(DECAPx\d+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour] || ![dict exists $decap_cells $size]} {
    lappend faults "$name is $master"
    continue
  }
  dict set capacitance $kind [expr {[dict get $capacitance $kind] + [dict get $decap_cells $size $flavour]}]
  dict lappend decaps $kind $inst
  incr decap_count
}
if {!$decap_count} {
  lappend faults "no decap cells"
}
foreach kind {clock sram loop} {
  if {![dict exists $decap_target $kind]} {
    lappend faults "no decap_target for $kind"
  } elseif {[dict get $capacitance $kind] / 1000.0 < [dict get $decap_target $kind]} {
    lappend faults [format "%s decap of %.2f pF, under %.2f pF" $kind [expr {[dict get $capacitance $kind] / 1000.0}] [dict get $decap_target $kind]]
  }
}

# Distance to the nearest load, from the load to the cell's span along its
# row and to its row's centre across, as the insertion measures it. Loads
# are kept in square buckets no smaller than the largest reach.
foreach kind {clock sram loop} {
  if {![dict exists $decaps $kind]} continue
  set radius [dict get $decap_radius $kind]
  set bucket [expr {$radius + 2.0}]
  set buckets {}
  foreach {x y} [dict get $loads $kind] {
    dict lappend buckets [expr {int($x / $bucket)}],[expr {int($y / $bucket)}] $x $y
  }
  set outside {}
  foreach inst [dict get $decaps $kind] {
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set middle [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set limit [expr {$radius + $right - $left}]
    set column [expr {int(($left + $right) / 2 / $bucket)}]
    set row [expr {int($middle / $bucket)}]
    set near 0
    foreach key [list [expr {$column - 1}],[expr {$row - 1}] $column,[expr {$row - 1}] [expr {$column + 1}],[expr {$row - 1}] \
      [expr {$column - 1}],$row $column,$row [expr {$column + 1}],$row \
      [expr {$column - 1}],[expr {$row + 1}] $column,[expr {$row + 1}] [expr {$column + 1}],[expr {$row + 1}]] {
      if {![dict exists $buckets $key]} continue
      foreach {x y} [dict get $buckets $key] {
        set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
        if {$dx + abs($y - $middle) <= $limit} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {!$near} {
      set nearest 1e9
      foreach {x y} [dict get $loads $kind] {
        set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
        set nearest [expr {min($nearest, $dx + abs($y - $middle))}]
      }
      lappend outside [format "%s (%.1f um, %.2f um wide)" [$inst getName] $nearest [expr {$right - $left}]]
    }
  }
  if {[llength $outside]} {
    lappend faults "[llength $outside] $kind decap cells farther than $radius um and their width from a $kind load: [join [lrange $outside 0 2] {, }]"
  }
}

verdict decap $faults [format "clock %.2f pF, sram %.2f pF, loop %.2f pF, %d cells" \
  [expr {[dict get $capacitance clock] / 1000}] [expr {[dict get $capacitance sram] / 1000}] \
  [expr {[dict get $capacitance loop] / 1000}] $decap_count]

# PORT DELAY CELLS
# Each listed input drives one cell, the fixed delay cell.
if {[llength $port_delay_ports]} {
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $port_delay_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    incr count
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set masters [lmap inst $loads {[$inst getMaster] getName}]
    if {$masters ne [list $port_delay_cell]} {
      lappend faults "$name drives [join $masters ,]"
    }
  }
  if {!$count} {
    lappend faults "no port matches $port_delay_ports"
  }
  verdict port_delay $faults "$count ports, each into one $port_delay_cell"
}

if {$failures} {
  error "$failures floorplan checks failed"
}
