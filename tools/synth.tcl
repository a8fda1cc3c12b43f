# ARGUMENTS
# gatesyn tools/synth.tcl OUT_DIR LANES SDC_FILES SOURCES..
lassign $argv out_dir lanes sdc_files
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
# The slow corner of all three flavours. RVT goes first because the first
# file sets the units and the SDC names its buffer.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
# The derivative's payload banks hold 128 words.
set payload_lib fakeregfile_64x64
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) eq "vfu_x2"} {
  set payload_lib fakeregfile_128x64
}
lappend libraries $lib_dir/fakeram_32x46.lib $lib_dir/$payload_lib.lib
read_liberty $libraries

# CELL CHOICE
# FAx1 comes in one weak drive that repair cannot size, and its ripple
# chains missed the clock after placement. DFFHQx4 has no scan twin. Scan
# flops come in by the layout's swap, and the only clock gates are those
# that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers stay one for one with the RTL and in its polarity, so that the
# equivalence and crossing checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top vfu -parameter LANES=$lanes $sources

# CONSTRAINTS
# An SDC may source the sign-off helper, whose folder the reader must be
# allowed to read. It is taken from the source line of the SDC or of the
# SDC files beside it that it sources.
foreach file $sdc_files {
  set helper_dir [file dirname $file]
  foreach candidate [glob -directory [file dirname $file] *.sdc] {
    set handle [open $candidate]
    set text [read $handle]
    close $handle
    regexp {(?n)^source\s+(/\S+)/[^/\s]+\.tcl} $text -> helper_dir
  }
  read_sdc -read_dir $helper_dir $file
}

# VT MIX
# SLVT cells are held under 35% of the count. A higher price on the
# leakiest twin moves the share onto LVT and RVT.
set_layout_estimate -figures {leak_price 0.4}

# BUILD
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
