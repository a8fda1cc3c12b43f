source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set_thread_count $thread_count

# STAGES
proc read_libraries {corner} {
  global macro_libs
  foreach file [concat [corner_libs $corner] $macro_libs] {
    read_liberty $file
  }
}

proc open_stage {name {constraints 1}} {
  global build_dir sdc_file platform_dir dont_use_cells
  read_libraries SS
  read_db $build_dir/$name.odb
  if {$constraints} {
    read_sdc $sdc_file
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# UNITS
proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# MACROS
# Lane and bank of each SRAM macro, from the generate indices in its name.
# A lane's brick tables come as a list in name order.
proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc find_macros {} {
  global payload_master brick_master
  set found {payload {} brick {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
    if {$master eq $payload_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      dict set found payload $lane $bank $inst
    } elseif {$master eq $brick_master} {
      set tables {}
      if {[dict exists $found brick $lane]} {
        set tables [dict get $found brick $lane]
      }
      dict set found brick $lane [concat $tables [list $inst]]
    }
  }
  dict for {lane tables} [dict get $found brick] {
    dict set found brick $lane [lsort -command compare_names $tables]
  }
  return $found
}
