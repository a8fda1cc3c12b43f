# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_32x46.lef $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeram_32x46.lib $lib_dir/fakeregfile_64x64.lib]
set macro_masters {fakeram_32x46 fakeregfile_64x64}
set site asap7sc7p5t
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES BY CORNER
# FF has a second, later SIMPLE library beside the one that the platform
# lists. The earliest of each group is the platform's.
proc corner_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

# FLOORPLAN
# The outline is frozen with the base RTL. It gave 51.4% utilization by the
# plan's definition after placement repair, and the final RTL drop keeps it.
set core_width 142.452            ;# um, die 144.612 x 96.390
set core_height 94.230
set aspect_ratio 1.5              ;# width over height
set target_utilization 0.51       ;# placed cells over core area outside macros
set placement_growth 1.06         ;# taps and placement repair over the swapped netlist
set core_margin 1.08              ;# die edge to core, four rows
set row_height 0.27
set site_width 0.054

# MACROS
set payload_master fakeregfile_64x64
set brick_master fakeram_32x46
set macro_halo 1.0                ;# rows cut this far around every macro
set channel_width 12.0            ;# between the pin edges of a facing pair
set north_gap 14.0                ;# between the lane 0 and lane 1 groups
set brick_spacing 2.0             ;# payload row to brick table
set macro_grid 0.048              ;# M4 and M5 track pitch
# The derivative has two brick tables a lane, side by side under the
# back-to-back pair of the lane's group, pins facing outwards. They all but
# abut, since a narrower strip of rows between their keep-outs than a strap
# pitch could miss the M5 straps and be left without supply; the gap, after
# the snap to the track grid, keeps their obstructions apart by M1 to M4
# spacing.
set brick_pair_gap 0.1
set pin_strip_obstruction {}      ;# layer and width kept off each payload pin edge

# PINS
set pin_layer_horizontal M4       ;# west and east edges
set pin_layer_vertical M5         ;# north and south edges
set pin_pitch 0.144               ;# north and south edges, three M5 tracks

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set macro_strap_pitch 2.16        ;# M5 over each macro, across its M4 supply bars
# pdngen packs V6 cuts 34 nm apart where the rules want 45.
set v6_cut_pitch 0.078

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set core_chain_count 16
set ring_chain 16
set reset_sync_pattern {u_rst_sync.* u_ring_rst_sync.*}
set scan_order_by_leaf 0          ;# chains ordered again on the built tree

# PORT BUFFERS
set port_delay_ports {}           ;# inputs behind a fixed delay cell
set port_delay_cell HB4xp67_ASAP7_75t_R

# PLACEMENT
set routing_layers M2-M7
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG* SDFL*}

# SPARE CELLS
# The rule of the Tulameen-VFU plan, section Spare cells. A cluster goes into
# every tile of the spare grid that holds at least spare_min_area of placed
# cells, at their centroid; tiles with spare_control_count control
# registers get two, and tiles with spare_ring_count ring_clk registers get
# a ring_clk flop beside the clk one. Each gate is listed with the tie that
# holds its inputs.
set spare_pitch 20.0              ;# um, tile edge (7 x 5 tiles on the core)
set spare_min_area 10.0           ;# um2 of placed cells in a tile
set spare_control_registers {u_core_regs.* u_ring_node.*}
set spare_control_count 10
set spare_ring_count 10
set spare_reach 35.0              ;# um, Manhattan, from any logic cell to each spare type
set spare_gates {
  INVx2_ASAP7_75t_L   2 low
  BUFx2_ASAP7_75t_L   1 low
  NAND2x1_ASAP7_75t_L 2 high
  NOR2x1_ASAP7_75t_L  2 low
  AND2x2_ASAP7_75t_L  2 high
  OR2x2_ASAP7_75t_L   2 low
  AO21x1_ASAP7_75t_L  1 low
  OA21x2_ASAP7_75t_L  1 high
  AO22x1_ASAP7_75t_L  1 low
  OAI22x1_ASAP7_75t_L 1 high
  XOR2x1_ASAP7_75t_L  1 low
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_firm 0                  ;# legalize at the spare stage and hold the spares there

# DECOUPLING CAPACITANCE
# The rule of the Tulameen-VFU plan, section Decoupling capacitance: each
# load kind takes its share of decap, in fF per load, from the free sites
# within its radius (um, Manhattan) after global routing. The SRAM loads
# are the clock pins and every decap_sram_pin_step-th data pin. Capacitance
# in fF per cell and flavour at TT, from the kit's transistor netlists
# (make decap-cap, run r22), to 0.01 fF.
set decap_cells {
  DECAPx10 {R 5.37 L 5.43 SL 5.48}
  DECAPx6  {R 3.25 L 3.29 SL 3.32}
  DECAPx4  {R 2.19 L 2.22 SL 2.24}
  DECAPx2  {R 1.13 L 1.15 SL 1.16}
  DECAPx1  {R 0.56 L 0.57 SL 0.57}
}
set decap_share {clock 15.0 sram 15.0 loop 10.0}
set decap_radius {clock 4.0 sram 6.0 loop 6.0}
# pF of decap that each kind must hold in all (the plan's totals)
set decap_target {clock 11.0 sram 3.2 loop 1.4}
set decap_sram_pin_step 8
set decap_order {clock sram loop}  ;# kinds take their free sites in this order
# Physical cells that the netlists leave out
set decap_masters [lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
  lmap flavour {R L SL} {expr {"${name}_ASAP7_75t_$flavour"}}}]
set decap_masters [concat {*}$decap_masters]

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50             ;# ps at SS, under sign-off's 60 ps at typical
set clock_max_skew 25             ;# ps, inside the 30 ps port register window
set clock_cluster_size 24
set macro_lead 50                 ;# ps that the SRAM clock pins run ahead of the registers
# Revision 4 gates each SRAM clock pin, and its gate drives the 25 fF pin
# alone within the clock slew limit.
set macro_gate_master ICGx8DC_ASAP7_75t_SL
set port_registers {g_lane*.u_lane.r1_* u_fill_drain.u_fill_skid.port_*}
set port_register_lead 0          ;# ps at SS

# CLOCK TREE CHECK
set clock_skew_limit 40           ;# ps, register spread at any corner
set port_register_window 30       ;# ps from the mean, or 5% of the period if wider
set macro_lead_tolerance 20       ;# ps around macro_lead at SS
set macro_clock_pin_count 36      ;# rclk and wclk of 16 payload macros, clk of 4 brick tables

# REPAIR AFTER THE TREE
set setup_margin 10               ;# ps at SS, for extraction after routing
set hold_margin 12                ;# ps at FF, for the extraction sign-off makes
set hold_delay_cells {}
set hold_repair_missed_only 0     ;# pad only the ends that miss the margin
set setup_repair_delay_cells 0    ;# hold delay cells open to setup repair too

# FUNCTIONAL ECO
# Repair after the change acts only below these slacks, which every
# untouched path of the drop exceeds at sign-off (setup +30 ps, hold
# +12.8 ps).
set eco_setup_margin 10           ;# ps at SS
set eco_hold_margin 8             ;# ps at FF
set eco_constraints {}            ;# read on the routed layout after sdc_file
set eco_metal_only 0              ;# stop on a violation rather than add cells

# METAL-ONLY CHANGE
# New wiring of a spare change: the nets that it makes and the branches to
# the loads that old nets gain. It stays below V4, so that V4 to M7 keep
# the start layout's wiring.
set eco_routing_layers M2-M4

# ROUTING
set route_time_limit 2400         ;# s of detailed routing before it stops
# The filler picks the flavour of the cells beside each gap, so it needs
# all three.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# TIMING
set sdc_file constraints/flow.sdc

# REPORTS
# Registers of the weighted product, split over R3 and R4, and of the R5
# fusion loop.
set product_registers {g_lane*.u_lane.r3_product_* g_lane*.u_lane.r4_product*}
set fusion_registers {g_lane*.u_lane.r5_word*}
set hold_trace_keeps_routes 0     ;# time the global route stage on its saved routes

# LEVEL
# A later level's file holds only its departures from the settings above.
# The base level vfu has none; any other name without a file stops the
# flow rather than lay that level out with the base's settings.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne "vfu"} {
  set level_file [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]
  if {![file exists $level_file]} {
    error "settings: level $::env(FLOW_LEVEL) has no settings file $level_file"
  }
  source $level_file
}
