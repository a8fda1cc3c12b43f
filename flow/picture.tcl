source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(FLOW_BUILD)/3_4_detail.def

# The straps would hide the cells, so this session drops them before the
# picture. Nothing is saved.
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution 0.2 $::env(FLOW_BUILD)/reports/placed.png
