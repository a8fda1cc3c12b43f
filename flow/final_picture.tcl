source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(FLOW_BUILD)/6_final.def

# The straps would hide the routing, so this session drops them before the
# picture. Nothing is saved.
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution 0.3 $::env(FLOW_BUILD)/reports/final.png
