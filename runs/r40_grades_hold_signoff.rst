r40: both speed grades signed off with hold by design
=====================================================

``vfu_1333`` and ``vfu_1200`` were laid out from commit ``c814319``
(the trial of run r39, taken on to detailed routing unchanged) by ``make
LEVEL=... backend`` at eight threads, ``vfu_1333`` on cores 0 to 7 and
``vfu_1200`` on cores 7 to 14 (146 s and 144 s from global routing). Later
commits up to the release's change no value that either build reads.
``make LEVEL=... signoff-record`` wrote each grade's row (11 min 12 s and
12 min 43 s), and ``make LEVEL=... signoff-level SIGNOFF_FLAGS=--release``
then ran the ECO stage (no violation, the routed layouts stand), ``signoff
run --release`` and the project's checks with their bad inputs (21 min
43 s and 20 min 2 s):

::

  vfu_1333
  PASS  slack        36 of 36 items passed, 114 s
  PASS  frozen       4 of 4 items passed, 117 s
  PASS  crossings    6 of 6 items passed, 137 s
  PASS  power        4 of 4 items passed, 487 s
  PASS  ir           2 of 2 items passed, 549 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS vfu_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks on bad inputs: every check failed its bad input

  vfu_1200
  PASS  crossings    6 of 6 items passed, 106 s
  PASS  slack        36 of 36 items passed, 107 s
  PASS  frozen       4 of 4 items passed, 109 s
  PASS  power        4 of 4 items passed, 374 s
  PASS  ir           2 of 2 items passed, 453 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks on bad inputs: every check failed its bad input

The 1,200 MHz grade's crossings and ``rst_n`` are now bounded by its own
833 ps period (design review RV-24); its synthesis read the new bound and
gave 30,325 cells against 30,454. ``make LEVEL=vfu_1333 mtbf`` passed all
21 lines, as in run r37. ``make LEVEL=vfu_1200 mtbf`` failed on the two
lines of revision 3's early reset output, as it has since revision 3
(7.4 x 10^7 years at 1,067 MHz and 4.4 x 10^5 years at 1,200 MHz, one
stage of resolution; integration notes, section Synchronizer MTBF). The
grade keeps revision 3's RTL, so the layout cannot mend it, and it stays
open. Every other line passes.

Before and after
----------------

Before is release 1.7 (run r38, whose layouts of the grades are those of
runs r35 and r37), after is this run. Path classes are at SS with the
flow's extraction of the final layout (``flow/path_classes.tcl`` on
``6_final``); hold cells by class from ``make LEVEL=... hold-report`` on
the final layouts; register spread and port registers from the tree check
at SS. Power is at TT on the workload, and power and IR drop are estimates
from the SRAMs' typical-only views.

=======================================  =====================  =====================  =====================  =====================
figure                                   ``vfu_1200`` r38       ``vfu_1200`` r40       ``vfu_1333`` r38       ``vfu_1333`` r40
=======================================  =====================  =====================  =====================  =====================
hold cells in the final layout           1,648                  89                     546                    197
of which scan shift / port to register   312 / 887              53 / 7                 158 / 290              90 / 5
of which SRAM inputs / other             17 / 432               2 / 27                 0 / 98                 5 / 97
hold cells' area                         145.28 um2             5.19 um2               37.12 um2              11.50 um2
hold, func FF / SS (sign-off)            +11.0 / +24.3 ps       +8.6 / +26.2 ps        +10.1 / +25.1 ps       +10.0 / +24.2 ps
setup, func SS (sign-off)                +34.7 ps               +30.5 ps               +24.1 ps               +19.9 ps
setup, shift SS (sign-off)               +509 ps                +493 ps                +470 ps                +539 ps
fusion loop                              +87.4 ps               +101.9 ps              +122.9 ps              +68.9 ps
R6 to R7 products                        +30.9 ps               +23.3 ps               +30.4 ps               +12.5 ps
SRAM reads                               +181.6 ps              +211.0 ps              +122.4 ps              +106.5 ps
table read to hit                        +310.0 ps              +298.8 ps              +160.3 ps              +148.2 ps
SRAM writes                              +126.9 ps              +130.2 ps              +82.2 ps               +91.3 ps
SRAM clock gates                         n/a                    n/a                    +154.9 ps              +84.4 ps
west inputs                              +188.9 ps              +159.2 ps              +141.3 ps              +81.3 ps
east outputs                             +114.5 ps              +158.1 ps              +123.7 ps              +104.1 ps
fill and drain                           +29.2 ps               +44.2 ps               +21.6 ps               +18.0 ps
core registers                           +50.3 ps               +107.1 ps              +31.3 ps               +26.8 ps
power                                    174.8 mW               174.8 mW               107.7 mW               108.2 mW
of which SRAM macros                     142.5 mW               142.5 mW               71.5 mW                71.5 mW
of which clock / sequential              7.1 / 14.6 mW          7.7 / 14.6 mW          8.3 / 16.4 mW          8.9 / 16.5 mW
of which combinational / leakage         10.6 / 2.6 mW          10.0 / 2.6 mW          11.5 / 2.6 mW          11.3 / 2.6 mW
static IR drop, VDD                      1.85%                  1.85%                  2.04%                  2.04%
synthesized cells (sign-off's count)     30,454                 30,325                 31,425                 31,425
placed cells (sign-off)                  36,853                 35,163                 36,660                 36,610
utilization by the plan's measure        56.2%                  56.6%                  57.2%                  57.5%
SLVT share (project check)               5.3%                   8.1%                   7.7%                   7.5%
channel density after the tree           65.4 to 73.6%          64.9 to 73.8%          63.3 to 74.5%          63.2 to 74.4%
wire length (sign-off)                   288,195 um             281,909 um             292,782 um             286,222 um
clock-pin slew at TT (sign-off)          33.2 ps                24.6 ps                22.4 ps                25.3 ps
``clk`` tree buffers (tree check)        663                    701                    722                    748
register spread at SS (tree check)       19.0 ps                30.6 ps                30.1 ps                31.8 ps
insertion at SS (tree check)             258.3 to 277.4 ps      237.8 to 268.4 ps      226.2 to 256.3 ps      251.2 to 283.0 ps
port registers from the mean, SS         10.7 of 41.7 ps        22.5 of 41.7 ps        20.9 of 37.5 ps        25.0 of 37.5 ps
latency, spread                          10, 0                  10, 0                  10, 0                  10, 0
=======================================  =====================  =====================  =====================  =====================

Both aims on the count are met: the 1,333 MHz grade ends at 197 against
546 and the 354 of its scratch build in run r37, and the 1,200 MHz grade at
89 against half of its 1,648. The hold cells' power is small at either
count (about 0.3 uW each), and the layouts did not get cheaper in power:
the 1,333 MHz grade reads 0.5 mW more, mostly clock (its tree took 26 more
buffers and an insertion delay 25 to 29 ps longer), and the 1,200 MHz
grade the same total with 0.6 mW more clock and 0.6 mW less
combinational. The tree builder gave the 1,333 MHz grade's ``clk`` tree
nine levels against eight and the 1,200 MHz grade's 701 buffers against
663 in nine levels (its logs); we did not look into why it did so for
these placements. Setup stays positive in both modes, hold at both corners, and the
register spread and port register windows are inside their limits; the
1,200 MHz grade's lead of 20 ps shows as its larger spread.

By class
--------

The update, fill and scan-in port classes, against their aim of no cell:

::

  port class              vfu_1200 r38   vfu_1200 r40   vfu_1333 r38   vfu_1333 r40
  update ports -> R1          681             0             230             1
  fill ports                  194             0              58             0
  scan-in ports -> heads       46             2              14             8

The one update cell on the 1,333 MHz grade (``upd_data[32]``) sat at
12.0 ps before repair, on the margin. The scan-in cells come from chain
heads without a lead (run r39, where a second attempt failed). The rest of
the port to register class is the ring inputs (7 on the 1,200 MHz grade,
2 on the 1,333 MHz grade), ``drain_ready`` and ``scan_mode``, which take no
delay cell.

The other classes above about 20 cells, with their causes:

- Scan shift, 53 and 90 cells (51 and 82 of them from registers, the rest
  from the scan-in ports): shift paths between neighbouring flops that
  still hang on different clock leaves after the order by leaf, at FF
  only; before the repair after the tree their slack was +2.6 ps at worst
  and +10.1 ps median on the 1,200 MHz grade and -5.6 and +9.7 ps on the
  1,333 MHz grade, against the 12 ps margin (trace, run r39). The
  derivative with the same order keeps 65.
- Other (register to register D), 27 and 97 cells: functional ends under
  the margin at FF behind 21 to 25 ps of tree skew between launch and
  capture (median +10.8 to +11.6 ps before repair, +4.7 ps at worst); on
  the 1,333 MHz grade 54 after the tree and 43 at global routing, 32 of
  those from R1 to R2.

Hold cells that the trace dates per repair (``make LEVEL=... hold-trace``):
63 after the tree and 26 at global routing on the 1,200 MHz grade, 140 and
57 on the 1,333 MHz grade. The final count equals their sum on both.

.. image:: ../doc/images/final_1333.png
   :width: 600

.. image:: ../doc/images/final_1200.png
   :width: 600

The two pictures are the grades' new final layouts
(``doc/images/final_1333.png`` and ``doc/images/final_1200.png``, from
``make LEVEL=... final-picture``).

Hand-off
--------

``make handoff-vfu_1333`` and ``handoff-vfu_1200`` built and read back each
grade's views in the working build, and ``handoff-bad-vfu_1333`` and
``handoff-bad-vfu_1200`` refused the six damaged copies of each. The
Liberty models agree with the blocks (``build/handoff/LEVEL/accuracy.txt``):
to within 0.5, 0.4 and 0.4 ps at SS, TT and FF on the 1,200 MHz grade, and
0.6, 0.5 and 0.4 ps on the 1,333 MHz grade, in both modes.
