source [file join [file dirname [info script]] load.tcl]
open_stage 3_2_stitch 0

set block [ord::get_db_block]
write_verilog -remove_cells [list $tap_master] $build_dir/3_2_stitch.v

# The equivalence check compares the functional ports. The scan outputs
# are tied low in the RTL and carry the chains here, so this copy leaves
# them out.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $tap_master] $build_dir/3_2_stitch_functional.v
