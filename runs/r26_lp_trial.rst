r26: revision 4 trial, SRAM clock gates and the four-flop reset synchronizer
===========================================================================

Revision 4 (``vfu_lp``, the Tulameen-VFU plan, section Revision 4) was laid
out from synthesis on the base's floorplan with revision 3's flow, the gates'
master swap and the macro lead through the gates (commit ``82e2f2a``, and
its working tree before it), on cores 0 to 7. We read the layout at global
routing before detailed routing started, then finished it with
``make LEVEL=vfu_lp backend`` and ran sign-off's power, slack, clock,
electrical, placement and routing checks on it
(``signoff run --only ... --out build/signoff/lp_trial1``). Revision 3's
layouts (r25) are the reference.

Two first runs stopped in the tree stage. With the lead set on the gates'
clock pins, the tree builder timed the SRAM pins behind them as ideal
(CTS-0940). The lead now stays on the SRAM pins, as in revision 3, and the
builder builds it at the gates.

At global routing
-----------------

=====================================  ==============  ==============
figure                                 ``vfu_drop``    ``vfu_lp``
=====================================  ==============  ==============
setup at SS (flow estimate)            +21.1 ps        +22.7 ps
hold at FF (flow estimate)             +12.4 ps        +12.5 ps
hold cells after the tree's repair     1,228           1,023
hold cells at global routing           517             704
global route overflow                  0               0
channel density after the tree         58.4 to 78.1%   60.7 to 74.7%
=====================================  ==============  ==============

Path classes at SS on the global-route estimate (``make LEVEL=vfu_lp
path-classes PATH_CLASSES_STAGE=5_1_grt``). No class fails. The new class
is the gates' functional enables, and its worst path comes from the fill and
drain engine's command register:

::

  class               failing   worst ps  levels  wire%  worst path
  fusion loop               0      106.8      11    1.5  ...r5_word[53]/QN -> ...r5_word[61]/D
  R6 to R7 products         0       24.4      22    0.7  ...r6_reciprocal[2]/QN -> ...r7_distance_part[20]/D
  SRAM reads                0      287.6       4    6.0  ...u_voxel_ram.u_macro/rdata_out[44] -> u_fill_drain.push_data_q[44]/D
  SRAM writes               0      164.1       5    3.7  u_fill_drain.command_onehot_q[1]/QN -> ...u_voxel_ram.u_macro/ren_in
  SRAM clock gates          0      119.6       5    3.7  u_fill_drain.command_onehot_q[1]/QN -> ...u_read_gate.u_icg/ENA
  all                       0       22.0       5    9.2  scan_en -> g_lane[1].u_lane.u_gate_r8.u_icg/SE

The 36 gates took ``ICGx8DC_ASAP7_75t_SL`` at the scan swap. The placer put
each within 4.2 um of its SRAM clock pin (1.9 um on average, measured from
the gate's box to the pin's on the final layout).

Power
-----

Sign-off's power check needs extracted wiring, and it refused the global
route DEF ("extraction found no routed net"), so the trial had no power
figure of its own before routing. The plan's estimate from the views and the
workload's duty was 86 mW. The duty comes from a simulation of the RTL
workload with a probe that counted the enables over the 3,000-cycle stretch:
777, 725, 723 and 743 reads and 764, 708, 713 and 728 writes on four sampled
banks, and 3,000 of 3,000 cycles on the brick tables. Sign-off's power check
on the routed layout then gave (estimates, typical-only SRAM views):

==============================  ============  ============
figure at TT on the workload    ``vfu_eco``   ``vfu_lp``
                                (r25)         (r26)
==============================  ============  ============
power                           155.2 mW      86.85 mW
macros                          126.9 mW      57.8 mW
logic (power less macros)       28.3 mW       29.0 mW
clock network                   5.85 mW       6.56 mW
sequential                      13.0 mW       13.0 mW
combinational                   9.44 mW       9.46 mW
leakage (all)                   2.62 mW       2.61 mW
==============================  ============  ============

The 20 macros' instance power is 37.4 mW against 37.0 mW from the duty
(22.5 mW of gated payload clocks, 11.5 mW of brick table clocks, 2.6 mW of
leakage and 0.45 mW on their other pins), and the 36 gates draw 0.36 mW.
The clock network grows by the gates and by 94 more buffers in the ``clk`` tree
(729 against the drop's 635), which now also reaches the 36 gates.

Clock tree
----------

The clock tree check passed at every corner. The SRAM clock pins lead the
register mean by 41.4 to 50.1 ps at SS (revision 3: 37.7 to 54.8 ps), and
their slew is 30.0 ps at SS, 21.3 ps at TT and 16.8 ps at FF. The check now
holds them to the tree's 50 ps target, and the drop's ungated pins read
38.0 ps at SS.

The routed layout had setup +36.3 ps and hold +11.5 ps in sign-off, and the
checks run passed.

Synchronizer MTBF
-----------------

``make mtbf LEVEL=vfu_lp`` measured the fits again (12 min 26 s on three
threads, the same fits as run r22) and read the reset synchronizers' depths
from revision 4's RTL (``u_rst_sync``: 4 flops, ``u_ring_rst_sync``: 3). Every
line passes:

::

  PASS u_rst_sync.early_reset 1067 MHz: ... t_r 1564 ps over 2 stage(s), tau 20.79 ps (data rise), T_w 4.37 ps, MTBF 5.06e+31 s (1.60e+24 years)
  PASS u_rst_sync.early_reset 1200 MHz: ... t_r 1356 ps over 2 stage(s), ... MTBF 2.03e+27 s (6.43e+19 years)
  PASS mtbf: every synchronizer meets the bar

``make mtbf-bad LEVEL=vfu_lp`` failed the ring reset line with tau stretched
25 times, as it must. On the base level the report is unchanged, and the
early output still fails there.

Not run
-------

- A power figure from the placed netlist (above).
- The function checks, which the bench patch of revision 4 needed first;
  they ran on the final layout (run r28).
