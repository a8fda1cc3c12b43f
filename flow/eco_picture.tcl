source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
foreach variable {ECO_PICTURE_DEF ECO_PICTURE_CELLS ECO_PICTURE_NETS ECO_PICTURE_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}

proc read_names {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $handle
  if {![llength $names]} {
    fail "$path lists no names"
  }
  return $names
}

set cells [read_names $::env(ECO_PICTURE_CELLS)]
set nets [read_names $::env(ECO_PICTURE_NETS)]

# LAYOUT
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(ECO_PICTURE_DEF)

# NAMES
# Names are looked up as the DEF spells them, escapes included.
set block [ord::get_db_block]
set missing 0
foreach name $cells {
  if {[$block findInst $name] eq "NULL"} {
    puts "FAIL instance $name is not in $::env(ECO_PICTURE_DEF)"
    incr missing
  }
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    puts "FAIL net $name is not in $::env(ECO_PICTURE_DEF)"
    incr missing
  }
}
if {$missing} {
  exit 1
}
puts "eco picture: [llength $cells] instances, [llength $nets] nets"

# Colours and highlights take effect only while the GUI runs, as in
# final_picture.tcl.
gui::show {
  # FAINT LAYOUT
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#ebebeb"
  }

  # LISTED CELLS AND NETS
  foreach name $nets {
    gui::highlight_net $name 7
  }
  foreach name $cells {
    gui::highlight_inst $name 0
  }

  save_image -width 1300 $::env(ECO_PICTURE_OUT)

  # The nets cover the cells at this size, so the cells get a picture of
  # their own when one is asked for.
  if {[info exists ::env(ECO_PICTURE_CELLS_OUT)] && $::env(ECO_PICTURE_CELLS_OUT) ne ""} {
    gui::clear_highlights -1
    foreach name $cells {
      gui::highlight_inst $name 0
    }
    save_image -width 1300 $::env(ECO_PICTURE_CELLS_OUT)
  }
} false

if {[info exists ::env(ECO_PICTURE_CELLS_OUT)] && $::env(ECO_PICTURE_CELLS_OUT) ne "" && ![file exists $::env(ECO_PICTURE_CELLS_OUT)]} {
  fail "no picture written to $::env(ECO_PICTURE_CELLS_OUT)"
}
if {![file exists $::env(ECO_PICTURE_OUT)]} {
  fail "no picture written to $::env(ECO_PICTURE_OUT)"
}
