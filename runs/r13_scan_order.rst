r13: scan order against the clock tree
======================================

The hold cells of the frozen layout (r11, r12) were sorted by the kind of
path that each one delays, with the report ``make hold-report``. The repair
names every buffer that it adds, so the final layout's 2,964 hold cells are
the 2,222 of the post-tree repair and the 742 of the repair after global
routing. Each was classed by the worst FF hold path through it.

==============  ==========  ==============  ==========  ==============
class           r12 cells   r12 area (um2)  r13 cells   r13 area (um2)
==============  ==========  ==============  ==========  ==============
scan shift      1,584       125.4           243         19.5
port to R1      976         86.9            855         78.8
SRAM inputs     10          0.7             9           0.7
other           394         29.1            506         39.3
total           2,964       242.1           1,613       138.3
==============  ==========  ==============  ==========  ==============

Scan shift was the largest class, about one buffer on every scan link. The
chains were stitched by location alone, so consecutive flops mostly sat
behind different clock gates, whose branches part at the root of the tree.
The timer credits only that short common path (4.9 ps on
``r5_word[39]`` to ``r6_word[50]``), and the 5% derate on the rest of both
branches left most links at 7 to 11 ps before repair, under the repair's
12 ps margin. One ``BUFx2`` then added about 25 ps. The stitching now takes
the flops behind one clock gate in sequence inside each strip, up the west
half and down the east half as before, so a link crosses branches only where
one group ends. Chain lengths are unchanged (365, 364 and 375 flops). The
class other rose by 112 cells, all on register-to-register data paths, most
of them added by the repair after global routing in the east margin and the
central band. We have not traced why that repair found more of them.

The channel of lane 2, banks 0 and 1, held 167 hold cells after the tree,
against 2 to 57 in the others. 110 of them are lane 3's input hold cells.
Lane 3's pins lie behind lane 2's first macro on the west edge while its
pipeline lies in the south-east group, so placement pulls 41 of its 64 input
registers into that channel. A trial that moved them into the west margin
took the channel from 167 to 41 cells after the tree, but the whole design
only from 2,221 to 2,168 with 2.2 um2 more hold area, because the cells
moved rather than went away. The channel is the least dense of the eight,
so this was not adopted. We also checked the SRAM clock lead of those two
macros (53 ps at SS, inside 50 +- 20 ps) and the scan skew inside the
channel (median 0.4 ps), and neither is a cause.

Port to R1 is three buffers on every input bit of every lane. The input
delay counts from the port registers' clock and its minimum is 0, so the
early launch against the late capture leaves about 21 ps to cover. The
minimum follows from the specification's port budgets and stays.

Sign-off on the new layout passed, and the project's checks pass. Worst
paths:

::

  setup, func SS, +31.8 ps
  Startpoint: g_lane[1].u_lane.r6_top_count[0]$_DFF_P_ (clk)
  Endpoint:   g_lane[1].u_lane.r7_confidence_low[23]$_DFF_P_ (clk)
    0.3482 v g_lane[1].u_lane.r6_top_count[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    1.0894 ^ g_lane[1].u_lane.r7_confidence_low[23]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
    1.1212   data required time
    0.0318   slack (MET)

  hold, func FF, +12.9 ps (a scan link inside one gate branch)
  Startpoint: g_lane[3].u_lane.r6_word[55]$_DFF_P_ (clk)
  Endpoint:   g_lane[3].u_lane.r6_word[58]$_DFF_P_ (clk)
    0.1593 v g_lane[3].u_lane.r6_word[58]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.0129   slack (MET)

==================================  ==========  ==========
figure                              r12         r13
==================================  ==========  ==========
hold cells, final layout            2,964       1,613
hold cell area                      242.1 um2   138.3 um2
cells with taps, no fill            38,436      37,180
cell area, same cells               5,204 um2   5,103 um2
worst setup slack, func SS          +26.4 ps    +31.8 ps
worst hold slack, FF                +10.7 ps    +12.9 ps
shift setup slack, SS               +427 ps     +489 ps
port register skew                  13.3 ps     9.8 ps
power at TT (estimate)              153.4 mW    153.0 mW
static drop, VDD                    1.65%       1.65%
==================================  ==========  ==========

The stitch by gate branch ran on the base from its placed database, so the
floorplan, pins and grid are those of r11. The trial that moved lane 3's
input registers stopped after the post-tree repair and was not routed.
