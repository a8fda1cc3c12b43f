r20: the 1,200 MHz grade signed off
===================================

``vfu_1200`` was built by ``make LEVEL=vfu_1200 backend`` and ``eco`` from
the sources of commit ``dcfc742``: revision 3 with the speed grade field of
``ID`` set, synthesized at 0.833 ns and laid out on the base's floorplan by
the drop's flow, unchanged. The ECO stage found no violation and left the
routed layout as it was. ``signoff run signoff/vfu_1200.toml --release`` then
gave SIGNOFF PASS with 30 checks passing, and the record check passed on the
row that a ``--record`` run of the same layout had written.

==========================================  ============  ============
figure                                      ``vfu_eco``   ``vfu_1200``
==========================================  ============  ============
``clk`` period                              0.937 ns      0.833 ns
setup, func SS                              +30.2 ps      +41.8 ps
setup, shift SS                             +492 ps       +507 ps
hold, func FF / SS                          +12.8 ps      +11.7 / +28.1 ps
port registers from the mean clock, SS      6.0 ps        8.8 ps (limit 41.65)
clock-pin slew at TT                        27.7 ps       29.4 ps
synthesized cells (sign-off's count)        30,557        30,499
logic cells in the final layout             36,462        35,874
SLVT share of cells                         6.1%          5.1%
SLVT share of logic-cell leakage at TT      76.1%         68.6%
logic-cell leakage at TT (Liberty)          25.2 uW       21.9 uW
utilization, placed                         56.2%         56.3%
power at TT on the workload (estimate)      155.9 mW      174.0 mW
of which in the SRAM macros                 126.9 mW      142.4 mW
static IR drop, VDD / VSS (estimate)        1.65 / 1.40%  1.85 / 1.57%
latency, spread                             10, 0         10, 0
coverage, lines / branches                  99.8 / 99.5%  99.8 / 99.5%
mutants, all / control                      29/30, 17/20  29/30, 17/20
==========================================  ============  ============

Sign-off's summary of the grade, as release run r21 printed it again on the
same layout::

  PASS  bench        16 of 16 items passed, 101 s
  PASS  slack        36 of 36 items passed, 118 s
  PASS  frozen       4 of 4 items passed, 124 s
  PASS  equiv        6 of 6 items passed, 124 s
  PASS  mutants      2 of 2 items passed, 380 s
  PASS  clocks       16 of 16 items passed, 423 s
  PASS  power        4 of 4 items passed, 431 s
  PASS  ir           2 of 2 items passed, 473 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fusion loop, R5 to R5, has +124.8 ps at func SS in sign-off (lane 3,
``r5_word[4]`` to ``r5_word[12]``), so the one-cycle loop needed no change.
The worst setup path is lane 2's runner-up product, R6 to R7
(``r6_runner_up_count[0]`` to ``r7_runner_up_low[23]``, +41.8 ps), with the
lane 1 distance product 9 ps behind it. The worst hold is inside the fill skid
buffer (+11.7 ps at FF). The flow's extraction read +36.9 ps at SS, 4.9 ps
under sign-off. The repair after the tree added 797 hold buffers.

The grade's bench is revision 3's with ``grade/bench.patch``, which changes
four lines, all for the speed grade field of ``ID``:

- ``tb/vfu_model.sv``, the ``ID`` read data: ``2'b00`` to ``2'b01`` in bits 3:2.
- ``tb/vfu_tb_tests.svh``, the expected ``ID`` in the ring test, in the read
  under traffic and in the freeze test: low byte ``8'h40`` to ``8'h44``.

Every one of revision 3's twelve runs, with its tests, seeds and length, ran
on the grade with ``+period_ns=0.833`` added.

By class of path, after placement with ideal clocks and after routing with
the flow's extraction (``make LEVEL=vfu_1200 path-classes``):

==================  ===========  ===========
class               placed, ps   routed, ps
==================  ===========  ===========
fusion loop         +101.9       +109.9
R6 to R7 products   +25.4        +36.9
SRAM reads          +150.1       +175.8
SRAM writes         +202.0       +122.8
west inputs         +359.5       +225.8
east outputs        +201.7       +131.2
fill and drain      +37.2        +53.1
core registers      +92.7        +78.7
input to output     no path      no path
==================  ===========  ===========

The clock tree check passed at SS, TT and FF. At SS the ``clk`` registers
arrive from 227.9 to 244.1 ps (16.2 ps of spread), the 803 port registers lie
within 9.5 ps of the mean, and the 36 SRAM clock pins lead the registers by
38.6 to 56.4 ps. The project's other checks passed and each failed its bad
input: scan shift through all 17 chains (866 shifts), reset X on the RTL and
the final netlist, SLVT share, the floorplan and scan check, and the frozen
floorplan check (the 20 macros and 32,449 grid wires and vias equal the
base's final layout). ``make LEVEL=vfu_1200 vt-leakage`` gave the leakage
figures, from the mean of each cell's state-dependent Liberty leakage at TT.

Power rises by 18.1 mW, 11.6%, for 12.5% more clock rate, and 15.5 mW of it
is in the SRAM macros, whose configured power the grade's limits scale to
the rate. The worst drop of each rail lies at the same macro as on
revision 3 (the lane 0 brick table for VDD, a lane 0 payload macro for VSS),
1.15 points inside the 3% limit.

What failed on the way. The first sign-off run of the layout failed power and
IR, because the power workload was still named ``test=workload`` and the
grade's runs all carry ``+period_ns=0.833``, and record, which had no row for
the new level. The workload now names the run with its period, and a
``--record`` run wrote the row. Sign-off's RTL check leaves 464 of its 23,420
compare points (partial-product registers of R3) to 20,000 random cycles, as
on the other levels. The flow's own equivalence check proves the stitched
netlist of the grade equal to its RTL in full (``make LEVEL=vfu_1200
equiv-ci``).

.. image:: ../doc/images/final_1200.png
   :width: 600
