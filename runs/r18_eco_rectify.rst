r18: the counter freeze as a rectification ECO
==============================================

Revision 3 (``vfu_eco``) was made again from commit ``bd74049``, on the drop's
final database and sign-off parasitics of release 1.1, which were not
rebuilt. We ran ``make LEVEL=vfu_eco PNR_CPUS=8-11`` with ``eco-src``, the
patch finder and ECO stage (``build/eco/flow/6_final.odb``), ``gds``,
``final-picture``, ``clock-tree-check`` and ``eco-frozen-config``, then
``signoff run signoff/vfu_eco.toml --release -j 4`` (out folder
``build/signoff/vfu_eco``), ``own-checks``, ``own-checks-bad`` and
``eco-change-picture``.

The ECO of r16 copied each changed register's whole fan-in cone from a
fresh synthesis of the patched RTL. Synthesis had restructured the counters'
next-state logic, so few of its nets matched the layout's, and the copy took
795 cells for a change of one gate on each counter event. Its targets were
set from that copy and allowed 248 resized and 248 moved cells, which the
method never made.

The new patch finder (``flow/eco_rectify.py``) rectifies the layout's own
logic instead, at the nets where the new function first differs from it, as
the plan describes (section Counter freeze ECO). It found 258 changed
register inputs (the 256 counter bits and bits 30 and 8 of
``ring_out_data_q``) and three new registers, and served the inputs with ten
points: the eight event nets, each gated with the core's ``freeze_q``, and
one point in each read-back mux. The ring node's two new flops take the
logic of ``configured_q`` and ``config_hold_q[15]`` with their inputs
swapped, and only the core's ``freeze_q`` takes a gate from the new
synthesis. The patched layout equalled the new synthesis at every register
input and output port on 4,096 and 65,536 patterns.

::

  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns
  feasible points 414
  fixes refused on the wide patterns 55
  rectification points 10
  gates at points 10
  inverters 1
  gates copied for new registers 6
  gates copied from synthesis 1
  cells added 21
  cells removed 0
  pins moved 30
  nets touched 51

What the ECO touched, as sign-off's ``frozen`` check counts it against the
drop's final DEF. The targets of r18 were written from the patch before the
layout run.

========================  =======  ==========  =======  ==========
figure                    r16      r16 target  r18      r18 target
========================  =======  ==========  =======  ==========
cells added               795      915         21       21
cells removed             648      1,269       0        0
cells resized             0        248         0        0
cells moved               0        248         0        0
nets rerouted (sign-off)  2,196    2,385       140      166
nets listed by the stage  1,357                51
========================  =======  ==========  =======  ==========

The rest of the figures, from sign-off where not said otherwise:

========================  ============  ============
figure                    r16           r18
========================  ============  ============
setup, func SS            +30.2 ps      +30.2 ps
hold, func FF             +12.8 ps      +12.3 ps
setup, shift SS           +492 ps       +465 ps
placed cells              36,462        36,336
cell area                 5,469.5 um2   5,461.0 um2
wire length               296,597 um    292,181 um
power at TT (estimate)    155.9 mW      155.9 mW
patch finder              19 s          50 s
ECO stage                 12 s          21 s
========================  ============  ============

The 21 added cells are the 18 gates of the patch and the three scan flops.
Repair added no cell and resized none, and every cell of the layout stayed
locked. Of the 140 rerouted nets, 51 are the stage's touched nets and 89 are
neighbours that the detailed router moved, so 2.75 nets were rerouted for
each listed net against 1.62 in r16. The target allowed 3.24. Detailed routing took two passes of five and seven iterations,
about 2 s, and ended with no violation. The finder ran on one core and the
stage on cores 8 to 11 with eight threads, where r16's figures come from
release run r17 on eight cores. The finder spends most of its 50 s on the
65,536-pattern checks.

New scan flops and chains:

.. list-table::
   :header-rows: 1

   * - flop
     - inserted after
     - chain, flops
   * - ``u_core_regs.freeze_q``
     - ``g_lane[1].u_lane.r1_update[46]``
     - 2 (``clk``), 401 to 402
   * - ``u_ring_node.config_hold_q[28]``
     - ``u_ring_node.config_hold_q[19]``
     - 16 (``ring_clk``), 375 to 376
   * - ``u_ring_node.freeze_q``
     - ``u_ring_node.cap_q[1]``
     - 16 (``ring_clk``), 376 to 377

Each takes the clock leaf and scan enable of the register that it follows.
The core's ``freeze_q`` is placed at the mean of its pins, among lane 1's
input registers rather than beside the core registers, since its loads are
the event gates. The scan shift check passed on the new lengths (17 chains,
868 shifts).

Sign-off passed every check with ``[frozen]`` holding ports, pins, pin
order, outline, placement and clock tree, the three new flops excepted. Its
equivalence check proved the final netlist equal to the synthesis of the
patched RTL, and its rtl check that synthesis equal to the RTL.

::

  PASS  frozen       7 of 7 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 87 s
          6799 of 6799 registers' next states proved equal to the synthesised netlist
  PASS  goals        10 of 10 items passed, 0 s
          nets_rerouted: 140 (at most 166)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The recorded figures of ``vfu_eco`` were then renewed by
``signoff run signoff/vfu_eco.toml --record --only placement,routing,slack,power``
(out folder ``build/signoff/vfu_eco_record``), which gave the figures of the
release run above.

The worst hold path moved. It is now the input ``upd_data[114]`` into
``g_lane[1].u_lane.r1_update[46]`` at +12.3 ps, where the drop's worst,
``drain_data_q[33]`` into ``entry_q[2][45]``, stays at +12.8 ps. The core's
new ``freeze_q`` hangs on that register's clock leaf, which most likely
delays the capture clock there. The worst setup path is the drop's R6 to R7
path of lane 2, unchanged. The flow's own extraction read +19.8 ps after the
change against +29.8 ps before, as in r16, and +122.0 ps into the touched
registers against +144.8 ps before, on a reset path that passes no new
cell.

.. image:: ../doc/images/eco_change.png

.. image:: ../doc/images/eco_cells.png

Both pictures draw the drop's layout as the ECO left it, faintly. The first
draws the 51 nets that the stage routed again in blue, and the second its
21 added cells in green. The event gates lie at the west edge by the core
registers, and the new ring flops and their logic by the ring node in the
north-west. The long nets are nets of the layout that gained or lost a pin,
such as the event registers' outputs, the ring node's reset and the scan
enable and clock leaves that the new flops joined
(``make LEVEL=vfu_eco eco-change-picture``).

What failed on the way: the first sign-off run of this patch stopped at the
power and IR checks, because the patch named each rectification gate and its
output net alike (``eco_rect_0``), which the netlist reader of sign-off
refuses. The nets now end in ``_y``, the finder refuses a patch that names a
net like a cell, and that run was stopped and started again.

Not checked here:

- The patch is found by random simulation. Sign-off's equivalence check is
  the proof, and it passed. The project's own equivalence rule was not run
  on the patched final netlist.
- The rectification was tried on release 1.1's drop layout only.
- The margin of the rerouted-net target rests on one earlier run (r16).
  This run used 140 of its 166, so a patch with more neighbours per net
  could miss it.
- The patch still places 18 new gates and three flops, so it is not a
  metal-only ECO. No spare cells were used.
- The first line of the scan record loses its leading space in the ECO
  stage, as it did in r16 and release 1.1. The scan shift check reads the
  chains from the netlist and passed.
