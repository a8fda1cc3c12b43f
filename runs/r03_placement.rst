r03 to r06: placed timing at SS
===============================

Placed timing is read at SS, 0.63 V and 100 C with 5% OCV, 28 ps of setup
uncertainty, scan flops swapped in and ideal clocks.

=====  ================================================  ========  =========
run    change                                            WNS (ps)  cells
=====  ================================================  ========  =========
r03    first placement                                   -202
r04    FAx1 barred, channels held at 55% by blockage     -23
r05    channel blockage removed                          +43       34,832
r06    200 ps reserve on the fusion loop in synthesis    +46.6     35,285
=====  ================================================  ========  =========

**r03.** The worst paths ran from ``r3_product_low`` to ``r4_product_plus``,
the three-input add that forms ``d*w`` and ``d*(w+1)`` at R4. Synthesis had
built it as a ripple of FAx1 cells, which repair can neither size nor
buffer. FAx1 is now on the do-not-use list of synthesis and repair, and the
add maps to MAJ and XOR cells.

**r04.** A partial blockage held the channels between facing macros at 55%
density, as the plan asks. The placer then left the channels empty, and the
read capture and fusion logic moved out of them, away from the macro pins.
The blockage was removed in r05.

**r06.** With no reserve the fusion loop had only 43 to 60 ps of slack,
which the final RTL drop would use up. Synthesis now asks for 200 ps more on
paths into ``r5_word``, for 0.8% more area. The placed loop reads +135.4 ps:

::

  Startpoint: g_lane[1].u_lane.r5_word[47]$_DFF_P_
  Endpoint: g_lane[1].u_lane.r5_word[61]$_DFF_P_
     3    3.1   57.4   97.1   97.1 v g_lane[1].u_lane.r5_word[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...
     1    0.7   20.0   44.6  740.7 v _34796_/Y (AO332x1_ASAP7_75t_L)

The R2 product path (review finding DR-3) reads +106.2 ps, from
``r3_product_low[4]`` to ``r4_product_plus[15]``. The worst path of r06 is
the distance multiply from ``r6_reciprocal`` to ``r7_distance_part`` at
+46.6 ps.

Open after r06:

- The channels hold 51 to 71% of their area in cells before the clock tree,
  above the plan's 55% (finding DR-10). Routing of r08 is clean, so the
  figure was left as it is.
- Global route was tried on the placed layout only as an estimate. It left
  no overflow, with 20.7% of tracks used.
