r24: revision 3 as a metal-only change from the drop's spares
=============================================================

Revision 3 (``vfu_eco``) was made again on the drop's routed layout of run
r23, which carries spare cells and decap, from spare cells only. The sources
were the working tree of the release 1.3 commits up to the three-flop
synchronizers (design review S-11). We ran ``make LEVEL=vfu_eco backend``
(patch finder, mapping onto spares, the change, its scratch route, GDS,
picture and clock tree check), ``eco-frozen-config``, ``eco``, then
``signoff run signoff/vfu_eco.toml --record -j 5`` (out folder
``build/signoff/vfu_eco``), ``own-checks``, ``own-checks-bad`` and
``eco-change-picture``. The ECO read the parasitics of the drop's sign-off
of the same run.

The patch
---------

The patch finder is that of run r18, unchanged but for leaving the spare
flops out of the layout's registers. On the new drop it found the same
change: 258 changed register inputs and three new registers, served by ten
rectification points, 18 gates and three registers in all.

::

  changed register inputs 258
  new registers 3
  feasible points 408
  rectification points 10
  gates at points 10
  gates copied for new registers 6
  gates copied from synthesis 1
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns

Mapping onto spares
-------------------

``flow/eco_spares.py`` put each gate on the nearest free spare of its type
to the centroid of the layout cells that it joins, and decomposed the four
gates that the clusters do not hold (the OA31 into an OR2 and an OA21, each
AO32 into an AND2 and an AO22, the AO221 into two AO21). The three new
registers went to spare flops of their clocks. Every spare was within the
reach of the rule at the time of the run, 32 um (now 35 um, run r23); the
farthest was the ring node's ``freeze_q`` flop, 20.2 um from the
gates that read it.

::

  register u_core_regs.freeze_q$_SDFFE_PP0P_ on clk -> spare_0_2_sdf_clk, 11.9 um from its centroid
  register u_ring_node.config_hold_q[28]$_DFFE_PP_ on ring_clk -> spare_1_3_sdf_ring_clk, 3.6 um from its centroid
  register u_ring_node.freeze_q$_SDFFE_PP0P_ on ring_clk -> spare_1_4_sdf_ring_clk, 20.2 um from its centroid
  gate eco_rect_9 (OA31x2_ASAP7_75t_R) -> spare_1_3_or2x2_1_1 (OR2x2), 9.9 um from its centroid
  gate eco_rect_9 (OA31x2_ASAP7_75t_R) -> spare_1_3_oa21x2_1_0 (OA21x2), 9.2 um from its centroid
  PASS eco spares: 18 gates and 3 registers on 25 spares, all within 32.0 um
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns

=========================  =====
figure                     value
=========================  =====
patch gates                18
patch registers            3
spares used                25 (22 gates, 3 flops)
gates decomposed           4
free spares before         712 gates and flops (782 cells with ties)
nets touched               56
=========================  =====

No part of the patch lacked a spare in reach, so the spare rule of the plan
stands as it is. Clusters 0_2, 1_2, 1_3 and 1_4, beside the core's
counters and in the ring node, gave 23 of the 25 spares; 1_3 gave eleven,
from its two copies of the gates.

The change
----------

``flow/eco_spares.tcl`` rewired the 25 spares and moved 27 pins of the
layout to the patch's nets, and stopped on any cell whose master, place or
orientation differed from the start: none did. The spare flops keep their
own names, so ``constraints/eco_spares.sdc`` repeats for
``spare_1_3_sdf_ring_clk`` the exceptions of ``config_hold_q[28]``, and the
generated part of the sign-off configuration its crossing entry.

``flow/eco_hold.py`` then held every other routed net as special wiring in a
scratch DEF (37,769 nets), ``flow/eco_route.tcl`` routed the 56 touched nets
on M2 to M5 around them to no violation, and their wiring was spliced back.

::

  PASS eco hold: 37769 nets held as special wiring, 60 left to the router (56 touched)
  eco splice: layers of the touched nets before the change: V1 M1 V2 M2 V3 M3 V4 M4 V5 M5 V6 M6 M7
  eco splice: layers of the touched nets after the change: V1 M1 V2 M2 V3 M3 V4 M4 M5
  PASS eco splice: 56 nets take their new wiring, 0 of them without wires

Masks
-----

No cell, fill or decap cell moved, so the front-end masks are the drop's
(``base_layers``). The new wiring runs on M2 to M5, with V1 to V4, and lands
V1 vias on the spares' M1 pins. The old wiring of the touched nets that the
change took off ran on every layer up to M7, through V6: the longest are the
scan links out of the spare flops, which gained loads. So the masks that
the change alters are M1 (the V1 landings) to M7 and V1 to V6, and no signal
layer could be held in ``[frozen]`` ``layers``. Keeping a touched net's old
wiring where it only gains loads would hold M6, M7, V5 and V6; it is not
done (listed as open).

Sign-off
--------

::

  PASS  frozen       6 of 6 items passed, 77 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS vfu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  ======  =====
figure                        target  value
============================  ======  =====
cells added                   0       0
cells removed                 0       0
cells resized                 0       0
cells moved                   0       0
nets rerouted                 56      56
============================  ======  =====

Timing before the change is the drop's sign-off, after it ``vfu_eco``'s,
both on sign-off's extraction:

========================  ===========  ==========
figure                    drop         ``vfu_eco``
========================  ===========  ==========
setup, func SS            +29.5 ps     +29.5 ps
setup, func TT            +209.7 ps    +210.1 ps
setup, shift SS           +561 ps      +518 ps
hold, func FF             +11.9 ps     +11.9 ps
hold, func SS             +31.9 ps     +31.9 ps
signal wire               283,568 um   284,085 um
vias                      371,560      371,844
power at TT (estimate)    155.21 mW    155.22 mW
========================  ===========  ==========

The worst paths of the block are untouched. Through the spares themselves,
on the flow's extraction, the worst setup path at SS has 159.8 ps of slack
(into the counters, through the core's ``freeze_q`` spare and its
inverter) and the worst hold path at FF 27.9 ps (into the ring node's
``config_hold_q[28]`` spare), from ``build/eco/flow/reports/eco_spare_paths.txt``.
So no timing repair was needed, and none was made. The own checks passed,
among them the scan shift check through all 17 chains (the drop's, which
hold the spare flops from the start), the frozen floorplan check against
the base, the counter freeze unit test and the patch check of both the patch
and its mapping onto spares; each failed its bad input.

Picture
-------

``doc/images/eco_change.png`` draws the 56 rerouted nets over the layout,
and ``doc/images/eco_cells.png`` the 25 spares that the change used
(``make LEVEL=vfu_eco eco-change-picture``). The change is confined to the
west part of the core, between the counters and the ring node, with the
ring node's read-back nets reaching north and east.
