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
# The plan's utilization counts the cells placed before the clock tree, so
# on a final layout the tree's buffers and the hold cells are left out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]] && ![regexp {^(clkbuf|hold)} [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {abs($utilization - $target_utilization) > 0.03} {
  lappend faults "utilization [format %.3f $utilization]"
}
verdict outline $faults [format "ratio %.3f, utilization %.1f%% of the core outside macros" $ratio [expr {100 * $utilization}]]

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

if {$failures} {
  error "$failures floorplan checks failed"
}
