# STAGE CHECKS
# A stage ends on the checks that apply to it. The netlist writer reads no
# constraints. The scan inputs are open from the swap until stitching, and
# the clock nets are unbuffered until the tree, so pulse width and slew
# limits wait for it. The supply check waits for legal cell rows.
switch [file rootname [file tail $::env(FLOW_STAGE)]] {
  scan_swap - global_place - spares - write_netlist {
    check_run {}
  }
  detail_place - report {
    check_run {placement power_grid timed}
  }
  cts {
    # The tree builder reports the pin latencies that it has built as skew
    # and removed (CTS-9357). That is the macro lead working as intended.
    check_run -allow CTS-9357 {placement timed}
  }
  post_cts - global_route - decap - detail_route - fill - final - eco - eco_spares - eco_final - hold_cells - hold_trace - port_clock {
    # The FF XOR and XNOR cells carry an extra non-unate arc that their SS
    # twins lack, and the timer passes it by (STA-1122). Their unate arcs
    # time the cells at FF as well. With two corners, checks that name no
    # scene take SS (STA-1556). Once input delays count from a register
    # pin, the 16 confidence inputs that the base leaves unread are listed
    # as unconstrained endpoints (STA-9764), so these stages check clocks
    # and slack in place of timed ends, and only that count passes.
    # The router holds no density rule of the technology LEF (DRT-9890),
    # which sign-off does not judge on ASAP7, and the kit has no antenna
    # rules for the antenna check to apply (ANT-9700).
    set allowed {STA-1122 STA-1556 {STA-9764:16 unconstrained endpoint(s), first upd_data[0].} DRT-9890 ANT-9700}
    switch [file rootname [file tail $::env(FLOW_STAGE)]] {
      post_cts { check_run -allow $allowed {placement clocked setup hold} }
      eco_spares {
        # The spare change joins pins to nets that carry sign-off's
        # parasitics, which the timer estimates (STA-3192). Its touched nets
        # are routed by the next stages.
        check_run -allow [concat $allowed STA-3192] {placement clocked}
      }
      global_route - decap - hold_trace - port_clock { check_run -allow $allowed {placement clocked} }
      default { check_run -allow $allowed {placement clocked routed route_violations antennas} }
    }
  }
  eco_route {
    # The scratch route of a metal-only change: new nets and branches,
    # around every other net held as special wiring. A branch joins an old
    # net's pin to its new loads, so most have no driver (STA-9702). The
    # constraints only weigh the global router's nets, and the router holds
    # no density rule (DRT-9890), as in the flow. The held copies are cut
    # at the branch anchors in the scratch alone, so its violations are
    # judged from the router's report by the flow (those of the new wiring)
    # and by the final stage's router check (the rest).
    check_run -allow {STA-1122 STA-1556 STA-9702 DRT-9890} {}
  }
  views {
    # The abstract and the netlists read no constraints.
    check_run {}
  }
  timing_model {
    # The model writer leaves out exceptions with -through or -to (LPN-0006).
    # Those of this block bound the handshake registers toward the other
    # clock, and no port is timed on that clock from them. The 16 confidence
    # inputs that the base leaves unread are listed as unconstrained
    # endpoints (STA-9764), as in the flow.
    check_run -allow {LPN-0006 {STA-9764:16 unconstrained endpoint(s), first upd_data[0].}} {clocked}
  }
  default {
    check_run {timed}
  }
}

# TOOL OPTIONS
# The tree builder turns the latency set on the SRAM clock pins into skew
# on the register tree.
set clock_tree_options {-latency_as_skew}

# The stage reads the settings again through flow/load.tcl. They are read
# here first because the hold repair option follows the level's setting.
source flow/settings.tcl
set hold_repair_options {}
if {$hold_repair_missed_only} {
  set hold_repair_options {-hold_missed_only}
}

# Repair in the functional ECO moves no cell of the layout and leaves the
# clock tree alone, and pads hold only where it misses.
set eco_setup_options {-skip_cell_moves -skip_last_gasp}
set eco_hold_options {-skip_cell_moves -hold_missed_only}

source $::env(FLOW_STAGE)
