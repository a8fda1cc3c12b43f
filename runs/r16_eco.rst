r16: the counter freeze as an ECO on the drop's layout
======================================================

Revision 3 (``vfu_eco``) was made by ``make LEVEL=vfu_eco`` from commit
``0f9ece4``: the patched RTL was synthesized, ``flow/eco_patch.py`` compared
it with the drop's synthesis and final netlist, and the ECO stage applied the
result to the drop's final database of release 1.0, read with the parasitics
of the drop's sign-off.

The patch finder simulated the three netlists on 4,032 patterns biased per
bus, and tried the other bits of a changed bus again on 64,512. It found 261
changed register inputs: the 256 counter bits, the two new ring flops, the
core's copy of ``freeze``, and bits 30 and 8 of ``ring_out_data_q`` (the
``CONTROL`` read-back and the ID revision). Their cones in the new synthesis
hold 1,047 gates. Of these, 248 nets already existed in the layout with the
same values and were taken from it, which left 792 gates to copy. The old
cones had 1,015 gates in the drop's synthesis.

What the ECO touched, as sign-off's ``frozen`` check counts it against the
drop's final DEF, with the targets set from the patch before the run:

=====================  ========  ========
figure                 measured  target
=====================  ========  ========
cells added            795       915
cells removed          648       1,269
cells resized          0         248
cells moved            0         248
nets rerouted          2,196     2,385
=====================  ========  ========

The 795 added cells are the 792 copied gates and three scan flops. Repair
on the touched paths swapped three copied gates to a faster threshold and
added no cell, and hold needed no repair, so no hold cell was added. The
stage itself listed 1,357 nets whose pins it changed. Sign-off counts 2,196
rerouted nets, the rest being neighbours that the detailed router moved.

New scan flops and chains:

.. list-table::
   :header-rows: 1

   * - flop
     - inserted after
     - chain, flops
   * - ``u_core_regs.freeze_q``
     - ``u_core_regs.sat_count_q[3][8]``
     - 1 (``clk``), 401 to 402
   * - ``u_ring_node.config_hold_q[28]``
     - ``u_ring_node.config_hold_q[14]``
     - 16 (``ring_clk``), 375 to 376
   * - ``u_ring_node.freeze_q``
     - ``u_ring_node.cap_q[6]``
     - 16 (``ring_clk``), 376 to 377

Each takes the clock leaf and scan enable of the register that it follows.
The scan shift check passed on the new lengths (17 chains, 868 shifts).

Run time, from the stage outputs of the release run r17 on eight threads.
The ECO stage took 12 s, after 20 s for the synthesis of the patched RTL and
19 s for the patch finder, so 51 s in all. The drop's own flow, from the
start of synthesis to its final database, took 76 s in the same run. Each
level's GDS merge adds about 30 s. Detailed routing of the touched nets ran
five iterations in about 3 s.

Timing before and after. "Before" is the drop's database with sign-off's
parasitics, "after" is the ECO's layout with the flow's extraction, and the
sign-off figures of both are given too. The flow's extraction reads the
drop's worst path 10 ps worse than sign-off does, so the overall "after"
figure is an extraction difference, not a change: sign-off reads +30.2 ps on
revision 3 against +30.3 ps on the drop.

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
setup, func SS, sign-off               +30.3 ps    +30.2 ps
hold, func FF, sign-off                +12.8 ps    +12.8 ps
setup, worst path, flow's session      +29.8 ps    +19.7 ps
setup into touched registers           +144.8 ps   +97.2 ps
hold into touched registers            +14.6 ps    +14.7 ps
=====================================  ==========  ==========

::

  setup, after, into a touched register (flow's extraction), +97.2 ps
  Startpoint: rst_n (input port clocked by clk)
  Endpoint:   u_core_regs.miss_count_q[2][0]$_SDFFE_PP0P_
  10 cells: the reset synchronizer's bypass and buffers, a layout gate that
  the copy reads, four copied gates

  setup, worst overall (both revisions 2 and 3), sign-off +30.2 ps
  Startpoint: g_lane[2].u_lane.r6_reciprocal[13]$_DFF_P_
  Endpoint:   g_lane[2].u_lane.r7_distance_part[67]$_DFF_P_

  hold, worst (sign-off +12.8 ps)
  Startpoint: u_fill_drain.u_drain_buffer.drain_data_q[33]$_DFFE_PP_
  Endpoint:   u_fill_drain.u_drain_buffer.entry_q[2][45]$_DFFE_PP_

Sign-off of revision 3 passed every check with ``[frozen]`` holding ports,
pins, pin order, outline, placement and clock tree (the three new flops and
the 648 removed gates excepted, by name), and with equivalence of the final
netlist to the synthesis of the patched RTL.

::

  PASS  frozen       7 of 7 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 97 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS vfu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: ../doc/images/eco_change.png

.. image:: ../doc/images/eco_cells.png

Both pictures draw the drop's layout as the ECO left it, faintly. The first
draws the ECO's rerouted nets in blue, and the second its 795 added cells in
green, which the nets cover at the first picture's size. The copied cells
lie at the west edge beside the core registers, with a column at the
north-west by the ring node. The long nets reach the lanes' miss and
saturation event registers and the reset tree, whose nets the copy reads
(``make LEVEL=vfu_eco eco-change-picture``).

The worst path, R6 to R7 (RV-10)
--------------------------------

The worst func SS path of revisions 2 and 3 is lane 2's distance product:
the reciprocal of the weight (R6) times the weighted distance sum, into the
partial-product register of R7. From sign-off's report of the drop (r15), with
arrival times after the clock edge:

.. list-table::
   :header-rows: 1

   * - segment
     - cells
     - delay
   * - launch clock, root to ``r6_reciprocal[13]``
     - 7
     - 280 ps
   * - clock to output
     - 1
     - 91 ps
   * - fan-out of the reciprocal bit, three inverters to 13 loads each
     - 3
     - 127 ps
   * - partial-product select (AO332) and sign recoding (XNOR2, XOR2, XNOR2)
     - 4
     - 206 ps
   * - compression and carry (NAND2, four MAJ, AO331, nine AOI and OAI, a
       MAJ and an XNOR2 rebuilt by repair)
     - 17
     - 388 ps
   * - data path, clock pin to D
     - 25
     - 811 ps

Setup takes 35 ps and the uncertainty 28 ps, with 10 ps of pessimism given
back, so the slack is +30.3 ps at 937 ps. The next faster speed grade of the
memory fabric, LPDDR5X-9600, runs its command clock at 1,200 MHz (833.3 ps).
With the same uncertainty and derates the path would have -73.4 ps, so it
needs about 104 ps more, some 13% of its data path. The latency has four
cycles in hand against the 14 allowed, so the compression could be split
over R7 and R8. On the base the worst path is lane 1's top-class confidence
product (R6 ``r6_top_count`` to R7 ``r7_confidence_low``, +31.8 ps), with
the distance product of lane 3 0.6 ps behind it. This is analysis only, and
the ECO changes none of it.

Not checked here: the ECO was not tried on a drop layout other than release
1.0's, and the patch finder's random patterns are not a proof, which
sign-off's equivalence check supplies.
