# MACRO VIEWS BY CORNER
# The timer takes a library name once per session, so each corner reads a
# run-time copy of the typical SRAM views under a name of its own.
proc corner_macro_libs {corner} {
  global macro_libs build_dir
  file mkdir $build_dir/lib
  set files {}
  foreach file $macro_libs {
    set name [file rootname [file tail $file]]
    set copy $build_dir/lib/${name}_$corner.lib
    set input [open $file]
    set text [read $input]
    close $input
    regsub "library\\($name\\)" $text "library(${name}_$corner)" text
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    lappend files $copy
  }
  return $files
}

# CORNERS AFTER THE TREE
# Stages from the clock tree on time setup at SS and hold at FF in one
# session. The SRAM views are typical only and serve every corner.
proc open_corners {name {corners {SS FF}}} {
  global build_dir sdc_file platform_dir dont_use_cells macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [corner_libs $corner] [corner_macro_libs $corner]] {
      read_liberty -corner $corner $file
    }
  }
  read_db $build_dir/$name.odb

  # Port budgets follow the built tree through at_mean_arrival.
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

# PARASITICS BY CORNER
# One extraction, written once and read into every corner, because the
# timer hands an extraction to its first corner alone.
proc extract_corners {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $spef
  }
}
