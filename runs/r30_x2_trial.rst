r30: trial of the derivative with 64 bricks a lane
==================================================

The derivative (``vfu_x2``, the Tulameen-VFU plan, section Derivative with 64
bricks a lane) was synthesized from its RTL patch and laid out with the
base's stages on its own outline, on cores 0 to 7 at eight threads. Each
layout was read at global routing before detailed routing started. The
runs are the working trees between commits ``45decec`` (RTL patch) and
``be30b59`` (chains ordered by clock leaf); the outline was fixed in
``05fa077``. Revision 4 (r28/r29) is the reference.

Synthesis and outline
---------------------

The first synthesis gave 31,433 cells and 6,963 registers (revision 4:
30,357 and 6,802), 5,085.7 um2 with scan flops and 5,039.1 um2 of macros.
The first layout ran on the plan's estimate, a core of 159.408 x 105.570 um.
After placement repair its cells (taps in, spares out) took 5,478.9 um2 of
10,553.6 um2 of rows, 51.9%, so the keep-outs inside the core came to
1,236 um2. The outline was then computed again for 51.0% and fixed:

=================================  =====================================
item                               value
=================================  =====================================
core                               160.272 x 106.110 um (17,006.5 um2)
die                                162.432 x 108.270 um (17,586.5 um2),
                                   1.5003:1
rows (core outside macros and      10,731.4 um2
keep-outs)
placed cells after placement       5,472.2 um2
repair, taps in, spares out
utilization by the plan's measure  51.0%
=================================  =====================================

Sign-off holds the die area as a goal from here on.

At global routing
-----------------

Two reads: the first layout on the fixed outline (chains as stitched before
the tree, revision 4's hold repair settings), and the layout with the chains
ordered by clock leaf and the setup repair's hold cells counted and sized as
described in run r31. Hold cell counts are those of each stage's repair;
the first read's global-route count missed the setup repair's own hold
cells (design review RV-16).

=====================================  ==============  ==============  ==============
figure                                 ``vfu_lp``      ``vfu_x2``      ``vfu_x2``
                                       (r28)           first           chains by leaf
=====================================  ==============  ==============  ==============
setup at SS (flow estimate)            +22.7 ps        +24.8 ps        +20.6 ps
hold at FF (flow estimate)             +12.5 ps        +12.0 ps        +12.0 ps
hold cells after the tree's repair     155             444             319
hold cells at global routing           69              not counted     42
global route overflow                  0               0               0
channel density after the tree         60.1 to 74.1%   57.5 to 76.8%   58.5 to 76.8%
=====================================  ==============  ==============  ==============

Path classes at SS on the global-route estimate of the second read
(``make LEVEL=vfu_x2 path-classes PATH_CLASSES_STAGE=5_1_grt``). No class
fails. The table read, the class that the derivative lengthens, keeps
227 ps, against about 570 ps from the plan's sum. On the final layout the
same path (lane 3, upper table) reads: clock to output 239.8 ps, then the
2:1 mux (AO32, 60 ps) and the compare and hit logic in six more levels of
small cells (372 ps in all, against the plan's 90 ps), 29.6 ps of setup and
28 ps of uncertainty, with the macro clocked only 15.6 ps ahead of
``r4_hit`` at SS. Synthesis and repair size the compare only as far as the
clock asks, so the plan's figure was that of a path sized for speed:

::

  class               failing   worst ps  levels  wire%  worst path
  fusion loop               0      106.8      14    0.7  ...r5_word[48]/QN -> ...r5_word[62]/D
  R6 to R7 products         0       20.4      23    0.9  ...r6_runner_up_count[1]/QN -> ...r7_runner_up_low[22]/D
  SRAM reads                0      226.9       6    1.1  ...g_table[0].u_brick_ram.u_macro/rd_out[33] -> ...r4_hit/D
  table read to hit         0      226.9       6    1.1  ...g_table[0].u_brick_ram.u_macro/rd_out[33] -> ...r4_hit/D
  SRAM writes               0      162.1       4    6.3  u_fill_drain.request_data_q[4]/QN -> ...u_voxel_ram.u_macro/wdata_in[4]
  west inputs               0      318.4       1    1.3  upd_valid[2] -> ...r1_valid/D
  east outputs              0      305.9       2    0.7  ...r11_record[85]/QN -> out_data[277]
  fill and drain            0       61.0       8    5.6  drain_ready -> u_fill_drain.u_drain_buffer.drain_data_q[0]/D
  SRAM clock gates          0      135.9       5    3.2  u_fill_drain.request_table_write_q/QN -> ...g_table[1].u_brick_ram.u_gate.u_icg/ENA
  all                       0       20.4      23    0.9  ...r6_runner_up_count[1]/QN -> ...r7_runner_up_low[22]/D

No RTL change was called for: the worst class is revision 4's R6 to R7
products, as on every level.

Detailed routing
----------------

The first detailed route ended with 2,678 violations after 21 rounds, 2,550
of them on M4 and V4 at the pin edges of the R0 payload macros (x = 37, 66,
109 and 137 um), and 16 at their mirrored twins. The 128-word view's M4
supply bars start 48 nm inside its pin edge (96 nm on the 64-word view), and
an M5 track runs through every pin of an R0 macro, so the router dropped V4
vias onto the pins whose M4 enclosures then broke spacing to the bars. M5
is now kept off a 0.144 um strip along each payload macro's pin edge
(``pin_strip_obstruction``), and the pins are reached on M4 from the channel.
The next route ended with 16 M1 to M4 spacing faults between the two
tables of each lane, which the snap to the 48 nm grid had left 16 nm apart;
they now stand 0.1 um apart before the snap. The third route ended with no
violation.

Power
-----

Sign-off's power check needs routed wiring, so the trial's figure comes from
the routed layout of the second read (sign-off, estimates from the
typical-only SRAM views): 88.68 mW at TT on the workload against the plan's
89 mW and the bound of 95.0 mW, 59.47 mW of it in the 24 macros (plan
59.5 mW) and 29.21 mW in the logic.

One more attempt
----------------

The tree puts the west-edge R1 registers about 11 ps after the register
mean, although they are asked for 20 ps ahead of it, so the update ports
took 217 of the 319 hold cells after the tree (median -5.7 ps before
repair). With a lead of 35 ps the class went away (161 cells after the tree,
158 at global routing), but the register arrivals spread over 47.8 ps at SS,
over the clock tree check's 40 ps, so the lead stays at revision 4's 20 ps.
The layout repeated byte for byte (DEF sha256 ``3004337d``).
