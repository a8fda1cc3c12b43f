r34: the derivative signed off on its outline at 51%
====================================================

The layout of run r33, completed with ``make LEVEL=vfu_x2 backend`` on
cores 0 to 7 at eight threads (commit ``4738ac4``), then ``signoff run
signoff/vfu_x2.toml --record`` and, in a run of its own, ``make
LEVEL=vfu_x2 signoff-level SIGNOFF_FLAGS=--release``: SIGNOFF PASS with the
release bars, 30 checks passed, with the power goal of 95.0 mW and the die
area goal, and every project check passing and failing its bad input
(floorplan check with the new port delay section among them). Detailed
routing ended with no violation. DEF sha256 ``b797d219``. Power and IR
drop rest on the typical-only SRAM views and are estimates.

Against release 1.5
-------------------

==================================  ======================  ======================
figure                              r31 (= r32)             r34
==================================  ======================  ======================
die                                 162.432 x 108.270 um    156.330 x 104.220 um
                                    (17,586.5 um2)          (16,292.7 um2)
core                                160.272 x 106.110 um    154.170 x 102.060 um
                                    (17,006.5 um2)          (15,734.6 um2)
utilization, our measure            45.7%                   51.3% (51.4% in the
(placement repair, spares out)                              floorplan check)
utilization over the rows           51.0%                   58.1%
utilization, sign-off's             63.3%                   68.5%
channels after the tree's repair    58.0 to 76.1%           61.8 to 72.4%
wire length (sign-off)              305,893 um              303,342 um
cells after synthesis               31,433                  31,433
placed cells (sign-off)             36,630                  36,532
cell area (sign-off)                5,588.4 um2             5,599.8 um2
SLVT share (project check)          7.0%                    8.2%
hold cells after the tree           102                     88
hold cells at global routing        137                     55
update and fill port cells          0 and 104               0 and 0
(trace, tree and global route)
setup at SS (func)                  +35.6 ps                +81.4 ps
hold at FF (func and shift)         +7.7 ps                 +9.2 ps
setup at SS (shift)                 +416 ps                 +513 ps
power at TT on the workload         88.73 mW                88.78 mW (goal 95.0)
macros                              59.47 mW                59.47 mW
logic (power less macros)           29.26 mW                29.31 mW
clock network                       6.76 mW                 6.75 mW
sequential / combinational          13.30 / 9.21 mW         13.29 / 9.27 mW
leakage (all)                       3.14 mW                 3.14 mW
static IR drop VDD / VSS            1.04% / 0.93%           0.99% / 0.93%
clock skew / latency (sign-off)     35.2 / 252 ps           34.7 / 251 ps
register spread at SS (tree check)  35.0 ps                 38.6 ps (limit 40)
port registers from the mean, SS    within 28.7 ps          within 26.8 ps
clock-pin slew at TT                28.9 ps                 25.3 ps
coverage lines / branches           99.8 / 99.5%            99.8 / 99.5%
mutants all / control               29 of 30 / 17 of 20     29 of 30 / 17 of 20
==================================  ======================  ======================

Setup improved by 46 ps: the worst path is the same kind (R7 distance
parts into R8 in lane 1), and the smaller outline shortened the lanes'
wires. The setup repair at global routing, which now ends at +60.8 ps
rather than +25.2 ps, found less to do and added 55 hold cells rather
than 137. Power is unchanged within 0.05 mW, as the plan expected: the
macros dominate, and the 358 delay cells and shorter wires offset each
other. The worst VDD drop sits at a table memory of lane 0 (6.92 mV).

Hold cells by class
-------------------

``make LEVEL=vfu_x2 hold-trace`` on this layout:

=================================  ============  ============
class                              after tree    global route
=================================  ============  ============
register to D (func)               30            42
register to SI (shift)             52            12
ring port to D                     3             0
register to SRAM input             2             0
scan-in port to SI                 1             0
scan control port to D             0             1
update and fill ports to D         0             0
all                                88            55
=================================  ============  ============

One traced cell at global routing reads above the margin (a shift path
into a spare flop), against 4 in run r31. A second sample of the same
flow, on a core one row taller (379 rows, scratch clone), again gave no
cell and no resized buffer in the update and fill port classes at either
stage, and one scan-in cell after the tree, but 134 and 138 hold cells in
all: the functional register classes still move with placement.

What was not run: ``make mtbf`` and ``macro-clock-check`` depend on the RTL
alone, which did not change since run r31.
