source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {SPARE_PICTURE_DEF SPARE_PICTURE_MAP SPARE_PICTURE_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}

# SPARE MAP
if {![file readable $::env(SPARE_PICTURE_MAP)]} {
  fail "cannot read $::env(SPARE_PICTURE_MAP)"
}
set handle [open $::env(SPARE_PICTURE_MAP)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set states {free {} used {}}
foreach line $lines {
  if {[string match #* $line] || [string match name,* $line]} continue
  set fields [split $line ,]
  set state [lindex $fields 6]
  if {$state ni {free used}} {
    fail "unreadable map line: $line"
  }
  dict lappend states $state [lindex $fields 0]
}
if {![llength [dict get $states free]] && ![llength [dict get $states used]]} {
  fail "$::env(SPARE_PICTURE_MAP) lists no spares"
}

# LAYOUT
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(SPARE_PICTURE_DEF)
set block [ord::get_db_block]

set missing 0
dict for {state names} $states {
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL spare $name of the map is not in $::env(SPARE_PICTURE_DEF)"
      incr missing
    }
  }
}
if {$missing} {
  exit 1
}
set decaps [lmap inst [$block getInsts] {expr {[string match decap_* [$inst getName]] ? [$inst getName] : [continue]}}]
puts "spare picture: [llength [dict get $states free]] free spares in green, [llength [dict get $states used]] used in red,\
  [llength $decaps] decap cells in cyan"

# Colours and highlights take effect only while the GUI runs, as in
# final_picture.tcl.
gui::show {
  # FAINT LAYOUT
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#f2f2f2"
  }

  # SPARES AND DECAP
  foreach name $decaps {
    gui::highlight_inst $name 2
  }
  foreach name [dict get $states free] {
    gui::highlight_inst $name 0
  }
  foreach name [dict get $states used] {
    gui::highlight_inst $name 4
  }

  save_image -width 1600 $::env(SPARE_PICTURE_OUT)
} false

if {![file exists $::env(SPARE_PICTURE_OUT)]} {
  fail "no picture written to $::env(SPARE_PICTURE_OUT)"
}
