r37: the 1,333 MHz grade signed off
===================================

``vfu_1333`` was built from commit ``d72b6f1`` by ``make LEVEL=vfu_1333
grade1333-src``, ``backend`` and ``floorplan-check`` on cores 0 to 7 at
eight threads (5 min 0 s), with the four-flop handshake receivers and the
crossing bound of 750 ps that the trial (run r36) lacked. Later commits
up to the release's ``4fe6b3d`` change no value that the grade's build
reads (the shift constraints name the crossing bound in place of the
number 937). ``make
LEVEL=vfu_1333 signoff-record`` wrote the grade's row, and ``make
LEVEL=vfu_1333 signoff-level SIGNOFF_FLAGS=--release`` then ran the ECO
stage (no violation, the routed layout stands), ``signoff run --release``
and the project's checks with their bad inputs, in 22 min 13 s:

::

  PASS  frozen       4 of 4 items passed, 112 s
  PASS  slack        36 of 36 items passed, 112 s
  PASS  bench        16 of 16 items passed, 390 s
  PASS  power        4 of 4 items passed, 441 s
  PASS  ir           2 of 2 items passed, 501 s
  PASS  mutants      2 of 2 items passed, 550 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS vfu_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks on bad inputs: every check failed its bad input

The frozen check holds ports, pins, pin order and outline to revision 4's
final layout, and the project's frozen floorplan check its 20 macros and
supply grid. ``make LEVEL=vfu_1333 mtbf`` passed all 21 lines, those at
1,333 MHz as the plan gives them, and ``mtbf-bad`` failed as it must.

Against revision 4 and the 1,200 MHz grade
------------------------------------------

The columns of ``vfu_lp`` and ``vfu_1200`` come from release run r35 (their
layouts are those of r32). Path classes are at SS with the flow's
extraction of the final layout (``flow/path_classes.tcl`` on ``6_final``).
Power is at TT on the workload, each level at its own clock, and power and
IR drop are estimates from the SRAMs' typical-only views.

=======================================  ==================  ==================  ==================
figure                                   ``vfu_lp``          ``vfu_1200``        ``vfu_1333``
=======================================  ==================  ==================  ==================
``clk`` period                           0.937 ns            0.833 ns            0.750 ns
setup, func SS (sign-off)                +34.9 ps            +34.7 ps            +24.1 ps
setup, shift SS (sign-off)               +432 ps             +509 ps             +470 ps
fusion loop (flow extraction)            +112.3 ps           +87.4 ps            +122.9 ps
R6 to R7 products                        +27.5 ps            +30.9 ps            +30.4 ps
SRAM reads                               +286.4 ps           +181.6 ps           +122.4 ps
table read to hit                        +332.1 ps           +310.0 ps           +160.3 ps
SRAM writes                              +167.7 ps           +126.9 ps           +82.2 ps
SRAM clock gates                         +137.1 ps           n/a                 +154.9 ps
west inputs                              +313.3 ps           +188.9 ps           +141.3 ps
east outputs                             +173.6 ps           +114.5 ps           +123.7 ps
fill and drain                           +106.3 ps           +29.2 ps            +21.6 ps
core registers                           +139.1 ps           +50.3 ps            +31.3 ps
hold, func FF / SS (sign-off)            +8.8 / +26.8 ps     +11.0 / +24.3 ps    +10.1 / +25.1 ps
hold cells in the final layout           224                 1,648               546
of which scan shift / port to R1         98 / 15             312 / 887           158 / 290
of which SRAM inputs / other             5 / 106             17 / 432            0 / 98
SLVT share (project check)               6.4%                5.3%                7.7%
synthesized cells (sign-off's count)     30,337              30,454              31,425
placed cells (sign-off)                  35,491              36,853              36,660
utilization by the plan's measure        56.5%               56.2%               57.2%
channel density after the tree           60.1 to 74.1%       65.4 to 73.6%       63.3 to 74.5%
wire length (sign-off)                   290,801 um          288,195 um          292,782 um
power                                    86.5 mW             174.8 mW            107.7 mW
of which SRAM macros                     57.8 mW             142.5 mW            71.5 mW
of which clock / sequential              6.7 / 13.0 mW       7.1 / 14.6 mW       8.3 / 16.4 mW
of which combinational / leakage         8.9 / 2.6 mW        10.6 / 2.6 mW       11.5 / 2.6 mW
static IR drop, worst rail               1.65%               1.85%               2.04% (VSS 1.24%)
clock-pin slew at TT (sign-off)          27.1 ps             33.2 ps             22.4 ps
register spread at SS (tree check)       35.3 ps             19.0 ps             30.1 ps
port registers from the mean, SS         22.7 ps             9.5 ps              20.9 ps
latency, spread                          10, 0               10, 0               10, 0
=======================================  ==================  ==================  ==================

The grade's worst setup path in sign-off is in the fill and drain class
(``drain_ready`` into the slot count), which the flow's extraction reads at
+21.6 ps. The four extra synchronizer flops cost nothing visible in timing:
the placed setup went from +19.2 to +10.1 ps and the routed from +23.2 to
+24.1 ps between r36 and r37, within the run-to-run spread of a new
synthesis. The two core handshake receivers hold four flops each, and the
core chains grew to 403 and 404 flops (872 shifts in the scan shift check).

Hold cells
----------

``make LEVEL=vfu_1333 hold-report`` sorts the 546 hold cells by path kind:
290 sit between the update ports and R1, 209 of them in the west margin.
Revision 4 needs 15 there, because its input port registers are clocked
20 ps early, which the grade keeps. ``make LEVEL=vfu_1333 hold-trace``
times the mended paths without their cells. Before the repair after the
tree, 498 ends at FF and 233 at SS were under the 12 ps margin (revision 4:
155 and 10). The update port class took 225 of those cells, at -8.5 ps at
worst and -6.3 ps at the median, with 15.0 ps of data delay and 9.5 ps of
clock skew against the port budget's reference; 184 of its paths missed at
both FF and SS. Revision 4's trace has no update port class after the tree.
We have not found why the 20 ps lead holds these paths on revision 4 and
not on the grade. The repair at global routing added 46 cells (the final
layout counts 546 in all).

A scratch build of the same commit, with the derivative's fixed port delay
cells (plan, section Hold at the update and fill ports) set for the grade
and nothing else changed, ran to global routing on cores 8 to 11 at four
threads beside the release run. Its update and fill port classes took no
cell. The repair after the tree added 278 cells (276 ends at FF and 9 at
SS under the margin, worst -7.6 ps, most of them scan shift paths into the
drain buffer), and the repair at global routing 76, so 354 against 546.
Setup on global routes read +16.8 ps against +18.6 ps in run r36. The
release keeps the grade as signed off here, and the delay cells are left
for a later change of the grade.

.. image:: ../doc/images/final_1333.png
   :width: 600

What failed on the way: the trial's decap (run r36). Nothing failed in this
build. The hand-off views were built and read back separately (run r38).
