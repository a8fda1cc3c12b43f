source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(FLOW_BUILD)/6_final.def

# Colours, the background and highlights take effect only while the GUI
# runs, so the picture is drawn in a GUI session that closes after the
# script (offscreen under make).
gui::show {
  # VIEW
  # Cells as outlines, macros filled, signal and clock wires of M6 and M7.
  # The straps on M6 and M7 are hidden with the power nets.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Background" color white
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M6" color "#a8c4e8"
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Layers/M7" color "#e0604c"

  # MACROS
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 1
    }
  }

  save_image -width 1300 $::env(FLOW_BUILD)/reports/final.png
} false
