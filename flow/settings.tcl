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
set thread_count 8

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
# The final RTL drop adds about 4,000 cells in the same outline, and its
# ECO keeps the drop's placement.
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) in {vfu_drop vfu_eco vfu_1200}} {
  set target_utilization 0.55
}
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

# PLACEMENT
set routing_layers M2-M7
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ* ICG* SDFL*}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50             ;# ps at SS, under sign-off's 60 ps at typical
set clock_max_skew 25             ;# ps, inside the 30 ps port register window
set clock_cluster_size 24
set macro_lead 50                 ;# ps that the SRAM clock pins run ahead of the registers

# CLOCK TREE CHECK
set clock_skew_limit 40           ;# ps, register spread at any corner
set port_register_window 30       ;# ps from the mean, or 5% of the period if wider
set macro_lead_tolerance 20       ;# ps around macro_lead at SS
set macro_clock_pin_count 36      ;# rclk and wclk of 16 payload macros, clk of 4 brick tables

# REPAIR AFTER THE TREE
set setup_margin 10               ;# ps at SS, for extraction after routing
set hold_margin 12                ;# ps at FF, for the extraction sign-off makes

# FUNCTIONAL ECO
# Repair after the change acts only below these slacks, which every
# untouched path of the drop exceeds at sign-off (setup +30 ps, hold
# +12.8 ps).
set eco_setup_margin 10           ;# ps at SS
set eco_hold_margin 8             ;# ps at FF

# ROUTING
set route_time_limit 2400         ;# s of detailed routing before it stops
# The filler picks the flavour of the cells beside each gap, so it needs
# all three.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# TIMING
set sdc_file constraints/flow.sdc
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) eq "vfu_1200"} {
  set sdc_file constraints/flow_1200.sdc
}

# REPORTS
# Registers of the weighted product, split over R3 and R4, and of the R5
# fusion loop.
set product_registers {g_lane*.u_lane.r3_product_* g_lane*.u_lane.r4_product*}
set fusion_registers {g_lane*.u_lane.r5_word*}
