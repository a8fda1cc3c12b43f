# STAGE CHECKS
# A stage ends on the checks that apply to it. The netlist writer reads no
# constraints. The scan inputs are open from
# the swap until stitching, the clock nets are unbuffered until the tree,
# so pulse width and slew limits wait for it, and the supply check waits for
# legal cell rows.
switch [file rootname [file tail $::env(FLOW_STAGE)]] {
  scan_swap - global_place - write_netlist {
    check_run {}
  }
  detail_place - report {
    check_run {placement power_grid timed}
  }
  default {
    check_run {timed}
  }
}

source $::env(FLOW_STAGE)
