r07 to r09: clock tree, routing and the first sign-off runs
===========================================================

=====  =====================  ==========  ========  =========  ========  ===
run    stage                  setup (ps)  hold FF   overflow   cells     DRC
=====  =====================  ==========  ========  =========  ========  ===
r07    after the clock tree   -55
r08    GDS                    +24.1       +10.8     0          38,920    0
r09    GDS                    +22.3       +11.2     0          38,436    0
=====  =====================  ==========  ========  =========  ========  ===

The figures in this table come from the flow's reports, with parasitics from
the layout.

**r07.** After the tree the worst paths started at ``rst_n``. The flow's
constraints gave it an input delay against the mean clock arrival, so the
tree's latency of about 280 ps was added at launch, while its
``set_max_delay`` ignores latency. The flow now gives ``rst_n`` a plain
input delay on ``clk``, and post-tree WNS went to +34.3 ps.

**r08.** The first whole sign-off run failed four checks:

::

  slack      setup/func/SS  -0.18273 ns, rst_n to u_core_regs.sat_count_q[3][30]$_DFFE_PP_/D; 809 of 13929 endpoints miss
  slack      setup/shift/SS -2.8526 ns, rst_n to u_core_regs.sat_count_q[3][30]$_DFFE_PP_/D; 935 of 13926 endpoints miss
  crossings  reset/rst_n    stage 1 of 2 (g_lane[0].u_lane.brick_valid[0]) must feed one flip-flop of its own clock and nothing else
  structure  64 constant outputs and 16 unread inputs not listed under [[allow]]

The path ran from ``rst_n`` through an OA222 cell into the synchronous
resets. Synthesis had built the synchronizer's test bypass
(``scan_mode ? !rst_n : stage3_q``) with a consensus term, so the pin stayed
sensitized with ``scan_mode`` at 0 and sign-off took every flop behind it
for a synchronizer. The bypass is now a kit AO22 cell in the reset
synchronizer, which synthesis keeps. In shift the core reset really does
reach every flop through the bypass, so shift mode now bounds it to one
shift period (10 ns) and names it as a test-mode reset scheme. The constant
outputs are the reserved field of each output record and the unread inputs
are the confidence field of each update, which only the final RTL drop uses.
Both are listed with that reason.

**r09.** The whole sign-off run gave SIGNOFF PASS:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
        note: 19758 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS vfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup slack is +26.4 ps (func, SS) and worst hold +10.7 ps (FF).
Clock-pin slew is 34.0 ps at TT against 60, port registers sit within
13.3 ps of the mean against 46.9, and the static drop is 1.63% on VDD and
1.40% on VSS. Power is 143.8 mW at TT on the workload, of which 126.6 mW is
the macros' Liberty power plus the specification's macro powers, so power
and drop are estimates.

These runs leave two things unchecked. The DRC deck ran on 36 of the die's
150 windows, as sign-off samples them, and the SRAM views are typical only, so
slack through the macros is an estimate.
