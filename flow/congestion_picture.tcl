source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(CONGESTION_DEF)

# The straps would hide the map, so this session drops them. Nothing is
# saved.
foreach net {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# RUDY MAP
# The estimate spreads each net's wire over its bounding box, so it needs
# only the placement.
save_image -resolution 0.2 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(CONGESTION_PICTURE)
