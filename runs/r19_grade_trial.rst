r19: revision 3 at 0.833 ns, trial before any RTL change
=========================================================

The trial took revision 3's RTL unchanged, synthesized it with ``clk`` at
0.833 ns and ran it through the flow of the drop on the base's floorplan, with
scan flops, clock gates, OCV and uncertainty in, from the sources of commit
``c42bac2`` with the grade's level rules then in progress
(``make LEVEL=vfu_1200 flow``, then ``backend``). The loop bound of the
synthesis constraints was 605 ps, 228 ps inside the period as for the base.

Synthesis gave 30,439 cells, 122 more than the drop's 30,317 at 0.937 ns.
Its own estimate (ideal clocks, wires by fan-out, before repair) was -84.4 ps
on ``drain_ready`` into the drain buffer, against -147.1 ps for the drop at
its own period. Placement repair then met timing:

==========================  ============  ==============
figure                      drop, 0.937   trial, 0.833
==========================  ============  ==============
placed setup WNS            +17.2 ps      +13.5 ps
placed cells                37,258        37,452
placed cell area            5,256 um2     5,282 um2
utilization (plan)          55.9%         56.2%
SLVT share, placed          n/a           6.9%
==========================  ============  ==============

Worst slack by class of path (``make path-classes``), after placement with
ideal clocks and after routing with the flow's extraction at SS. No endpoint
failed in either.

==================  ===========  ===========  =====================================
class               placed, ps   routed, ps   worst path at placement
==================  ===========  ===========  =====================================
fusion loop         +79.1        +86.0        lane 1 ``r5_word[48]`` to ``[61]``, 11 levels
R6 to R7 products   +13.5        +30.1        lane 1 distance product, 17 levels
SRAM reads          +148.3       +193.4       payload read to the drain push register
SRAM writes         +184.9       +118.5       fill engine to a payload read address
west inputs         +322.5       +199.2       ``upd_valid[3]`` to R1
east outputs        +188.8       +116.6       R11 to ``out_data``
fill and drain      +85.6        +37.8        ``drain_ready`` to the slot count
core registers      +88.4        +53.8        scan controls to the counters
all                 +13.5        +24.8        routed: lane 2 R3 to R4 product
==================  ===========  ===========  =====================================

Wire is under 1% of the delay of the worst product and loop paths at
placement and at most 14% on a port path, so no class is limited by wire. The
trial global route of the placed cells ended with no overflow, with 21.9% of
the tracks used overall and 37.3% on M6, the busiest layer. The channels
between facing payload macros were 62% to 71% full, as in the drop.

.. image:: ../doc/images/placed_1200_trial.png
   :width: 600

The congestion map is the placement's wire estimate (RUDY) drawn over the
trial's placed layout (``flow/congestion_picture.tcl``, as
``make congestion-picture`` draws it for a level). The logic between the
macros stays in the cool colours. The warmest logic lies beside the brick
tables and in the band across the middle of the core, and the macros read
hot only because their pins and the nets over them count into the
estimate.

.. image:: ../doc/images/congestion_1200_trial.png
   :width: 600

The trial's routed layout was then given to sign-off at once (review item
G-1), with the grade's configuration. Setup at func SS was +35.1 ps and hold
at func FF +11.0 ps; lock, size, structure, design, frozen, equivalence,
placement, grid, crossings, LVS, routing, parasitics, electrical, slack,
corners, macros, bench, coverage, clocks, constraints, exceptions, sdc, DRC,
mutants (four survivors, those of revision 3) and goals passed. Power, IR drop
and the gate-level runs failed, and record had nothing to compare. The
grade's bench patch, which expects speed grade 1 in ``ID``, was applied to
the source copy while the run was under way, so every later run of the bench
on the trial's netlists read ``ID`` with grade 0 and stopped at the first
``ID`` frame (``expected d40056460347``, ``out d40056460343``). Those items
are not counted for the trial. They show that every run of the grade's bench
reads ``ID``.

Decision. The analysis of release 1.1 (run r16) found the distance product
104 ps short at 0.833 ns, but it timed the netlist synthesized for
0.937 ns. Synthesized for 0.833 ns, the same RTL meets the clock in every
class, at placement and after routing, for 0.5% more cell area. No class
needs a fix: the pipeline, the latency of 10 cycles and the fusion loop stay
as they are, the four spare cycles stay unused, and the only RTL change of
the grade is the speed grade field of ``ID``. The fusion loop has +79.1 ps at
placement and +86.0 ps after routing at 0.833 ns.
