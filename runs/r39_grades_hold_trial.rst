r39: hold in both speed grades, causes and trial
================================================

The speed grades ``vfu_1200`` and ``vfu_1333`` were read on release 1.7's
final layouts (run r38) before any change, then laid out with hold
designed in (commit ``c814319``) and judged at placement and global
routing before detailed routing started. Layout runs were pinned at eight
threads, ``vfu_1333`` on cores 0 to 7 and ``vfu_1200`` on cores 7 to 14
(``make LEVEL=... global-route``: 84 s and 76 s from synthesis).

Causes on release 1.7's layouts
-------------------------------

``make LEVEL=... port-clock`` reports the clock arrivals that the port
budgets' hold checks compare, on the tree before any repair
(``4_1_cts``), and the worst port hold paths with both clock paths.
``hold-trace`` times each repair's paths without its cells. The working
build's layouts were byte-identical to r38's (DEF sha256 ``a0305d3d``,
``cccdecea`` and ``7d5a2bf8``).

::

  clk arrival, ps (early / late)     vfu_lp          vfu_1200        vfu_1333
  FF reference register              149.3 / 173.4   148.1 / 173.1   136.0 / 159.0
  FF update port registers, mean     143.7 / 165.7   148.6 / 171.7   130.9 / 151.0
  FF all registers, mean             149.3 / 173.3   148.6 / 172.6   136.6 / 158.7
  SS reference register              258.5 / 303.7   257.4 / 303.9   235.9 / 279.4
  SS update port registers, mean     243.9 / 283.5   259.3 / 302.9   221.7 / 257.7
  SS all registers, mean             258.7 / 303.5   258.1 / 303.1   237.0 / 278.1
  worst update port hold, FF         -18.0 ps        -28.7 ps        -8.5 ps
  update ends under 12 ps, FF / SS   276 / 272       276 / 275       271 / 184
  fill ends under 12 ps, FF / SS     65 / 64         65 / 65         64 / 36

The reference register of ``at_mean_arrival`` sits near the register mean
at both corners, and its clock path shares only the root with the port
registers, so the hold check sets the reference's early arrival against a
port register's late one: a spread of 23 to 25 ps at FF and 43 to 47 ps at
SS. The 20 ps lead that revision 4 and the 1,333 MHz grade ask at SS comes
to 7.6 and 7.7 ps at FF; the 1,200 MHz grade has none. With the 8 ps hold
uncertainty, the flop's hold time (about 4.5 ps on these paths) and the
12 ps margin, an update input needs about 39 ps of data delay at FF and
had 15 to 19 ps through its port buffer (``BUFx3`` SLVT on revision 4,
``BUFx2`` RVT on the grades). Revision 4 is no better on the tree than
the 1,333 MHz grade: its worst is -18.0 ps and all 276 update ends miss
the margin.

The repairs differ. Revision 4's hold repair turned 353 of its 414 port
buffers into delay cells (173 ``HB4xp67``, 113 ``HB3xp67``, 62
``HB2xp67``, 5 ``HB1xp67``) and added 15 cells. On the 1,333 MHz grade the
same repair, with the same settings, turned 63 of them into ``HB2xp67`` or
``HB1xp67`` and padded 279 ends with new cells (225 update, 54 fill). Which
of the two the repair takes for an end is its own order, which the plan
already notes for the derivative (design review RV-21); we did not look
into it further, since the fix below takes the choice away. The
1,200 MHz grade's repair has no delay cells and padded 276 update and 66
fill ends with 657 and 169 buffers, two or three each, and at global
routing it padded 619 ends, 538 of which already met the margin at FF,
because its repair was not limited to missed ends.

The other classes of more than 20 cells on release 1.7's layouts:

- 1,333 MHz grade, shift paths into SI (128 after the tree; 36 from R1 into
  the counters, 37 inside the fill and drain buffers): chains stitched by
  location before the tree, with neighbours on branches that part near the
  root (plan, section Scan chains after the tree).
- 1,333 MHz grade, R10 to R11 (64 after the tree, 10.0 ps at worst and
  11.4 ps median before repair, FF only, 21.8 ps of skew): ends just under the margin, at the
  tree's spread between the two registers.
- 1,200 MHz grade, shift paths into SI (110 after the tree, 156 at global
  routing): as above; at global routing 135 of them above the margin.
- 1,200 MHz grade, register to register D (38 after the tree, 392 at global
  routing): 349 of the 392 above the margin, the missed-only choice.

Fixes
-----

Both grades take the derivative's fixed ``HB4xp67`` on the update, fill
and scan-in ports (358 ports; plan, section Hold at the update and fill
ports), its chain order by clock leaf after the tree, and its setup repair
with the delay cells at global routing. The 1,200 MHz grade also takes
revision 4's 20 ps port register lead, delay cells in the hold repair and
repair of missed ends only. Its SRAM clocks stay free-running, since the
gates are revision 4's RTL. The grade's settings files give each choice
with these figures.

Placement and global routing
----------------------------

::

  figure                                 vfu_1200             vfu_1333
  placed setup at SS, path classes       +41.4 ps             +15.6 ps
  setup on global routes (stage)         +18.9 ps             +10.9 ps
  setup on global routes, path classes   +18.4 ps             +12.0 ps
  hold on global routes at FF (stage)    +12.1 ps             +12.0 ps
  update / fill ends under 12 ps, tree   0 / 0                0 / 0
  worst update / fill hold at FF, tree   +21.1 / +25.2 ps     +13.9 / +23.3 ps
  hold cells after the tree              63 (1,028 in r38)    140 (500 in r38)
  hold cells at global routing           26 (620 in r38)      57 (46 in r38)
  global route overflow                  0                    0
  wire length on global routes           358,140 um           362,573 um
  channel density after the tree         64.9 to 73.8%        63.2 to 74.4%

The stage's own count at global routing read 121 for the 1,333 MHz grade:
with the delay cells open to setup repair it counts that repair's cells
too, and here the setup repair added 64 buffers net for setup before the
hold repair added 57 hold cells, the count that the trace and
``hold-report`` give.

Hold cells by class after the tree (``hold-trace``):

::

  class                       vfu_1200   vfu_1333
  register -> SI (shift)          41         72
  register -> D                   11         54
  scan-in port -> SI               2          7
  ring port -> D                   7          2
  register -> SRAM input           2          3
  fill and drain port -> D         0          1   (drain_ready, no delay cell)
  update port -> D                 0          1   (at 12.0 ps before repair)

and at global routing: 16 and 43 register to register (R1 to R2 on the
1,333 MHz grade, 32), 10 and 10 shift, and on the 1,333 MHz grade one
scan-in, one ``scan_mode`` and two SRAM inputs.

Worst setup slack by class at SS, at placement with ideal clocks and on
global routes (``flow/path_classes.tcl``); no endpoint failed:

::

  class                  vfu_1200 placed / routed   vfu_1333 placed / routed
  fusion loop                +137.1 / +105.9           +102.2 / +65.3
  R6 to R7 products           +41.4 / +18.4             +15.6 / +12.2
  SRAM reads                 +208.8 / +210.5           +103.8 / +114.6
  table read to hit          +266.1 / +302.8           +127.3 / +156.1
  SRAM writes                +177.6 / +120.1           +142.8 / +92.7
  west inputs                +167.3 / +152.2           +115.9 / +72.7
  east outputs               +185.8 / +148.3           +118.7 / +98.2
  fill and drain              +75.6 / +32.8             +17.8 / +16.5
  core registers             +123.3 / +102.1            +43.4 / +23.3
  SRAM clock gates                n/a                  +189.0 / +67.5

The west inputs keep +72.7 ps or more on global routes, against +161.5 ps
in the 1,333 MHz grade's first trial (run r36): the delay cell's cost at SS.
The record was read before detailed routing: setup positive in every class,
no overflow, channels inside the 80% limit, and no update or fill end under
the margin, so both grades went on to detailed routing unchanged (run r40).

Scan-in ports: a second attempt
-------------------------------

The scan-in ports keep a few cells (8 on the 1,333 MHz grade and 2 on the
1,200 MHz grade in the final layouts, run r40). Their chain heads are not
port registers, so they have no lead, and with the delay cell they are 1
to 5 ps under the margin at FF. A second attempt gave the 16 core chain
heads the port register lead at the tree and kept each head first when the
chains are ordered again. In a scratch clone of the same commit, laid out
to global routing at eight threads on cores 11 to 14, the scan-in class
took no cell, but the tree built with 16 more early pins put R11 about
31 ps after R10 and the repair after the tree added 460 cells (trace), 298 of them
from R10 to R11, against 140. The attempt was not adopted, and the class
is listed open with its count and cause.
