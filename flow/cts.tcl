source [file join [file dirname [info script]] load.tcl]
open_stage 3_4_detail

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# EARLY MACRO CLOCKS
# The SRAM clock pins get a latency of minus the macro lead, and the tree
# builder turns that latency into skew on the register tree and removes it.
# The macros are then clocked ahead of the registers around them without a
# tree of their own, which would spread them far from the registers.
set root_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set on_tree [expr {$net eq $root_net}]
    # A gated SRAM clock pin hangs on its gate, whose clock pin is a sink.
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
          && [[$gate findITerm CLK] getNet] eq $root_net} {
        set on_tree 1
      }
    }
    if {$on_tree} {
      lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins, [expr {-$macro_lead}] ps of latency each"
set_clock_latency [expr {-$macro_lead}] [get_pins $macro_clock_pins]

# EARLY PORT REGISTERS
if {$port_register_lead > 0} {
  set port_clock_pins [get_pins -of_objects [get_cells $port_registers] -filter "is_clock==1"]
  puts "cts: [llength $port_clock_pins] port register clock pins, [expr {-$port_register_lead}] ps of latency each"
  set_clock_latency [expr {-$port_register_lead}] $port_clock_pins
}

# TREES
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
set_propagated_clock [all_clocks]

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

save_stage 4_1_cts
