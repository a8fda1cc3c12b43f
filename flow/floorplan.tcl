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

# AREA OF THE NETLIST
# Flops are counted at the size of their scan twins, which replace them
# after this stage.
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "netlist: %d cells, %.1f um2 with scan flops, %.1f um2 of macros" $cells $cell_area $macro_area]

# VT MIX
set slvt_share [expr {double($slvt_cells) / $cells}]
puts [format "netlist: %.1f%% SLVT cells" [expr {100 * $slvt_share}]]
if {$slvt_share > 0.35} {
  error "SLVT cells are over 35% of the netlist"
}

# OUTLINE
if {$core_width eq {}} {
  set core_area [expr {$macro_area + $cell_area * $placement_growth / $target_utilization}]
  # The die, margins included, has the aspect ratio a, so a core of
  # height h is a h + 2 (a - 1) m wide for a margin m.
  set margin_width [expr {2 * ($aspect_ratio - 1) * $core_margin}]
  set core_height [expr {(-$margin_width + sqrt($margin_width ** 2 + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_width [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
  puts [format "outline sized for %.0f%%: core %.3f x %.3f um" [expr {100 * $target_utilization}] $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
