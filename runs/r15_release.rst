r15: release 1.0
================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit
``9000c49`` with an empty build folder and an empty home, on 15 cores.
``make signoff`` rebuilt both levels from synthesis to GDS, ran the ECO stage
on each (no violations), the sign-off command and the project's checks with
their bad inputs, in 25 min 49 s. ``make handoff`` then wrote and read back
the views of both levels in 11 min 41 s.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check
  PASS own checks on bad inputs: every check failed its bad input
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check
  PASS own checks on bad inputs: every check failed its bad input
  PASS make signoff: both levels
  handoff vfu: every view read back
  handoff vfu_drop: every view read back

Both levels passed ``record`` against ``runs/signoff.csv``. The final DEFs of
both levels are byte for byte those of the recorded builds of r13 and r14,
and every sign-off figure of the README's table is the same, so the table
needed no change beyond naming this run. The timing models of both levels
agree with the block's own port timing to within 0.4 ps at every corner.

==================================  ============  ============
figure                              ``vfu``       ``vfu_drop``
==================================  ============  ============
worst setup slack, func SS          +31.8 ps      +30.3 ps
worst hold slack, FF                +12.9 ps      +12.8 ps
shift setup slack, SS               +489 ps       +499 ps
port register skew                  9.8 ps        5.8 ps
clock-pin slew                      34.2 ps       27.7 ps
latency, every record               10 cycles     10 cycles
updates per lane and cycle          1.00          1.00
static drop, VDD (estimate)         1.65%         1.65%
power at TT (estimate)              153.0 mW      155.9 mW
cells after synthesis               27,722        30,297
cells placed, no taps or fill       33,205        36,315
utilization, plan's definition      51.4%         55.9%
SLVT share                          3.4%          6.1%
mutants, all and control            28/30, 18/20  29/30, 17/20
==================================  ============  ============

The worst paths are those of r13 and r14. The synthesized counts are
sign-off's. The synthesis report counts 20 more cells on each level (27,742
and 30,317), and we have not traced which.

Not checked here: CI, which ran on the same commit in 7 min, and the routed
pictures, which were taken from this run's build.
