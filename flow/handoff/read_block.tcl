source flow/handoff/timer.tcl
set corner $::env(HANDOFF_CORNER)

# DESIGN
foreach file [timer_libs $corner] {
  read_liberty $file
}
# The SRAM views have no supply pins, so the netlist with supply pins
# connects pins that they lack. Those warnings pass on the macros alone.
set netlist $::env(HANDOFF_NETLIST)
set text [silent netlist {
  read_verilog $netlist
  link_design $::env(HANDOFF_TOP)
} {{Warning 201: .* port (VDD|VSS) not found}}]
set faults {}
foreach {- name} [regexp -all -inline {Warning 201: .* instance (\S+)\s+port (?:VDD|VSS) not found} $text] {
  set cell [sta::find_instance [string range $name 1 end]]
  if {$cell eq "NULL" || [get_property $cell ref_name] ni $macro_masters} {
    lappend faults $name
  }
}
if {[llength $faults]} {
  error "netlist: supply pins missing on [llength $faults] cells, first [lindex $faults 0]"
}
set spef $::env(HANDOFF_SPEF)
silent "parasitics read" {
  read_spef $spef
}
check_annotation

# CONSTRAINTS
set sdc $::env(HANDOFF_SDC)
silent constraints {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
check_constraints $::env(HANDOFF_CONSTANT)

# REPORTS
# The crossings between clk and ring_clk are bounded by set_max_delay
# -ignore_clock_latency, so they need no common period (STA-1010).
silent "timing reports" {
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} {{Warning 1010:|STA-1010}}
if {[info exists ::env(HANDOFF_TIMES)]} {
  port_times $::env(HANDOFF_PORTS) $::env(HANDOFF_TIMES)
}
