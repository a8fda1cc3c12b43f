r22: synchronizer MTBF and decap capacitance by circuit simulation
==================================================================

The block crosses between ``clk`` and ``ring_clk`` through four handshake
synchronizers (``vfu_sync``, two ``SDFHx1_ASAP7_75t_R`` flops each) and two
reset synchronizers (``vfu_reset_sync``, three ``DFFHQNx1_ASAP7_75t_R``
flops each). The kit gives neither the resolution time constant tau nor the
metastability window T_w of these flops, so we measured both by simulating
the kit's own transistor netlist at SS, 0.63 V, 100 C, and computed the MTBF
of every synchronizer at 1,067 MHz and at 1,200 MHz. The same run measured
the capacitance of the decap cells, which have no Liberty view. We ran
``make decap-cap``, ``make mtbf`` and ``make mtbf-bad`` (the make include is
``flow/mtbf.mk``, the script ``flow/mtbf.py``) with ngspice 45 on four
threads: first on release 1.2's RTL, then with the third flop that design
review item S-11 gave the synchronizers on ``clk`` (section Three flops on
clk).

Bar
---

The block is one of four fuser slices on a chip, and the fleet is 10
million chips running for 10 years, which may see at most 0.01 synchronizer
failures in all. With six synchronizers in the block, each needs

    MTBF >= 4 x 6 x 10^7 x 10 years / 0.01 = 2.4 x 10^11 years = 7.6 x 10^18 s

The first pass used 16 blocks a chip (9.6 x 10^11 years) before design
review item S-10 set the count to the statement of work's four slices; the
verdicts of the first pass below are the same under either bar.

Method
------

The script reads the kit's netlist (``asap7sc7p5t_28_R.sp``, with extracted
parasitics), the BSIM-CMG model cards (``7nm_SS.pm``) and the compiled model
in place, and writes the decks under ``build/mtbf``. Each device line becomes
an instance of the compiled model without its W, since the model takes the
fin count.

- Each flop drives the load that the layouts give its first stage. The
  ``SDFHx1`` drives the A input of a ``NOR2x1`` (the synchronous reset in
  front of the second stage) and 2.7 fF, which is the largest routed wire on
  these nets in ``vfu_eco`` and ``vfu_1200`` (2.03 fF) plus a scan input. The
  ``DFFHQNx1`` drives an ``INVx1`` and 0.2 fF.
- Clock and data are ramps of 40 ps (10 to 90%). The rail powers up from
  0 V and a first clock edge stores the opposite value, so no operating
  point is needed. The run uses ``reltol=1e-6`` and a 0.5 ps step limit.
- The data-to-clock offset dt is bisected from +-60 ps until the bracket is
  below 1e-21 s, and eleven more runs are placed at dt0 + 10^-11 s to
  dt0 + 10^-17 s. Every run checks that QN ends at a rail.
- Clock-to-QN is fitted as t0 - tau ln(dt - dt0) from 3e-16 s to 3.2e-14 s
  off the balance point. Nearer than that the scan flop's delay is the
  simulator's noise, and farther out it bends towards the nominal value.
- T_w is 2 exp((t0 - t_cq) / tau), with t_cq the Liberty clock-to-QN at SS,
  so that both edges of the window count.

Each edge of each flop took 50 runs, and the four sweeps take about 15
minutes on four threads. A second run into an empty folder gave the same
fits and report to the last digit. Resolution time, fit and MTBF are in
``build/mtbf/mtbf_report.txt``, the sweeps in ``build/mtbf/sweep/*.csv``.

Fits
----

========  =========  ========  =======  =======  ============  ======  ============
flop      data edge  tau       T_w      R2       max residual  points  nominal t_cq
========  =========  ========  =======  =======  ============  ======  ============
SDFHx1    rising     22.09 ps  6.83 ps  0.99912  1.99 ps       10      116.8 ps
SDFHx1    falling    21.86 ps  3.80 ps  0.99423  5.14 ps       8       113.0 ps
DFFHQNx1  rising     20.79 ps  4.37 ps  0.99923  2.01 ps       10      84.5 ps
DFFHQNx1  falling    20.17 ps  3.80 ps  0.99973  0.78 ps       10      83.2 ps
========  =========  ========  =======  =======  ============  ======  ============

The rising data edge is the worse for both flops, and it sets every MTBF
below. Over the fit, clock-to-QN grows by about 100 ps, or 4.6 tau.

::

  fit SDFHx1 data rise: tau 22.088 ps, t0 -472.9 ps, R2 0.99912, max residual 1.99 ps, 10 points over ln(dt - dt0) -35.7 to -31.1, dt0 26.4335 ps, nominal clock-to-QN 116.8 ps
  fit DFFHQNx1 data rise: tau 20.786 ps, t0 -476.2 ps, R2 0.99923, max residual 2.01 ps, 10 points over ln(dt - dt0) -35.7 to -31.1, dt0 12.2482 ps, nominal clock-to-QN 84.5 ps

Resolution time
---------------

The resolution time of a stage is the sampling period less the first
stage's clock-to-QN, the gate in front of the second stage, the second
stage's setup, 25 ps of skew and 10 ps of wire. Liberty values are those of
the SS tables at 40 ps slews and the loads above.

=======================  ===========  =======  =======  ============
first stage, gate        clock-to-QN  gate     setup    per stage
=======================  ===========  =======  =======  ============
``SDFHx1``, ``NOR2x1``   110.2 ps     24.2 ps  33.2 ps  T - 202.6 ps
``SDFHx1``, ``NAND2x1``  110.1 ps     27.7 ps  33.2 ps  T - 206.1 ps
``DFFHQNx1``, ``INVx1``  81.9 ps      21.1 ps  17.1 ps  T - 155.1 ps
=======================  ===========  =======  =======  ============

The reset synchronizer's main output (``stage3_q``) has two stages of
resolution time, counted as the sum of the two. Its early output is taken
from ``stage2_q`` and drives the port flops of the core, so that path has
one stage only, and we list it as its own line.

The sampled signal's rate is bounded in two ways. The first pass took a
handshake signal to change at most once per period of its sending clock. A
four-phase handshake signal changes again only after the partner's answer
has come back through the sender's own synchronizer, two ring edges on the
ring side and three core edges on the core side, so the final pass bounds
it by one change per two ring periods (50 MHz) or three core periods. In
steady state it changes twice per round trip, which is 6 ring periods for
both handshakes (33.3 MHz). The verdict uses the bound, which is larger. A
reset pin is taken to change twice a millisecond (one assertion and one
release).

MTBF of release 1.2's synchronizers
-----------------------------------

==================================  ========  =======  =============  ==================  =================  ======
synchronizer                        clock     f_data   t_r ps         MTBF at 1,067 MHz   MTBF at 1,200 MHz  result
==================================  ========  =======  =============  ==================  =================  ======
``u_core_regs.u_config_req_sync``   clk       100 MHz  734 / 630      3.8e8 s (12 years)  3.0e6 s (35 days)  FAIL
``u_core_regs.u_counter_ack_sync``  clk       100 MHz  731 / 627      3.2e8 s (10 years)  2.6e6 s (30 days)  FAIL
``u_ring_node.u_config_ack_sync``   ring_clk  f(clk)   9,794          5.0e186 s           4.5e186 s          PASS
``u_ring_node.u_counter_req_sync``  ring_clk  f(clk)   9,797          5.9e186 s           5.2e186 s          PASS
``u_rst_sync``, early output        clk       2 kHz    782 / 678      2.3e15 s            1.4e13 s           FAIL
``u_rst_sync``, main output         clk       2 kHz    1,564 / 1,356  5.1e31 s            2.0e27 s           PASS
``u_ring_rst_sync``                 ring_clk  2 kHz    19,690         above 1e300 s       above 1e300 s      PASS
==================================  ========  =======  =============  ==================  =================  ======

Resolution times are at 1,067 and 1,200 MHz where they differ. The
bar is 3.0e19 s. The ring-side synchronizers sample a ``clk`` signal, so
their f_data is 1,067 or 1,200 MHz.

::

  FAIL u_core_regs.u_config_req_sync 1067 MHz: clk 1067 MHz, f_data 100 MHz (steady state 33.33), t_r 734 ps over 1 stage(s), tau 22.09 ps (data rise), T_w 6.83 ps, MTBF 3.76e+08 s (1.19e+01 years), t_r for the bar 1289 ps
  FAIL u_rst_sync.early_reset 1067 MHz: clk 1067 MHz, f_data 0.002 MHz (steady state 0.002), t_r 782 ps over 1 stage(s), tau 20.79 ps (data rise), T_w 4.37 ps, MTBF 2.33e+15 s (7.38e+07 years), t_r for the bar 979 ps
  PASS u_rst_sync.reset 1200 MHz: clk 1200 MHz, f_data 0.002 MHz (steady state 0.002), t_r 1356 ps over 2 stage(s), tau 20.79 ps (data rise), T_w 4.37 ps, MTBF 2.03e+27 s (6.43e+19 years), t_r for the bar 981 ps
  FAIL 6 synchronizer lines below the bar

Three synchronizers miss the bar at both grades, and ``make mtbf`` fails.

- The two core-side handshake synchronizers need about 1,290 ps of
  resolution time and have one core period less 203 to 206 ps. The steady
  rate of 33.3 MHz gains only ln 3 = 1.1 tau (24 ps). A third flop with the
  same gate would give 1,462 to 1,469 ps at 1,067 MHz, which meets the bar,
  but 1,254 to 1,261 ps at 1,200 MHz, which is 31 to 38 ps short at 100 MHz
  and 7 to 14 ps short at the steady rate.
- The early reset output of ``u_rst_sync`` needs 979 ps and has one core
  period less 155 ps. The main output meets the bar with two stages.

The fix went through the design review (items S-11 and S-12): a third flop
on the two core-side handshake synchronizers, as an RTL change on every
level, and the early reset output open, since its depth is fixed by the
reset edges of the interface specification.

Three flops on clk
------------------

``vfu_sync`` takes a parameter ``STAGES``, and the two receivers on ``clk``
take 3. Their resolution time is two stages, each with the reset gate in
front of the next flop. The run reused the fits of the first pass
(``flow/mtbf.py --fits``), with the four-slice bar and the protocol bound on
the rate:

==================================  ===========  =====================  =====================  ======
synchronizer                        t_r ps       MTBF at 1,067 MHz      MTBF at 1,200 MHz      result
==================================  ===========  =====================  =====================  ======
``u_core_regs.u_config_req_sync``   1,469/1,261  2.1e23 s               1.5e19 s (4.7e11 y)    PASS
``u_core_regs.u_counter_ack_sync``  1,462/1,254  1.5e23 s               1.1e19 s (3.5e11 y)    PASS
``u_ring_node.u_config_ack_sync``   9,794        1.5e187 s              1.3e187 s              PASS
``u_ring_node.u_counter_req_sync``  9,797        1.8e187 s              1.6e187 s              PASS
``u_rst_sync``, early output        782 / 678    2.3e15 s (7.4e7 y)     1.4e13 s (4.4e5 y)     FAIL
``u_rst_sync``, main output         1,564/1,356  5.1e31 s               2.0e27 s               PASS
``u_ring_rst_sync``                 19,690       above 1e300 s          above 1e300 s          PASS
==================================  ===========  =====================  =====================  ======

::

  PASS u_core_regs.u_counter_ack_sync 1200 MHz: clk 1200 MHz, f_data 50 MHz (steady state 33.33), t_r 1254 ps over 2 stage(s), tau 22.09 ps (data rise), T_w 6.87 ps, MTBF 1.09e+19 s (3.46e+11 years), t_r for the bar 1246 ps
  FAIL u_rst_sync.early_reset 1067 MHz: clk 1067 MHz, f_data 0.002 MHz (steady state 0.002), t_r 782 ps over 1 stage(s), tau 20.79 ps (data rise), T_w 4.37 ps, MTBF 2.33e+15 s (7.38e+07 years), t_r for the bar 950 ps

The handshakes meet the bar at both grades. The tightest line is the
counter acknowledge at 1,200 MHz, 8 ps of resolution time (0.36 tau) above
the bar's, so a further 8 ps of skew or wire between its flops would take it
below. The early reset output still misses and ``make mtbf`` still fails on
it; it stays open (design review S-12).

``make mtbf-bad`` reuses the fits with tau stretched 25 times, and the ring
reset synchronizer, which passes by far on the measured tau, fails:

::

  FAIL u_ring_rst_sync.reset 1067 MHz: ring_clk 100 MHz, f_data 0.002 MHz (steady state 0.002), t_r 19690 ps over 2 stage(s), tau 519.65 ps (data rise), T_w 4.37 ps, MTBF 3.27e+16 s (1.04e+09 years), t_r for the bar 23240 ps
  PASS mtbf-bad: the check failed on the stretched tau, as it must

Decap capacitance
-----------------

The capacitance between VDD and VSS of each decap cell comes from the same
netlists. The rail powers up from 0 V, rises by 10 mV in 1 ns and falls
back, and C is I / (dV/dt), the mean of the two ramps, which agree within
0.3%. A small-signal run at 1 MHz at 0.70 V gave 0.560 fF for ``DECAPx1`` and
1.134 fF for ``DECAPx2`` (R), against 0.561 and 1.135 fF from the ramps. The
area is the LEF width times the 0.27 um row.

========  ========  =====  =========  =====  =========  =============
cell      width um  TT fF  TT fF/um2  SS fF  SS fF/um2  TT fF, L / SL
========  ========  =====  =========  =====  =========  =============
DECAPx1   0.216     0.561  9.62       0.490  8.40       0.567 / 0.571
DECAPx2   0.324     1.135  12.97      0.993  11.35      1.147 / 1.156
DECAPx2b  0.324     1.176  13.44      1.034  11.82      1.188 / 1.197
DECAPx4   0.540     2.193  15.04      1.909  13.09      2.217 / 2.235
DECAPx6   0.756     3.252  15.93      2.824  13.84      3.287 / 3.314
DECAPx10  1.188     5.365  16.73      4.653  14.51      5.425 / 5.470
========  ========  =====  =========  =====  =========  =============

The R cells are listed, TT is 0.70 V and 25 C, and SS is 0.63 V and 100 C. The L and SL cells are within 2%
of the R cells at both corners (``build/mtbf/decap_report.txt``).

What was not done
-----------------

- The sweeps use one tolerance setting. A spot run at ``reltol=1e-7`` and a
  0.2 ps step moved clock-to-QN 1.5e-15 s off the balance point by 12 ps,
  because the balance point itself moves with the tolerance. tau is a slope
  within one setting and was not measured again at the tighter one.
- The fit spans two decades of offset, limited by the scan flop's noise
  below 3e-16 s. The falling edge of ``SDFHx1`` fits worst (R2 0.994, 5.1 ps).
- Only SS was simulated for the flops. Slews are fixed at 40 ps and the
  load is the worst routed wire, not each synchronizer's own net.
- The reset synchronizer's second stage is taken to resolve like the first,
  and the cascade's MTBF is that of the summed resolution time.
- The wire between the stages is the 10 ps allowance, not read from the
  routed layout.
