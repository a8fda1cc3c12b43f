source [file join [file dirname [info script]] load.tcl]
# The constraints are read after the swap, which replaces the instances
# that they name.
open_stage 2_5_power 0

# SCAN SWAP
# Each DFFHQNx flop becomes the SDFHx of the same drive and flavour. The
# scan flop has the same D to QN function, so logic is unchanged, and its
# test enable joins scan_en here while the scan inputs are stitched after
# placement. The reset synchronizers keep their own flops.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $reset_sync_pattern {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded || ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    lappend kept "$name ([$master getName])"
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
  puts "  kept $name"
}

# SRAM CLOCK GATES
# A gate that drives an SRAM clock pin alone (revision 4) takes the strong
# master, since the 25 fF pin is more than the small gate can drive within
# the clock slew limit.
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    $inst swapMaster [[ord::get_db] findMaster $macro_gate_master]
    incr macro_gates
  }
}
puts "scan swap: $macro_gates SRAM clock gates take $macro_gate_master"

# SUPPLIES OF THE NEW CELLS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

read_sdc $sdc_file
save_stage 2_6_scan
