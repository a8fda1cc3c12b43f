source flow/settings.tcl

# PLACED LAYOUT
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]

# a payload macro flipped the wrong way
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $payload_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# an update pin on the east edge
set pin [lindex [[$block findBTerm {upd_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]

# a scan chain cut open
set flop [lindex [lmap inst [$block getInsts] {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}] 0]
[$flop findITerm SI] disconnect

# a spare NAND2 missing from its cluster
set nand [lindex [lmap inst [$block getInsts] {expr {[string match spare_*_nand2x1_0_0 [$inst getName]] ? $inst : [continue]}}] 0]
odb::dbInst_destroy $nand

# a free spare with one input on a logic net and its output still open
set register [lindex [lmap inst [$block getInsts] {expr {[$inst findITerm D] ne "NULL" && ![string match spare_* [$inst getName]] ? $inst : [continue]}}] 0]
set logic_net [[$register findITerm D] getNet]
set xor [lindex [lmap inst [$block getInsts] {expr {[string match spare_*_xor2x1_0_0 [$inst getName]] ? $inst : [continue]}}] 0]
set input [$xor findITerm A]
$input disconnect
$input connect $logic_net

# no decap beside the SRAMs
foreach inst [$block getInsts] {
  if {[string match decap_sram_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# a plain buffer on a port that takes a delay cell
if {[llength $port_delay_ports]} {
  set bterm [lindex [lmap bterm [$block getBTerms] {expr {[string match [lindex $port_delay_ports 0] [$bterm getName]] ? $bterm : [continue]}}] 0]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    }
  }
}

write_def $::env(FLOW_BUILD)/floorplan_bad.def
