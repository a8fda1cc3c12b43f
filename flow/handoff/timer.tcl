source flow/settings.tcl

# LIBRARIES
# The kit's clock gates time GCLK only under a condition on ENA and SE, and
# the open timer passes no clock edge through a gate whose SE is held by case
# analysis. In shift mode that leaves every register behind a gate untimed,
# so run-time copies of the sequential libraries without the condition
# stand in for the kit's.
proc timer_libs {corner} {
  global macro_libs
  set files {}
  foreach file [corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $::env(HANDOFF_LIB_DIR)/[file tail $file]
    }
    lappend files $file
  }
  concat $files $macro_libs
}

# CHECKED STEPS
# Runs a step and stops at an error or at any warning that it prints, but
# for those that match a pattern of allowed. Returns what it printed.
proc silent {what script {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$what: $result"
  }
  set found {}
  foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text] {
    if {![llength [lmap pattern $allowed {expr {[regexp $pattern $line] ? 1 : [continue]}}]]} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    error "$what: [llength $found] warnings, first: [lindex $found 0]"
  }
  puts "PASS $what"
  return $text
}

# Every endpoint must be constrained and every port must have a delay, but
# for the outputs that the sign-off configuration lists as constant, which
# no path reaches, and the supply ports of a netlist with supply pins.
proc listed {flag} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [sta::redirect_string_end]
  lmap line [split $text \n] {
    if {![string match " *" $line] || [string trim $line] eq ""} continue
    string trim $line
  }
}

# The timer keeps supply pins out of the nets, so a supply port is an inout
# whose net has no pins.
proc is_supply {name} {
  set port [get_ports $name]
  expr {[get_property $port direction] eq "bidirect"
    && ![llength [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $name]]]]}
}

proc check_constraints {constant} {
  silent "constraint check" {
    check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  }
  set faults [lmap name [listed -unconstrained_endpoints] {
    expr {$name in $constant || [is_supply $name] ? [continue] : "$name unconstrained"}
  }]
  foreach flag {-no_input_delay -no_output_delay} {
    lappend faults {*}[lmap name [listed $flag] {
      expr {[is_supply $name] ? [continue] : "$name without a delay"}
    }]
  }
  if {[llength $faults]} {
    error "constraint check: [llength $faults] faults, first [lindex $faults 0]"
  }
  puts "PASS endpoints"
}

# Every driver must have parasitics, but for nets that reach no load.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [lindex [get_ports -quiet $name] 0]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "parasitics: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
  }
  puts "PASS parasitics"
}

# PORT TIMES
# Each figure leaves out the port's delay and the reference that it counts
# from, so a block and its model compare whatever the budgets are. An input
# gives setup and hold against the clock at its port, and an output its
# clock-to-output time. Clocks rise at 0.
proc port_times {ports file} {
  set output [open $file w]
  foreach name $ports {
    set port [get_ports $name]
    if {[sta::port_direction $port] eq "input"} {
      set checks {setup max hold min}
      set from -from
    } else {
      set checks {late max early min}
      set from -to
    }
    foreach {check side} $checks {
      set end [lindex [find_timing_paths $from $port -path_delay $side -group_path_count 1] 0]
      if {$end eq "" || [$end is_unconstrained]} {
        puts $output [join [list $name $check - -] \t]
        continue
      }
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {$from eq "-to"} {
        set value $arrival
      } else {
        set delay [expr {$arrival - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
        set margin [sta::time_sta_ui [$end margin]]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set value [expr {$check eq "setup" ? $delay + $margin - $clock : $margin + $clock - $delay}]
      }
      puts $output [join [list $name $check [format %.1f $value] [get_full_name [$end pin]]] \t]
    }
  }
  close $output
}
