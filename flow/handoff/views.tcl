source flow/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_OUT)

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)
set top [[ord::get_db_block] getName]

# ABSTRACT
# The writer blocks each layer in use over the whole die, its own pins
# included. The obstructions are cut back around the pins afterwards.
write_abstract_lef -bloat_occupied_layers $out/$top.raw.lef

# NETLISTS
# Taps, fill and decap carry no logic and have no timing or simulation view.
set physical [concat $tap_master $fill_cells $decap_masters]
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$top.pg.v
