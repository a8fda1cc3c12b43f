source [file join [file dirname [info script]] load.tcl]
open_stage 2_2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [um [$core dx]]

proc bus {name first count} {
  set bits {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc place_column {ports layer x top bottom} {
  set step [expr {($top - $bottom) / [llength $ports]}]
  set y [expr {$top - $step / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

proc place_row {ports layer y left pitch} {
  set x $left
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set lanes [llength [get_ports {upd_valid[*]}]]
set lane_height [expr {($core_top - $core_bottom) / $lanes}]

# WEST EDGE
# One band per lane, lane 0 northmost, valid first and then the record from
# bit 0 down.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {$core_top - $lane * $lane_height}]
  set ports [concat "upd_valid\[$lane\]" [bus upd_data [expr {68 * $lane}] 68]]
  place_column $ports $pin_layer_horizontal 0 $top [expr {$top - $lane_height}]
}

# EAST EDGE
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {$core_top - $lane * $lane_height}]
  set ports [concat "out_valid\[$lane\]" [bus out_data [expr {96 * $lane}] 96]]
  place_column $ports $pin_layer_horizontal $die_width $top [expr {$top - $lane_height}]
}

# NORTH EDGE
# Fill, ring and drain ports sit over the gap in the north macro row, where
# their registers are placed.
set fill [concat fill_valid fill_ready [bus fill_data 0 64]]
set ring [concat ring_clk ring_rst_n ring_node_id\[0\] ring_node_id\[1\] ring_in_valid [bus ring_in_data 0 48] \
  ring_out_valid [bus ring_out_data 0 48]]
set drain [concat drain_valid drain_ready [bus drain_data 0 64]]
set north [concat $fill $ring $drain]
set north_left [expr {$die_width / 2 - $pin_pitch * ([llength $north] - 1) / 2}]
place_row $north $pin_layer_vertical $die_height $north_left $pin_pitch

# SOUTH EDGE
# The clock and core reset enter at the centre. Each core scan chain has its
# ports under the strip of the core that it covers.
set south_centre [list rst_n clk scan_en scan_mode "scan_in\[16\]" "scan_out\[16\]"]
set south_left [expr {$die_width / 2 - $pin_pitch * 2}]
place_row [lrange $south_centre 0 1] $pin_layer_vertical 0 $south_left $pin_pitch
place_row [lrange $south_centre 2 end] $pin_layer_vertical 0 [expr {$south_left + 3 * $pin_pitch}] $pin_pitch
set strip_width [expr {$core_width / $core_chain_count}]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set x [expr {[um [$core xMin]] + ($chain + 0.5) * $strip_width - $pin_pitch}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $pin_layer_vertical 0 $x [expr {2 * $pin_pitch}]
}

# UNPLACED PORTS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 2_3_pins
