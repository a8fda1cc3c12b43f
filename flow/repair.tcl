source [file join [file dirname [info script]] load.tcl]
open_stage 3_2_stitch

# PORT BUFFERS
# Every switching port gets a buffer, so that the outside load and drive
# see one cell and not the logic behind it.
buffer_ports -inputs -outputs

# PORT DELAY CELLS
if {[llength $port_delay_ports]} {
  set delay_master [[ord::get_db] findMaster $port_delay_cell]
  set swapped 0
  foreach port [get_ports $port_delay_ports] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      error "port [get_full_name $port] drives [llength $loads] cells, not one port buffer"
    }
    set buffer [lindex $loads 0]
    $buffer swapMaster $delay_master
    $buffer setDoNotTouch 1
    incr swapped
  }
  puts "repair: $swapped port buffers made $port_delay_cell and fixed"
}

# PLACEMENT REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

save_stage 3_3_repair
