source [file join [file dirname [info script]] load.tcl]

# NETLIST
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_libraries SS
read_verilog $::env(FLOW_NETLIST)
link_design vfu
read_sdc $sdc_file

# BASE FLOORPLAN
# The drop takes the base's outline, rows, tracks, pins, macros, taps and
# supply grid from the base's floorplan DEF. Only those sections are
# kept, because the reader would also rewire nets whose names match.
set base_def $::env(BASE_FLOORPLAN_DEF)
set kept_def $build_dir/base_floorplan.def
set macro_pattern "^\\s*- (\\S+) ([join $macro_masters |]|$tap_master) "
set input [open $base_def]
set output [open $kept_def w]
set section {}
set components {}
set taps {}
while {[gets $input line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS) } $line -> section]} continue
  if {[regexp {^END (COMPONENTS|NETS)} $line]} {
    if {$section eq "COMPONENTS"} {
      puts $output "COMPONENTS [llength $components] ;"
      puts $output [join $components \n]
      puts $output "END COMPONENTS"
    }
    set section {}
    continue
  }
  if {$section eq "NETS"} continue
  if {$section eq "COMPONENTS"} {
    if {[regexp $macro_pattern $line -> name master]} {
      lappend components $line
      if {$master eq $tap_master} {
        lappend taps $name
      }
    }
    continue
  }
  puts $output $line
}
close $input
close $output

# Taps and supply nets are not in the netlist, so they are made here for
# the reader to place and wire.
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
foreach name $taps {
  odb::dbInst_create $block $tap $name
}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
}
read_def -floorplan_initialize $kept_def

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
# Every macro and tap is placed where the base has it, and the grid is
# in one piece on each supply.
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isBlock] || [$master getName] eq $tap_master) && ![$inst isFixed]} {
    puts "not placed from the base: [$inst getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced macros or taps were not placed from the base floorplan"
}
puts "base floorplan: [llength $taps] taps, [llength [$block getRows]] rows"
foreach net {VDD VSS} {
  set wires [llength [[$block findNet $net] getSWires]]
  if {$wires == 0} {
    error "$net has no grid after reading the base floorplan"
  }
  check_power_grid -net $net
}

save_stage 2_5_power
