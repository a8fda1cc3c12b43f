r31: the derivative with 64 bricks a lane signed off
====================================================

``vfu_x2`` at commit ``ee593dd`` (its sources; ``2f883f2`` adds this run's
record), laid out with ``make LEVEL=vfu_x2 backend`` on cores 0 to 7 at eight
threads, then ``signoff run signoff/vfu_x2.toml --record``: SIGNOFF PASS, 29
checks passed, with the power goal of 95.0 mW and the die area goal. The
layout repeats byte for byte (DEF sha256 ``0e70c9a1``). Power and IR drop
rest on the typical-only SRAM views and are estimates.

Against revision 4
------------------

==================================  ======================  ======================
figure                              ``vfu_lp`` (r28/r29)    ``vfu_x2`` (r31)
==================================  ======================  ======================
cells after synthesis               30,337                  31,433
placed cells (sign-off)             35,491                  36,630
registers                           6,802                   6,963
cell area (sign-off)                5,435.7 um2             5,588.4 um2
macros, macro area                  20, 4,017.7 um2         24, 5,039.1 um2
die                                 144.612 x 96.390 um     162.432 x 108.270 um
                                    (13,939.2 um2)          (17,586.5 um2)
utilization, our measure            57.4% of the core       51.1% of the rows,
                                    outside macros          without spares
utilization, sign-off's             71.3%                   63.3%
power at TT on the workload         86.51 mW                88.73 mW (goal 95.0)
macros                              57.84 mW                59.47 mW
logic (power less macros)           28.68 mW                29.26 mW
clock network                       6.74 mW                 6.76 mW
sequential / combinational          13.01 / 8.92 mW         13.30 / 9.21 mW
leakage (all)                       2.62 mW                 3.14 mW
hold cells after the tree           155                     102
hold cells at global routing        69                      137
setup at SS (func)                  +34.9 ps                +35.6 ps
hold at FF (func and shift)         +8.8 ps                 +7.7 ps
setup at SS (shift)                 +432 ps                 +416 ps
static IR drop VDD / VSS            1.65% / 1.00%           1.04% / 0.93%
channels after the tree's repair    60.1 to 74.1%           58.0 to 76.1%
wire length                         290,801 um              305,893 um
clock skew / latency / SRAM slew    34.5 / 272 ps /         35.2 / 252 ps /
                                    27.1 ps                 28.9 ps
coverage lines / branches           99.8 / 99.5%            99.8 / 99.5%
mutants all / control               28 of 30 / 17 of 20     29 of 30 / 17 of 20
==================================  ======================  ======================

The macros draw what the plan predicted (59.5 mW): the payload banks are
clocked in the same cycles as revision 4's, the two table memories of a
lane together in the cycles that revision 4's one was, and the four more
macros add their leakage and the specification's 0.3 mW each. The logic
draws 0.6 mW more, from 161 more registers and the larger core's wires and
leakage. IR drop falls on the larger grid; the worst VDD point is a clock
buffer, the worst VSS point a table memory of lane 0.

Hold cells by class
-------------------

``make LEVEL=vfu_x2 hold-trace`` on the final layout, and on the same layout
with the chains as stitched (a scratch build with ``scan_order_by_leaf`` at
0 and nothing else changed; design review RV-15), with revision 4's trace
of run r28 beside them (its old trace method, which routed the block again):

===================================  ===========  ===========  ===========
class                                ``vfu_lp``   ``vfu_x2``   ``vfu_x2``
                                     (r28)        as stitched  by leaf
===================================  ===========  ===========  ===========
after the tree: register to SI       75           180          47
after the tree: scan-in port to SI   7            1            3
after the tree: functional           73           37           54
after the tree, all                  155          218          104
global routing: register to SI       15           45           17
global routing: scan-in port to SI   0            0            1
global routing: update ports         0            11           88
global routing: other functional     54           43           31
global routing, all                  69           99           137
shift classes, both repairs          97           226          68
every hold cell                      224          317          241
===================================  ===========  ===========  ===========

The trace counts 104 cells after the tree where the stage's log counts 102
(239 in all by the logs); we have not looked into the two. Links between
clock leaves fell from 2,293 to 806. The update ports' 88 cells at global
routing are the repair's choice: on the stitched layout the repair after
the tree resized the ports' input buffers into delay cells, and on the
ordered one it inserted cells in front of them, whichever the setup repair
had left it. Of the traced cells 1 after the tree and 3 at global routing
read above the margin in the trace, which now keeps the stage's routes
(RV-16); on revision 4 none did.

Checks
------

- Sign-off: lock, design, bench (16 items, all twelve runs), coverage,
  mutants, gatesim (24), rtl, equiv, structure, crossings, size, placement,
  frozen (ports and pin order against the base's final layout), macros,
  grid, routing (0 violations), drc, lvs, corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions, power, ir and goals
  passed.
- ``make LEVEL=vfu_x2 floorplan-check``: outline 1.500, 51.1% of the rows
  without spares; 24 macros; keep-outs; pins; layers; 17 chains of 413 to
  414 flops; 40 spare clusters with 7 ring_clk flops, worst reach 28.0 um;
  decap 13.32 / 4.78 / 1.77 pF against 11.0 / 4.1 / 1.4.
- Clock tree check at SS, TT and FF: skew spread 38.7 ps at SS, 40 SRAM
  clock pins with a lead of 43.7 to 52.2 ps at SS and slew of 31.7 ps at
  most, port registers within 28.7 ps of the mean (window 46.9 ps).
- ``make LEVEL=vfu_x2 macro-clock-check``: 238,840 and 285,800 port cycles
  (fill and workload runs) with every macro clock edge in an enabled cycle;
  it fails all three bad copies.
- ``make mtbf LEVEL=vfu_x2``: every line passes (early reset over two
  stages, as revision 4).
- Own checks and their bad inputs ran again in the release run (r32).
