source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 5_1_grt

# DECOUPLING CAPACITANCE
# Decap cells go into the free sites beside the three kinds of load of the
# Tulameen-VFU plan, section Decoupling capacitance, after global routing
# and before detailed routing, so that the router sees them and no wire
# has to give way to them later. Each load takes decap from the free sites
# within its radius, largest cell first, until its share is met or the
# sites run out. What each kind got is reported against its share.
set block [ord::get_db_block]
set site_width [dbu $site_width]
set row_height [dbu $row_height]

# FREE SITES
# Occupied spans by row, from every placed cell, then the free runs of
# each row segment.
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set flavour R
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax] $flavour]
  }
}
set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set spans {}
  if {[dict exists $occupied $y]} {
    set spans [lsort -integer -index 0 [dict get $occupied $y]]
  }
  # A run keeps the flavour of the cell on each side, so that decap
  # continues its neighbour's threshold implant.
  set left R
  foreach span $spans {
    lassign $span from to flavour
    if {$to <= $x || $from >= [$box xMax]} continue
    if {$from > $x} {
      lappend free [list $y $x [expr {min($from, [$box xMax])}] [$row getOrient] $left $flavour]
    }
    set x [expr {max($x, $to)}]
    set left $flavour
  }
  if {$x < [$box xMax]} {
    lappend free [list $y $x [$box xMax] [$row getOrient] $left R]
  }
}
puts "decap: [llength $free] free runs before insertion"

# LOADS
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set loads {clock {} sram {} loop {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    # The clock pins and the middle of each data pin group of an SRAM.
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[regexp {clk$} $pin] || [regexp {^(wdata_in|wd_in|rdata_out|rd_out)\[(\d+)\]$} $pin -> bus bit] && $bit % $decap_sram_pin_step == 0} {
        dict lappend loads sram [centre [$iterm getBBox]]
      }
    }
  } elseif {[string match clkbuf_* $name] || [string match ICG* $master]} {
    # The tree builder's buffers and the clock gates.
    dict lappend loads clock [centre [$inst getBBox]]
  } else {
    foreach pattern $fusion_registers {
      if {[string match $pattern $name]} {
        dict lappend loads loop [centre [$inst getBBox]]
        break
      }
    }
  }
}

# INSERTION
# Runs are taken nearest first, each filled from its end nearest the load.
# Largest first, in each flavour.
set masters {}
foreach {name capacitance} $decap_cells {
  foreach flavour {R L SL} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "decap: no master ${name}_ASAP7_75t_$flavour"
    }
    dict lappend masters $flavour [list $master [dict get $capacitance $flavour]]
  }
}
set inserted 0
set totals {}
foreach kind $decap_order {
  set share [dict get $decap_share $kind]
  set radius [dbu [dict get $decap_radius $kind]]
  set placed_ff 0.0
  set short 0
  foreach load [dict get $loads $kind] {
    lassign $load lx ly
    set near {}
    set index 0
    foreach run $free {
      lassign $run y from to
      set dy [expr {abs($y + $row_height / 2 - $ly)}]
      set dx [expr {$lx < $from ? $from - $lx : ($lx > $to ? $lx - $to : 0)}]
      if {$dx + $dy <= $radius && $to > $from} {
        lappend near [list [expr {$dx + $dy}] $index]
      }
      incr index
    }
    set got 0.0
    foreach pair [lsort -integer -index 0 $near] {
      if {$got >= $share} break
      set index [lindex $pair 1]
      lassign [lindex $free $index] y from to orient left right
      # Fill from the end of the run nearest the load.
      set from_left [expr {abs($from - $lx) <= abs($to - $lx)}]
      foreach entry [dict get $masters [expr {$from_left ? $left : $right}]] {
        lassign $entry master capacitance
        set width [$master getWidth]
        while {$got < $share && $to - $from >= $width} {
          # The cell must still lie within the radius of its load.
          set x [expr {$from_left ? $from : $to - $width}]
          set cell_dx [expr {$lx < $x ? $x - $lx : ($lx > $x + $width ? $lx - $x - $width : 0)}]
          if {$cell_dx + abs($y + $row_height / 2 - $ly) > $radius} break
          if {$from_left} {
            set from [expr {$from + $width}]
          } else {
            set to [expr {$to - $width}]
          }
          set inst [odb::dbInst_create $block $master decap_${kind}_$inserted]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          incr inserted
          set got [expr {$got + $capacitance}]
        }
      }
      lset free $index [list $y $from $to $orient $left $right]
    }
    if {$got < $share} {
      incr short
    }
    set placed_ff [expr {$placed_ff + $got}]
  }
  dict set totals $kind $placed_ff
  puts [format "decap: %s, %d loads, %.1f pF placed (share %.0f fF each), %d loads short of their share" \
    $kind [llength [dict get $loads $kind]] [expr {$placed_ff / 1000}] $share $short]
}
global_connect
check_placement
puts [format "decap: %d cells, %.1f pF in all" $inserted [expr {([dict get $totals clock] + [dict get $totals sram] + [dict get $totals loop]) / 1000}]]

save_stage 5_1_decap
