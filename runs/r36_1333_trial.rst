r36: revision 4 at 0.750 ns, trial before any RTL change
========================================================

The trial took revision 4's RTL with only the speed grade field of ``ID``
changed (commit ``e5375a1``), synthesized it with ``clk`` at 0.750 ns and laid
it out by revision 4's flow on the base's floorplan, with scan flops, clock
gates, OCV and uncertainty in (``make LEVEL=vfu_1333 synth``, ``place``, then
the stages to global routing), on cores 0 to 7 at eight threads. The grade's
layout settings were revision 4's with its own constraints, as later
committed in ``flow/levels/vfu_1333.tcl`` (a dump of every setting is
identical). It was read at placement and at global routing before detailed
routing started.

Synthesis
---------

Synthesis gave 31,057 cells and 6,802 registers, 2.3% more cells than
revision 4 at 0.937 ns (30,357). Its own estimate, with ideal clocks, wires
by fan-out and the synthesis margin's late derate of 1.10, was -144.9 ps, on
``scan_mode`` through the reset bypass into the core's counters. That path
is timed only in the flow, which leaves the scan controls free. The next
19 paths were of the same kind.

Placement and global routing
----------------------------

====================================  ======================  ================
figure                                placement               global route
====================================  ======================  ================
setup at SS (flow estimate)           +19.2 ps                +18.6 ps
hold at FF (flow estimate)            ideal clocks            +12.0 ps
placed cells                          39,047
placed cell area                      5,459 um2
utilization, plan's measure           57.2%
SLVT share of logic cells             8.6%
hold cells added                      556 (after the tree)    0
global route overflow                                         0
wire length                                                   365,033 um
channel density after the tree        68.2 to 74.3%
====================================  ======================  ================

Revision 4 reads 56.5% by the same utilization measure. The SLVT limit is
35%. Before its last extra iteration the global router still had 5 tracks
of overflow.

Worst slack by class of path (``make LEVEL=vfu_1333 path-classes``) at SS,
after placement with ideal clocks and on global routes. No endpoint failed:

::

  class               placed ps  routed ps  worst path at global routing
  fusion loop           +93.6     +109.2    lane 3 r5_word[18] to r5_word[2], 10 levels
  R6 to R7 products     +42.9      +28.6    lane 3 r6_reciprocal[14] to r7_distance_part[67], 12 levels
  SRAM reads           +134.2     +132.8    payload read to the drain push register
  table read to hit    +135.1     +146.1    brick table read to r4_hit
  SRAM writes          +123.2      +89.2    fill request register to a payload write input
  west inputs          +231.7     +161.5    upd_data[251] to R1
  east outputs         +151.7     +126.0    R11 to out_data[257]
  fill and drain        +19.2      +23.1    drain_ready to the slot count, 8 levels
  core registers        +68.2      +33.4    scan_mode to the counters
  SRAM clock gates     +221.2      +61.1    r5_valid to a read gate's enable

Placed setup is positive, inside the 5% of the period that the trial was to
reach, so no long path was fixed in the RTL and the pipeline and latency of
10 cycles stay. Synthesis at the tighter clock alone gave each class its
need (plan, section 1,333 MHz grade).

Decap
-----

The floorplan check on the decap stage failed: with the clock loads served
first, the SRAM loads got 2.94 pF of decap against the plan's 3.20 pF,
while the clock loads had 14.7 pF against 11.0 pF. Revision 4 had 3.6 pF
there. The order in which the kinds take their free sites became a setting,
and the grade serves the SRAM loads first: 5.11 pF for the SRAM loads, 12.85
for the clock and 1.58 for the loop, and the check passed (commit
``2d7e9d9``).

Trial sign-off
--------------

The trial was routed (``make LEVEL=vfu_1333 backend``, 2 min 42 s) and given
to ``signoff run signoff/vfu_1333.toml`` at once. Every check passed except
record, which had no row for the new level:

::

  PASS  slack        36 of 36 items passed, 130 s
  PASS  bench        16 of 16 items passed, 434 s
  PASS  power        4 of 4 items passed, 510 s
  PASS  ir           2 of 2 items passed, 567 s
  PASS  mutants      2 of 2 items passed, 602 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL vfu_1333 (not signed off): 29 passed; failed: record

Setup at func SS was +23.2 ps and hold at func FF +8.8 ps. Power on the
workload was 108.3 mW at TT, 71.5 mW of it in the SRAM macros (an estimate
from their typical-only views), and the IR drop 2.04% against 3%. Latency 10
cycles with no spread, one update a lane each cycle.

This trial has the three-flop handshake receivers, which miss the MTBF bar
at 1,333 MHz (plan, section Synchronizers at 1,333 MHz). The grade's
sign-off build (run r37) adds the fourth flops and the crossing bound of
750 ps.
