source [file join [file dirname [info script]] load.tcl]
open_stage 2_3_pins

# TAPS AND ROW CUTS
# The halo cuts the rows around every macro, which is the placement
# keep-out. The same cell serves as tap and end cap.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Short rows beside macros can be left without a tap, so every row piece
# must hold one.
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    puts "row without a tap: [$row getName] at [um [$box xMin]] [um [$box yMin]]"
  }
}
if {$bare} {
  error "$bare rows without a tap"
}

save_stage 2_4_taps
