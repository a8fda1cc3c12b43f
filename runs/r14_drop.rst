r14: the final RTL drop on the frozen floorplan
===============================================

The drop's RTL patch (``eco/drop/rtl.patch``) was applied to a copy of the
sources, and its bench patch to the same copy. Its flow read the base's
floorplan DEF for the outline, rows, tracks, pins, macros, taps and supply
grid, then ran synthesis, scan, placement, clock tree, routing, fill, GDS and
the ECO stage with the base's scripts. The base's layout was that of r13.

``make drop-loop-trial`` synthesized the patch beside the base first. The
loop read +211.9 ps against the base's +209.3 ps, with 30,317 cells against
27,742 in the synthesis report. The R5 loop was then read after placement,
before routing, as the plan asks. It came out at +177.5 ps, with the
weakest-entry compare of lane 3 on the worst path. After routing the flow's extraction gave +129.0 ps at SS against
+127.8 ps for the base, so the drop's count sums beside the class compare cost
nothing in the loop.

Sign-off passed every check but one. ``record`` failed because
``runs/signoff.csv`` held no figures of the drop yet. ``frozen`` passed on
ports, pins, pin order and outline against the base's final DEF.

::

  PASS  frozen       4 of 4 items passed, 97 s
  PASS  slack        36 of 36 items passed, 111 s
  PASS  bench        16 of 16 items passed, 348 s
  PASS  mutants      2 of 2 items passed, 492 s
  SIGNOFF FAIL vfu_drop (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
  PASS macros: 20 macros with the base's masters, places and orientations
  PASS grid: 32449 wires and vias on VDD and VSS, 13 via types
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check

Worst paths. Setup is the R6 to R7 distance product of lane 2, the same
logic as the base's. Hold is a scan link in the drain buffer.

::

  setup, func SS, +30.3 ps
  Startpoint: g_lane[2].u_lane.r6_reciprocal[13]$_DFF_P_ (clk)
  Endpoint:   g_lane[2].u_lane.r7_distance_part[67]$_DFF_P_ (clk)
    0.3706 v g_lane[2].u_lane.r6_reciprocal[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1.0907 ^ g_lane[2].u_lane.r7_distance_part[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1.1209   data required time

  hold, func FF, +12.8 ps
  Startpoint: u_fill_drain.u_drain_buffer.drain_data_q[33]$_DFFE_PP_ (clk)
  Endpoint:   u_fill_drain.u_drain_buffer.entry_q[2][45]$_DFFE_PP_ (clk)
    0.1773 v u_fill_drain.u_drain_buffer.entry_q[2][45]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    0.1645   data required time

Hold cells by kind of path (``make hold-report``):

==============  ==========  ==============  ==========  ==============
class           base cells  base area um2   drop cells  drop area um2
==============  ==========  ==============  ==========  ==============
scan shift      243         19.5            286         23.0
port to R1      855         78.8            902         80.1
SRAM inputs     9           0.7             4           0.3
other           506         39.3            866         67.3
total           1,613       138.3           2,058       170.7
==============  ==========  ==============  ==========  ==============

The drop reads the 16 confidence inputs, which adds 48 port cells at three a
bit. The class other, register-to-register data paths, grew by 360 cells,
most of them from the repair after global routing. We have not traced which
paths they serve.

==================================  ============  ============
figure                              r13 base      r14 drop
==================================  ============  ============
cells after synthesis               27,742        30,317
utilization after placement         51.4%         55.9%
cells with taps, no fill            37,180        40,290
cell area, same cells               5,103 um2     5,574 um2
worst setup slack, func SS          +31.8 ps      +30.3 ps
worst hold slack, FF                +12.9 ps      +12.8 ps
shift setup slack, SS               +489 ps       +499 ps
clock-pin slew                      34.2 ps       27.7 ps
port register skew                  9.8 ps        5.8 ps
power at TT (estimate)              153.0 mW      155.9 mW
static drop, VDD                    1.65%         1.65%
mutants, all and control            28/30, 18/20  29/30, 17/20
coverage, lines and branches        99.8, 99.5%   99.8, 99.5%
==================================  ============  ============

The bench in this run was a first version of the drop's bench patch. The
figures of the drop are recorded with ``--record`` in the release run.
