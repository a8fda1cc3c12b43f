source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]

# METAL-ONLY CHANGE FROM SPARES
# Revision 3 on the drop's routed database, read with the parasitics of the
# drop's sign-off, made only by rewiring spare cells (the Tulameen-VFU plan,
# section Revision 3 from spares). No cell is added, removed, sized or
# moved, fill stays, and only the nets whose pins change get new wiring,
# on the layers that the plan gives the change.
set corners {SS FF TT}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [corner_libs $corner] [corner_macro_libs $corner]] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_START_DB)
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
set eco_registers {u_core_regs.*count_q* u_ring_node.config_hold_q* u_ring_node.ring_out_data_q* spare_*_sdf_*}
proc eco_reports {when} {
  global reports eco_registers
  report_checks -path_delay max -scenes SS -sort_by_slack -group_path_count 3 -digits 1 > $reports/eco_${when}_setup.txt
  report_checks -path_delay min -scenes FF -sort_by_slack -group_path_count 3 -digits 1 > $reports/eco_${when}_hold.txt
  report_checks -path_delay max -scenes SS -to [get_cells $eco_registers] -digits 1 > $reports/eco_${when}_setup_touched.txt
  report_checks -path_delay min -scenes FF -to [get_cells $eco_registers] -digits 1 > $reports/eco_${when}_hold_touched.txt
}
eco_reports before
puts [format "eco: before the change, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# The layout as it stands, to hold the change to it.
set start [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# NAMES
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

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# PATCH
set handle [open $::env(ECO_SPARE_PATCH)]
set records [split [string trim [read $handle]] "\n"]
close $handle
set eco_nets [dict create]
set registers [dict create]

# A reference of the mapped patch as a net of this layout. A tie is the
# one of the spare's own cluster.
proc reference_net {reference spare} {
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
    pin {
      return [pin_net [find_pin [find_inst [lindex $fields 1]] [lindex $fields 2]]]
    }
    tie {
      if {![regexp {^(spare_\d+_\d+)_} $spare -> cluster]} {
        error "eco: $spare is not a spare cell"
      }
      set net [[ord::get_db_block] findNet ${cluster}_[expr {[lindex $fields 1] eq "low" ? "lo" : "hi"}]]
      if {$net eq "NULL"} {
        error "eco: the cluster of $spare has no tie net for $reference"
      }
      return $net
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

# Moves a pin to a net. The spares, their ties and tie nets are dont_touch
# against repair; the change lifts that for what it rewires, and sets it
# again after.
set first_net [dict create]
proc rewire {iterm net} {
  global first_net
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set key [list [$inst getName] [[$iterm getMTerm] getName]]
  if {![dict exists $first_net $key]} {
    dict set first_net $key [expr {$old eq "NULL" ? "" : [$old getName]}]
  }
  if {$old ne "NULL"} {
    if {[$iterm isOutputSignal]} {
      error "eco: [$inst getName] already drives [$old getName]"
    }
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
  $inst setDoNotTouch $held_inst
}

set used {}
set moved_inputs 0
foreach record $records {
  set fields [split $record " "]
  switch [lindex $fields 0] {
    register {
      # The spare flop already sits on its clock leaf and in its chain.
      lassign [lrange $fields 1 2] name spare
      set inst [find_inst $spare]
      if {[$inst findITerm SI] eq "NULL"} {
        error "eco: $spare is not a scan flop"
      }
      dict set registers $name $spare
      lappend used $spare
      # It keeps its own name: constraints/eco_spares.sdc and the sign-off
      # configuration repeat for it what they say of the register.
    }
    spare {
      set inst [find_inst [lindex $fields 1]]
      if {[[$inst getMaster] getName] ne [lindex $fields 2]} {
        error "eco: [lindex $fields 1] is [[$inst getMaster] getName], not [lindex $fields 2]"
      }
      foreach connection [lrange $fields 3 end] {
        lassign [split $connection =] pin reference
        rewire [find_pin $inst $pin] [reference_net $reference [$inst getName]]
      }
      lappend used [$inst getName]
    }
    input {
      set inst [find_inst [lindex $fields 1]]
      rewire [find_pin $inst [lindex $fields 2]] [reference_net [lindex $fields 3] [$inst getName]]
      incr moved_inputs
    }
    default {
      error "eco: cannot read the patch line [string range $record 0 60]"
    }
  }
}
puts "eco: [llength $used] spares used ([dict size $registers] flops), $moved_inputs pins moved to the patch"

# No cell may differ from the start.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $start $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[dict size $start] != [llength [$block getInsts]] || [llength $changed]} {
  error "eco: the change altered [llength $changed] cells, first [lindex $changed 0]"
}

# PIN SHAPES
# Each pin of a touched net as it stands after the change (kept or joined)
# and each pin that left it, with its shapes, for the cut and the branch
# anchors of flow/eco_hold.py.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [$box getBox]
      $transform apply $rect
      lappend shapes [format "%s:%d,%d,%d,%d" [[$box getTechLayer] getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

set handle [open $build_dir/eco_pins.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    set state kept
    if {[dict exists $first_net $key] && [dict get $first_net $key] ne $name} {
      set state joined
    }
    puts $handle [join [concat [list $name] $key [list $state] [pin_shapes $iterm]] " "]
  }
}
dict for {key name} $first_net {
  if {$name eq ""} continue
  set iterm [find_pin [find_inst [lindex $key 0]] [lindex $key 1]]
  if {[[$iterm getNet] getName] ne $name} {
    puts $handle [join [concat [list $name] $key [list left] [pin_shapes $iterm]] " "]
  }
}
close $handle

# The touched nets are written without wires. flow/eco_hold.py takes their
# old wiring from the start DEF, cuts it at the pins that left them, and
# flow/eco_route.tcl routes what is new with every other wire held.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# RECORDS
foreach {file items} [list eco_added.txt {} eco_removed.txt {} eco_resized.txt {}] {
  set handle [open $build_dir/$file w]
  close $handle
}
set handle [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
set handle [open $build_dir/eco_spares_used.txt w]
foreach name [lsort $used] {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [um $x] [um $y]]
}
close $handle
# The chains are the drop's: the spare flops were stitched from the start.
file copy -force $::env(ECO_START_SCAN) $build_dir/scan_chains.txt

write_def $::env(ECO_PATCHED_DEF)
