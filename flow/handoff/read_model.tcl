source flow/handoff/timer.tcl
set top $::env(HANDOFF_TOP)
set lib $::env(HANDOFF_LIB)
silent model {
  read_liberty $lib
}

# WRAPPER
# A top of the block's ports, each wired straight to the model's pin of the
# same name.
set input [open $::env(HANDOFF_NETLIST)]
set text [read $input]
close $input
set header [string range $text 0 [string first "\n wire " $text]]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?[^\s;]+;} $header]
set ports {}
set lines {}
foreach declaration $declarations {
  regexp {([^\s;]+);} $declaration -> name
  lappend ports $name
  lappend lines [string trim $declaration]
}
set wrapper $::env(HANDOFF_OUT)/[file rootname [file tail $lib]]_wrapper.v
set output [open $wrapper w]
puts $output "module ${top}_wrapper ([join $ports {, }]);"
puts $output "  [join $lines "\n  "]"
puts $output "  $top u_block ([join [lmap name $ports {string cat ".$name" "($name)"}] {, }]);"
puts $output "endmodule"
close $output
silent "wrapper netlist" {
  read_verilog $wrapper
  link_design ${top}_wrapper
}

# PORT CONSTRAINTS
# The clocks, case analysis, loads and port delays of the delivered
# constraints, without the reference pins inside the block and without the
# driving cells, which the model was written without. The model's delay
# arcs carry no derate, while its checks hold the block's derates already,
# so the global derates are set again as a top would set them. Those on
# the SRAM cells stay out with the cells.
set input [open $::env(HANDOFF_SDC)]
set kept {}
foreach line [split [read $input] \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load|set_input_delay|set_output_delay|set_units) } $line]
      || [regexp {^set_timing_derate( -(early|late|cell_delay|net_delay))+ [\d.]+$} $line]} {
    regsub {\s-reference_pin\s+\[get_pins \{[^\}]*\}\]} $line {} line
    lappend kept $line
  }
}
close $input
set ports_sdc $::env(HANDOFF_OUT)/[file rootname [file tail $lib]]_ports.sdc
set output [open $ports_sdc w]
puts $output [join $kept \n]
close $output
silent constraints {
  read_sdc $ports_sdc
}
check_constraints $::env(HANDOFF_CONSTANT)

# REPORTS
# As in the block, the crossings need no common period (STA-1010).
silent "timing reports" {
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
} {{Warning 1010:|STA-1010}}
port_times $::env(HANDOFF_PORTS) $::env(HANDOFF_TIMES)
