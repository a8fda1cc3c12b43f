r28: revision 4 with the hold fixes, to sign-off
================================================

Revision 4 was laid out again from synthesis with the three hold fixes of
the plan's section Hold cells and channel density: the input port
registers clocked 20 ps ahead of the mean, hold repair only on ends that
miss the margin, and the delay cells ``HB1xp67`` to ``HB4xp67`` open to the
hold repair alone. The sources were commit ``e4e2000`` (the hold fixes on
top of the trial of run r26), on cores 0 to 7. We ran
``make LEVEL=vfu_lp backend``, ``signoff-record`` (``signoff run
signoff/vfu_lp.toml --record``), ``own-checks``, ``own-checks-bad`` and
``hold-trace``. Sign-off said ``SIGNOFF PASS vfu_lp: 29 passed`` with the
power goal:

::

  PASS  goals        6 of 6 items passed, 0 s
  figures: ... cell_area_um2=5435.7 ... power_mw=86.513 period_ns=0.937 setup_slack_ns=0.034937 hold_slack_ns=0.008809 ... logic_power_mw=28.676
  SIGNOFF PASS vfu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, and each failed its bad input, the new check of the
SRAM clock gates included (``PASS macro clocks: 214956 port cycles checked,
18050 edges`` on the fill run).

Against revision 3
------------------

Revision 3 is the drop's layout with the metal-only change, so the drop and
``vfu_eco`` share placement, cells and channels (run r25). Power and IR drop
are estimates from the typical-only SRAM views.

=======================================  =============  =============  =============
figure (sign-off unless noted)           ``vfu_drop``   ``vfu_eco``    ``vfu_lp``
=======================================  =============  =============  =============
power at TT on the workload              155.2 mW       155.2 mW       86.5 mW
SRAM macros                              126.9 mW       126.9 mW       57.8 mW
logic (power less macros)                28.3 mW        28.3 mW        28.7 mW
clock network                            5.85 mW        5.85 mW        6.74 mW
sequential                               13.00 mW       13.00 mW       13.01 mW
combinational                            9.43 mW        9.44 mW        8.92 mW
leakage (all, TT)                        2.617 mW       2.617 mW       2.621 mW
hold cells (final layout)                1,754          1,754          224
placed cells                             36,855         36,855         35,491
cell area                                5,505.9 um2    5,505.9 um2    5,435.7 um2
channel density after the tree's repair  58.4 to 78.1%  the drop's     60.1 to 74.1%
setup at SS (func)                       +29.5 ps       +29.5 ps       +34.9 ps
setup at SS (shift)                      +561 ps        +518 ps        +432 ps
hold (FF)                                +11.9 ps       +11.9 ps       +8.8 ps
static IR drop, VDD / VSS                1.65 / 1.40%   1.65 / 1.40%   1.65 / 1.00%
utilization (floorplan check, decap      57.0%          the drop's     57.4%
stage)
clock-pin slew at TT                     32.7 ps        32.7 ps        27.1 ps
port registers from the mean (SS)        10.1 ps        10.0 ps        22.7 ps
=======================================  =============  =============  =============

The bound of 95.0 mW is met with 8.5 mW to spare. Logic power rose by
0.4 mW: the 36 gates and the larger tree that reaches them add 0.9 mW to
the clock network, and the combinational power fell by 0.5 mW, with 1,364
fewer cells. Hold at FF is 3.1 ps lower than the drop's. The hold repair now
leaves ends that meet its 12 ps margin on the global-route estimate alone,
and extraction takes up to about 4 ps off (plan, section Hold cells and
channel density). Utilization by the floorplan check is 0.4 points higher
although there are 1,364 fewer cells, because the 36 strong gates and the
delay cells are larger than what they replace.

Hold cells
----------

``make LEVEL=vfu_lp hold-trace``:

::

  post_cts on 4_2_post_cts: 155 new hold cells in 154 chains, hold margin 12 ps
  class                 mode  chains  cells area um2  min ps  med ps  corners
  register -> SI        shift     75     75     4.48    -3.1     6.6  FF:72 FF+SS:3
  register -> D         func      55     55     3.21     2.7    11.1  FF:54 above:1
  ring port -> D        func       9      9     0.52     5.7     6.5  FF:9
  scan-in port -> SI    shift      6      7     0.67   -42.7   -37.2  FF+SS:6
  register -> SRAM input func      5      5     0.29     6.3     9.2  FF:5

  global_route on 5_1_grt: 69 new hold cells in 69 chains, hold margin 12 ps
  register -> D         func      49     49     3.57     8.4    12.4  above:34 FF:15
  register -> SI        shift     15     15     1.09     5.8    11.5  FF:11 above:4

The update ports into R1, 802 cells on the drop, need none. The shift
paths between neighbouring scan flops and the scan-in ports are now the
largest classes and are left as they are (plan). At global routing 38 of
the 69 cells went to ends that the trace finds above the margin although
the repair was told to act only on ends below it. We have not found why.

Channels
--------

The channels read 60.1 to 74.1% after the tree's repair, with 0 to 39 hold
cells each, and the router closed with no violation. A trial with a partial
placement blockage of 55% over each channel (a copy of the global
placement stage) left the channels at 7 to 9%, since the placer and the
detailed placer took the blockage as a full one, and setup at global
routing was -178 ps. The limit is therefore set anew at 80% in the plan.

Not run
-------

- The hold-cell fixes on the other levels, whose layouts stay as they are.
- Stitching the chains by clock leaf, which would take most of the shift
  class.
