source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# START
# The drop's routed database, with the parasitics that its sign-off
# extracted, so that the timing before the change is sign-off's.
set corners {SS FF TT}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [corner_libs $corner] [corner_macro_libs $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_START_DB)

# NEW REGISTERS
# They are made before the constraints are read, so that the register
# patterns of the constraints take them in. The rest of the patch follows
# once the timing before the change has been reported.
set patch [open $::env(ECO_PATCH)]
set records [split [string trim [read $patch]] "\n"]
close $patch
set new_registers {}
set sharers [dict create]
foreach record $records {
  set fields [split $record " "]
  if {[lindex $fields 0] ne "register"} continue
  set master [[ord::get_db] findMaster [lindex $fields 2]]
  if {$master eq "NULL"} {
    error "eco: no cell [lindex $fields 2]"
  }
  set name [string map {[ \\[ ] \\]} [lindex $fields 1]]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend new_registers $inst
  dict set sharers [$inst getName] [lrange $fields 3 end]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF_DIR)/$corner.spef
}

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set setup_before [worst_slack -max -corner SS]
set hold_before [worst_slack -min -corner FF]
# The worst paths of the layout, and those into the registers that the
# change touches, at the corner of each check.
set eco_registers {u_core_regs.*count_q* u_core_regs.freeze_q* u_ring_node.freeze_q* u_ring_node.config_hold_q* u_ring_node.ring_out_data_q*}
proc eco_reports {when} {
  global reports eco_registers
  report_checks -path_delay max -scenes SS -sort_by_slack -group_path_count 3 -digits 1 > $reports/eco_${when}_setup.txt
  report_checks -path_delay min -scenes FF -sort_by_slack -group_path_count 3 -digits 1 > $reports/eco_${when}_hold.txt
  report_checks -path_delay max -scenes SS -to [get_cells $eco_registers] -digits 1 > $reports/eco_${when}_setup_touched.txt
  report_checks -path_delay min -scenes FF -to [get_cells $eco_registers] -digits 1 > $reports/eco_${when}_hold_touched.txt
}
eco_reports before
puts [format "eco: before the change, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# Fillers come out so that new cells find room, and the router follows
# every change from here on.
remove_fillers
global_route -start_incremental

# NAMES
# The database escapes the brackets of names that are not bus bits.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Nets whose pins change are routed again.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# PATCH
# The patch holds the gates at the rectification points and the input logic
# of the new registers, with their inputs named by the register, gate or
# port of this layout that drives the same function.
set new_cells {}
set eco_nets [dict create]

proc reference_net {reference} {
  global eco_nets
  set fields [split $reference |]
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create [ord::get_db_block] $name]
      }
      return [dict get $eco_nets $name]
    }
    pin - new {
      return [pin_net [find_pin [find_inst [lindex $fields 1]] [lindex $fields 2]]]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $fields 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $fields 1]"
      }
      # An input buffer stands behind most ports: take its output.
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [pin_net [find_pin [[lindex $loads 0] getInst] Y]]
      }
      return $net
    }
    default {
      error "eco: cannot read the reference $reference"
    }
  }
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

foreach record $records {
  set fields [split $record " "]
  if {[lindex $fields 0] ne "cell"} continue
  set inst [odb::dbInst_create $block [find_master [lindex $fields 2]] [lindex $fields 1]]
  lappend new_cells $inst
  foreach connection [lrange $fields 3 end] {
    lassign [split $connection =] pin reference
    set net [reference_net $reference]
    [find_pin $inst $pin] connect $net
    touch $net
  }
}

# The loads of each rectification point, and the inputs of the new
# registers, move to the patch's nets.
set changed_inputs 0
foreach record $records {
  set fields [split $record " "]
  if {[lindex $fields 0] ne "input"} continue
  set iterm [find_pin [find_inst [lindex $fields 1]] [lindex $fields 2]]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  set net [reference_net [lindex $fields 3]]
  $iterm connect $net
  touch $net
  incr changed_inputs
}
puts "eco: [llength $new_registers] registers and [llength $new_cells] gates added, $changed_inputs pins moved to the patch"

# DEAD LOGIC
# Gates left without a load are removed, and so in turn are those that fed
# only them. Registers, macros, clock gates, taps and fill stay.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set candidates [dict keys $touched]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![dead $inst]} continue
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && [$input isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
          lappend next [$input_net getName]
          touch $input_net
        }
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        dict unset touched [$output getName]
        odb::dbNet_destroy $output
      }
      break
    }
  }
  set candidates [lsort -unique $next]
}
puts "eco: [llength $removed] gates without loads removed"

# FIRST PLACES
# Each new cell starts at the mean of the pins it connects, with the
# layout's cells fixed and the new ones moved in turn until they settle.
set new_insts [concat $new_registers $new_cells]
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $new_insts {
  $inst setLocation $centre_x $centre_y
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [$net getName]]} continue
      set others [$net getITerms]
      if {[llength $others] > 40} continue
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [inst_centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# A new register takes the clock leaf, the scan enable and the chain place
# of the nearest layout register on its clock: it joins the chain just
# after that register. One whose successor is the chain's end is passed
# over, so that every chain keeps its ends.
proc scan_successor {inst} {
  set frontier [list [[find_pin $inst QN] getNet]]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI"} {
        return $load
      }
      if {[regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} {
        lappend frontier [[find_pin $load_inst Y] getNet]
      }
    }
  }
  return {}
}

set scan_joins {}
foreach inst $new_registers {
  lassign [inst_centre $inst] x y
  set best {}
  set best_distance {}
  foreach name [dict get $sharers [$inst getName]] {
    set sharer [find_inst $name]
    if {[$sharer findITerm SI] eq "NULL"} continue
    lassign [inst_centre $sharer] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance ne {} && $distance >= $best_distance} continue
    set successor [scan_successor $sharer]
    if {$successor eq {}} continue
    set best $sharer
    set best_distance $distance
  }
  if {$best eq {}} {
    error "eco: no chain place for [$inst getName]"
  }
  set successor [scan_successor $best]
  foreach pin {CLK SE} {
    set net [[find_pin $best $pin] getNet]
    [find_pin $inst $pin] connect $net
    touch $net
  }
  set link [$successor getNet]
  $successor disconnect
  [find_pin $inst SI] connect $link
  set output [pin_net [find_pin $inst QN]]
  $successor connect $output
  touch $link
  touch $output
  lappend scan_joins [list [$inst getName] [$best getName] [[$successor getInst] getName]]
  puts "eco: [$inst getName] joins the chain after [$best getName], [format %.1f [um $best_distance]] um away"
}

# SUPPLIES
global_connect

# LEGAL PLACES
# The layout's cells are locked while the new ones are legalized, so that
# only new cells move.
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# REPAIR ON THE TOUCHED PATHS
# Every cell of the layout is held as it is, so repair sizes and buffers the
# new cells alone. Untouched nets keep sign-off's parasitics, and the timer
# estimates the touched ones. The margins stay below the slack of every
# untouched path at sign-off, so that only paths through the change are
# repaired.
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_options
if {[worst_slack -min -corner FF] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

# A resized cell of the layout would leave the frozen placement, so the
# stage stops on one.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $status $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $masters $name] [[$inst getMaster] getName]]
  }
}
if {[llength $resized] > 0} {
  error "eco: repair resized [llength $resized] cells of the layout, first [lindex $resized 0]"
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch 0
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]] && [dict get $status [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set_routing_layers -signal $routing_layers
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 \
  -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# RECORDS
# The lists name what the change added, removed and joined, for the
# frozen-layout check and the run record.
set handle [open $build_dir/eco_removed.txt w]
foreach item [lsort -index 0 $removed] {
  puts $handle [join $item " "]
}
close $handle
set handle [open $build_dir/eco_added.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} continue
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
set handle [open $build_dir/eco_resized.txt w]
foreach item [lsort -index 0 $resized] {
  puts $handle [join $item " "]
}
close $handle
set handle [open $build_dir/eco_scan_joins.txt w]
foreach join $scan_joins {
  puts $handle [join $join " "]
}
close $handle
set handle [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

# SCAN RECORD
# The drop's record with one more flop on each chain that took one. A chain
# is found by walking back from the new flop to its scan input port.
proc chain_index {inst} {
  set iterm [find_pin $inst SI]
  for {set step 0} {$step < 100000} {incr step} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      error "eco: the scan path of [$inst getName] has no driver on [$net getName]"
    }
    if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      set iterm [find_pin $driver A]
    } else {
      set iterm [find_pin $driver SI]
    }
  }
  error "eco: the scan path of [$inst getName] does not end"
}

set handle [open $::env(ECO_START_SCAN)]
set chains [split [string trim [read $handle]] "\n"]
close $handle
foreach join $scan_joins {
  set index [chain_index [find_inst [lindex $join 0]]]
  set line [lindex $chains $index]
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(.*)$} $line -> number domain length ends] || $number != $index} {
    error "eco: the scan record has no chain $index in its place"
  }
  lset chains $index [format "%2d %-8s %5d %s" $number $domain [expr {$length + 1}] $ends]
  puts "eco: chain $index takes [lindex $join 0], [expr {$length + 1}] flops"
}
set handle [open $build_dir/scan_chains.txt w]
puts $handle [join $chains "\n"]
close $handle

save_stage 6_final
write_verilog -remove_cells [concat $tap_master $fill_cells $decap_masters] $build_dir/6_final.v
check_wiring
extract_corners $build_dir/6_final.spef

set setup_after [worst_slack -max -corner SS]
set hold_after [worst_slack -min -corner FF]
eco_reports after
puts [format "eco: after the change, setup %.1f ps at SS, hold %.1f ps at FF" $setup_after $hold_after]
