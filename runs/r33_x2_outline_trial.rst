r33: trial of the derivative on the outline at 51%
==================================================

``vfu_x2`` on the outline of the plan, section Derivative with 64 bricks a
lane (core 154.170 x 102.060 um, die 156.330 x 104.220 um), with its update,
fill and scan inputs buffered by fixed delay cells, at commit ``4738ac4``.
Its RTL and synthesis are those of run r31. It was laid out with ``make
LEVEL=vfu_x2 decap flow`` on cores 0 to 7 at eight threads and read at
global routing, with ``make LEVEL=vfu_x2 hold-trace`` and ``path-classes``
at that stage, before detailed routing started. A control run in a scratch
clone, the same commit with ``port_delay_ports`` empty and nothing else
changed, ran beside it on cores 8 to 14.

Outline
-------

Placement repair gave 5,488.8 um2 of cells (taps in, spares out; 90.0 um2
of spares besides), 16.6 um2 more than run r31, mostly the 358 delay cells
in place of port buffers. That reads 51.3% of the core outside the macros
(placement report) and 51.4% in the floorplan check at the decap stage, so
the outline stays as sized and is fixed here. The rows hold 9,452.4 um2, so
the cells fill 58.1% of them (51.0% on release 1.5's outline).

At global routing
-----------------

==========================================  ===================  ===================
figure                                      r31 (release 1.5)    r33
==========================================  ===================  ===================
core                                        160.272 x 106.110    154.170 x 102.060
global route overflow                       0                    0
wire length at global routing               385,043 um           382,435 um
setup at SS after the repair (estimate)     +25.2 ps             +60.8 ps
hold at FF after the repair (estimate)      +12.0 ps             +12.0 ps
hold cells after the tree                   102                  88
hold cells at global routing                137                  55
channels after the tree's repair            58.0 to 76.1%        61.8 to 72.4%
==========================================  ===================  ===================

No class fails at SS on the global-route estimate (``path-classes
PATH_CLASSES_STAGE=5_1_grt``). The west inputs keep +231.3 ps with the
delay cell in each path:

::

  class               failing   worst ps  levels  wire%  worst path
  fusion loop               0      134.0      12    0.8  ...r5_word[26]/QN -> ...r5_word[29]/D
  R6 to R7 products         0       80.1      20    0.9  ...r6_reciprocal[4]/QN -> ...r7_distance_part[18]/D
  table read to hit         0      231.9       6    1.0  ...g_table[0].u_brick_ram.u_macro/rd_out[32] -> ...r4_hit/D
  SRAM writes               0      151.9       8    4.2  ...r1_valid/QN -> ...g_bank[3].u_voxel_ram.u_macro/ren_in
  west inputs               0      231.3       3    1.7  upd_valid[1] -> ...r1_valid/D
  east outputs              0      306.7       2    1.1  ...r11_record[26]/QN -> out_data[26]
  fill and drain            0      107.3      13    3.4  ...r1_valid/QN -> u_fill_drain.u_fill_skid.fill_ready_q/D
  SRAM clock gates          0      121.5       6    4.0  ...r1_valid/QN -> ...g_bank[2].u_voxel_ram.u_read_gate.u_icg/ENA
  all                       0       60.7      23    0.9  ...r7_distance_part[7]/QN -> ...r8_distance[26]/D

The router then reported 12.3% of the die above what detailed routing can
fill at its tightest spot (10.4% in r31, which routed clean). Detailed
routing was started on this read.

Update-port hold (design review RV-21)
--------------------------------------

Timing of run r31's databases showed the cause (plan, section Hold at the
update and fill ports). On its global routes at FF, the reference register
of the port budgets is clocked between 146.0 ps early and 169.9 ps late,
and the update port registers 7.5 ps before the register mean. The hold
report of a port path launched at 146.0 ps and captured at 158.8 ps, which
the trace reported as 9 ps of skew. In the final layout the same registers
sit 12.8 ps before the mean at FF and 26.4 ps at SS, so they are early as
asked.

The port buffers by master after each repair, and the hold trace's cells
in the class, with and without the fixed delay cells on the same outline:

=====================================  ======================  ======================
figure                                 control (no fixed cell)  r33
=====================================  ======================  ======================
port buffers after placement repair    411 BUFx3, 3 larger     358 HB4xp67, 54 BUFx3,
                                                               2 larger
port buffers after the tree's repair   193 HB3, 121 HB4,       358 HB4xp67, 26 BUFx3,
                                       22 HB2, 15 HB1,         26 BUFx2, 2 HB2,
                                       35 BUFx3, 26 BUFx2      2 larger
update and fill port cells (trace)     0 and 0                 0 and 0
scan-in port cells (trace)             5 and 0                 1 and 0
all hold cells, tree and global route  113 and 94              88 and 55
=====================================  ======================  ======================

Without the fixed cells the repair after the tree resized 351 of the 358
buffers to delay cells of four sizes and added no cell in the class. In
run r31 the repairs resized most of them as well (141 to HB2xp67, 74 to
HB3xp67 in the final layout) and added 88 cells behind them at global
routing. With them the
repairs leave the 358 cells alone. Before the repair after the tree the
worst update or fill path held +19.6 ps at FF (placement estimate), and
before the repair at global routing +20.2 ps (global-route estimate), both
above the 17 ps that design review D-18 asked for. The scan inputs held
+12.8 and +16.6 ps, and one chain head took a one-stage delay cell after
the tree (11.2 ps before the repair in the two-corner session).

What did not run here: power and IR drop need the routed layout; they come
from sign-off on the same layout (run r34).
