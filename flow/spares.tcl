source [file join [file dirname [info script]] load.tcl]
open_stage 3_1_place

# SPARE CELLS
# Clusters of spare gates and scan flops go in after the first global
# placement, by the rule of the Tulameen-VFU plan, section Spare cells: one
# cluster in each tile of the spare grid that holds logic, at the centroid
# of that logic, a second cluster in tiles that hold the control registers,
# and a ring_clk flop in tiles that hold ring-domain registers. Gate inputs
# are tied by the cluster's own tie cells and outputs stay open. The flops
# are clocked from the clock port nets now, so the tree builder makes them
# sinks, and the stitch stage chains them like any other scan flop. The
# detailed placement after repair legalizes the clusters.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

# Register sets of the rule.
set ring_registers {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_registers [sta::sta_to_db_inst $cell] 1
}

# LOGIC BY TILE
set columns [expr {max(1, round([um [$core dx]] / $spare_pitch))}]
set tile_rows [expr {max(1, round([um [$core dy]] / $spare_pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
  set row [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set key $column,$row
  if {![dict exists $tiles $key]} {
    dict set tiles $key {area 0.0 x 0.0 y 0.0 control 0 ring 0}
  }
  set tile [dict get $tiles $key]
  dict set tile area [expr {[dict get $tile area] + $area}]
  dict set tile x [expr {[dict get $tile x] + $area * $x}]
  dict set tile y [expr {[dict get $tile y] + $area * $y}]
  if {[$inst findITerm SI] ne "NULL"} {
    foreach pattern $spare_control_registers {
      if {[string match $pattern [$inst getName]]} {
        dict incr tile control
        break
      }
    }
    if {[dict exists $ring_registers $inst]} {
      dict incr tile ring
    }
  }
  dict set tiles $key $tile
}

# CLUSTERS
set tie_low [master $spare_tie_low]
set tie_high [master $spare_tie_high]
set clocks [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [dbu $row_height]
set counts {}
set spare_total 0

proc place_cell {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

foreach key [lsort -dictionary [dict keys $tiles]] {
  set tile [dict get $tiles $key]
  if {[dict get $tile area] < $spare_min_area} continue
  lassign [split $key ,] column row
  set centre_x [expr {[dict get $tile x] / [dict get $tile area]}]
  set centre_y [expr {[dict get $tile y] / [dict get $tile area]}]
  set copies [expr {[dict get $tile control] >= $spare_control_count ? 2 : 1}]
  set prefix "spare_${column}_${row}"

  # Tie cells: one low and one high for the cluster.
  set low [odb::dbInst_create $block $tie_low ${prefix}_tielo]
  set high [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  [$low findITerm L] connect $low_net
  [$high findITerm H] connect $high_net
  set cells [list $low $high]

  # Gates: inputs tied so that every gate rests at a constant.
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach {type count tie} $spare_gates {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [master $type] ${prefix}_[string tolower [lindex [split $type _] 0]]_${copy}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [expr {$tie eq "high" ? $high_net : $low_net}]
          }
        }
        $inst setDoNotTouch 1
        lappend cells $inst
        dict incr counts $type
      }
    }
  }

  # Scan flops: data tied low, clock on the port net, scan enable joined.
  # The stitch stage links their scan input and output.
  set domains {clk}
  if {[dict get $tile ring] >= $spare_ring_count} {
    lappend domains ring_clk
  }
  foreach domain $domains {
    set inst [odb::dbInst_create $block [master $spare_flop] ${prefix}_sdf_$domain]
    [$inst findITerm D] connect $low_net
    [$inst findITerm CLK] connect [dict get $clocks $domain]
    [$inst findITerm SE] connect $scan_enable
    lappend cells $inst
    dict incr counts "$spare_flop $domain"
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  # Two rows side by side from the centroid; legalization follows.
  set width 0
  foreach inst $cells {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  set x0 [expr {$centre_x - $width / 4.0}]
  set offsets {0 0}
  foreach inst $cells {
    set line [expr {[lindex $offsets 0] <= [lindex $offsets 1] ? 0 : 1}]
    place_cell $inst [expr {$x0 + [lindex $offsets $line]}] [expr {$centre_y + ($line - 0.5) * $row_height}]
    lset offsets $line [expr {[lindex $offsets $line] + [[$inst getMaster] getWidth]}]
  }
  incr spare_total [llength $cells]
  puts [format "spares: tile %s, %d cells at (%.1f, %.1f) um, %d cluster(s), flops on %s" $key [llength $cells] \
    [um $centre_x] [um $centre_y] $copies [join $domains " and "]]
}
global_connect

dict for {type count} $counts {
  puts "spares: $count $type"
}
puts "spares: $spare_total cells in all, on a grid of $columns x $tile_rows tiles"

# A level with spare_firm legalizes every cell now and fixes the spares
# where that leaves them, so that later legalizations move other cells
# round them and the clusters stay as compact as they are here.
if {$spare_firm} {
  detailed_placement
  set firm 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr firm
    }
  }
  puts "spares: $firm spare cells legalized and held FIRM"
}

save_stage 3_1_spares
