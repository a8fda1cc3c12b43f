source [file join [file dirname [info script]] load.tcl]
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

proc snap_down {value} {
  global macro_grid
  expr {floor($value / $macro_grid + 1e-6) * $macro_grid}
}

proc snap_up {value} {
  global macro_grid
  expr {ceil($value / $macro_grid - 1e-6) * $macro_grid}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# MACROS BY QUERY
set macros [find_macros]
set payload [dict get $macros payload]
set brick [dict get $macros brick]
set lanes [lsort -integer [dict keys $payload]]
puts "macros: [llength $lanes] lanes, [llength [concat {*}[dict values $brick]]] brick tables"

# ROW GEOMETRY
# Each lane owns a group of four payload macros in two facing pairs. The
# left macro of a pair is mirrored so that both pin edges face the channel
# between them, and the pairs stand back to back.
lassign [master_size $payload_master] payload_width payload_height
lassign [master_size $brick_master] brick_width brick_height
set group_width [expr {4 * $payload_width + 2 * $channel_width}]
set row_width [expr {2 * $group_width + $north_gap}]
set row_left [expr {$core_left + ($core_right - $core_left - $row_width) / 2}]
if {$row_left < $core_left} {
  error "macro rows need [format %.2f $row_width] um but the core is [format %.2f [expr {$core_right - $core_left}]] um wide"
}
set north_y [snap_down [expr {$core_top - $payload_height}]]
set south_y [snap_up $core_bottom]

# Lanes 0 and 1 take the north row, 2 and 3 the south row, even lanes west.
proc group_origin {lane} {
  global row_left group_width north_gap north_y south_y
  set x [expr {$row_left + ($lane % 2) * ($group_width + $north_gap)}]
  set y [expr {$lane < 2 ? $north_y : $south_y}]
  list $x $y
}

# PAYLOAD MACROS
# Positions build up from the west edge of the group on the track grid, so
# that the back-to-back macros abut without overlap.
proc bank_positions {group_x} {
  global payload_width channel_width
  set b0 [snap_up $group_x]
  set b1 [snap_up [expr {$b0 + $payload_width + $channel_width}]]
  set b2 [snap_up [expr {$b1 + $payload_width}]]
  set b3 [snap_up [expr {$b2 + $payload_width + $channel_width}]]
  list $b0 $b1 $b2 $b3
}

set bank_orientation {MY R0 MY R0}
foreach lane $lanes {
  lassign [group_origin $lane] group_x group_y
  set positions [bank_positions $group_x]
  dict for {bank inst} [dict get $payload $lane] {
    place_macro -macro_name [$inst getName] -location [list [lindex $positions $bank] $group_y] \
      -orientation [lindex $bank_orientation $bank]
  }
}

# BRICK TABLES
# Each brick table stands in the central band under the back-to-back pair
# of its own group, next to the R2 registers that drive it and the payload.
# A lane with two tables stands them side by side about the pair's joint,
# the west one with its pins west and the east one mirrored.
foreach lane $lanes {
  if {![dict exists $brick $lane]} continue
  lassign [group_origin $lane] group_x group_y
  set joint [lindex [bank_positions $group_x] 2]
  if {$lane < 2} {
    set y [snap_down [expr {$north_y - $brick_spacing - $brick_height}]]
  } else {
    set y [snap_up [expr {$south_y + $payload_height + $brick_spacing}]]
  }
  set tables [dict get $brick $lane]
  if {[llength $tables] == 1} {
    set x [snap_down [expr {$joint - $brick_width / 2}]]
    place_macro -macro_name [[lindex $tables 0] getName] -location [list $x $y] -orientation R0
  } else {
    set west_x [snap_down [expr {$joint - $brick_pair_gap / 2 - $brick_width}]]
    set east_x [snap_up [expr {$joint + $brick_pair_gap / 2}]]
    place_macro -macro_name [[lindex $tables 0] getName] -location [list $west_x $y] -orientation R0
    place_macro -macro_name [[lindex $tables 1] getName] -location [list $east_x $y] -orientation MY
  }
}

# PIN STRIPS
if {[llength $pin_strip_obstruction]} {
  lassign $pin_strip_obstruction layer_name strip
  set layer [[ord::get_db_tech] findLayer $layer_name]
  dict for {lane banks} $payload {
    dict for {bank inst} $banks {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] - [dbu $strip]}]
        set x2 [$box xMax]
      } else {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + [dbu $strip]}]
      }
      odb::dbObstruction_create $block $layer $x1 [$box yMin] $x2 [$box yMax]
    }
  }
  puts "macros: $layer_name kept off [format %.3f $strip] um along [dict size $payload] x 4 payload pin edges"
}

# FIX AND REPORT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "  %-50s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient]]
  }
}

save_stage 2_2_macros
