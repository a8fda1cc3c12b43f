source flow/settings.tcl
set top $::env(HANDOFF_TOP)
set layers $::env(HANDOFF_LAYERS)

# LAYOUT
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ABSTRACT
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "the abstract has no macro $top"
}

set failures 0
proc verdict {name faults {figure ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [llength $faults] [lrange $faults 0 4]"
  } else {
    puts "PASS $name $figure"
  }
}

proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# SIZE
set die [$block getDieArea]
set faults {}
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType]"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size [$master getWidth] x [$master getHeight] for a die of [$die dx] x [$die dy]"
}
verdict size $faults "[$master getWidth] x [$master getHeight]"

# PINS
# Every port of the layout, with its direction, use and shapes.
set faults {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend faults "$name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend faults "$name is [$mterm getIoType] [$mterm getSigType]"
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set abstract [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  if {[lsort $drawn] ne $abstract} {
    lappend faults "$name shapes differ"
  }
  lappend pin_boxes {*}$abstract
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend faults "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}
verdict pins $faults "[llength [$block getBTerms]] ports"

# SUPPLY PINS
set top_layer [lindex $layers end]
set faults {}
set supplies 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  incr supplies
  set found [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  if {![llength $found]} {
    lappend faults "[$mterm getName] has no shape"
  }
  foreach shape $found {
    if {[lindex $shape 0] ne $top_layer} {
      lappend faults "[$mterm getName] on [lindex $shape 0]"
    }
  }
}
if {$supplies < 2} {
  lappend faults "$supplies supply pins"
}
verdict "supply pins" $faults "$supplies on $top_layer"

# OBSTRUCTIONS
# Every layer up to the top one is blocked, none above it, and no blockage
# comes within a layer's spacing of a pin on it. Blockage and the pins grown
# by a pitch must cover the die, so that no track runs through the block.
set faults {}
set obstructions [shapes [$master getObstructions]]
foreach name $layers {
  set layer [$tech findLayer $name]
  set spacing [$layer getSpacing]
  set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
  set area 0.0
  foreach shape $obstructions {
    if {[lindex $shape 0] ne $name} continue
    lassign $shape - x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    foreach pin $pin_boxes {
      if {[lindex $pin 0] ne $name} continue
      lassign $pin - a0 b0 a1 b1
      if {$x0 < $a1 + $spacing && $a0 - $spacing < $x1 && $y0 < $b1 + $spacing && $b0 - $spacing < $y1} {
        lappend faults "$name blockage $x0 $y0 $x1 $y1 at a pin"
      }
    }
  }
  set open 0.0
  foreach pin $pin_boxes {
    if {[lindex $pin 0] ne $name} continue
    lassign $pin - a0 b0 a1 b1
    set width [expr {min($a1 + $pitch, [$die xMax]) - max($a0 - $pitch, [$die xMin])}]
    set height [expr {min($b1 + $pitch, [$die yMax]) - max($b0 - $pitch, [$die yMin])}]
    set open [expr {$open + double($width) * $height}]
  }
  if {$area + $open < double([$die dx]) * [$die dy]} {
    lappend faults "$name blocks [format %.1f [expr {100 * $area / ([$die dx] * double([$die dy]))}]]% of the die"
  }
}
foreach shape $obstructions {
  if {[lindex $shape 0] ni $layers} {
    lappend faults "blockage on [lindex $shape 0]"
    break
  }
}
verdict obstructions $faults "[llength $obstructions] rectangles on $layers"

if {$failures} {
  error "the abstract fails $failures checks"
}
