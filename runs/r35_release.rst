r35: release 1.6
================

Release 1.6 was built from a clean clone of commit ``9376c5d`` with an
empty build folder and an empty home. We ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-bad``.
The clone sat beside the locked limits, so sign-off compared the lock. Two
CI runs of the same commit ran from clean clones, one alone on the machine
just before the release and one beside the first part of ``make signoff``.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_x2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS make signoff: all six levels
  make signoff exit 0 in 7601 s

Every level's own checks passed, and each failed its bad input (six
levels, 55 bad-input failures in all). On ``vfu_x2`` the floorplan check's
new section counted 358 ports, each into one ``HB4xp67``, and failed the
layout with a plain buffer on ``upd_valid[0]``. The ``record`` check
compared each level's figures with ``runs/signoff.csv`` and passed, and
``vfu_x2`` met its power and die area goals. ``make signoff`` took 126 min
41 s, 14 min more than release 1.5's, partly because CI ran beside its
first 13 minutes.

Layouts
-------

=============  ==============  =====================================
level          DEF sha256      against
=============  ==============  =====================================
``vfu``        ``b6bc7da5``    r32, byte for byte
``vfu_drop``   ``3ee082d6``    r32, byte for byte
``vfu_eco``    ``e1699d0e``    r32, byte for byte
``vfu_1200``   ``a0305d3d``    r32, byte for byte
``vfu_lp``     ``cccdecea``    r32, byte for byte
``vfu_x2``     ``b797d219``    r34, byte for byte
=============  ==============  =====================================

The five earlier levels are unchanged by this release's flow changes: the
new outline and the port delay cells are the derivative's settings alone,
and the thread count that CI sets defaults to the release's eight.

Figures
-------

Sign-off's figures; power and IR drop are estimates (typical-only SRAM
views). The utilization is ours (placed cells with taps after placement
repair, spares out, over the core outside the macros), from the placement
stage's database; the floorplan check, which reads the decap stage, gives
51.5, 56.2, 56.2, 56.3, 56.5 and 51.4%.

=====================  =========  ============  ===========  ============  ==========  ==========
figure                 ``vfu``    ``vfu_drop``  ``vfu_eco``  ``vfu_1200``  ``vfu_lp``  ``vfu_x2``
=====================  =========  ============  ===========  ============  ==========  ==========
setup, func SS         +40.1 ps   +29.5 ps      +29.5 ps     +34.7 ps      +34.9 ps    +81.4 ps
setup, shift SS        +538 ps    +561 ps       +515 ps      +509 ps       +432 ps     +513 ps
hold, FF               +11.0 ps   +11.9 ps      +11.9 ps     +11.0 ps      +8.8 ps     +9.2 ps
power at TT            152.8 mW   155.2 mW      155.2 mW     174.8 mW      86.5 mW     88.8 mW
SRAM power             126.9 mW   126.9 mW      126.9 mW     142.5 mW      57.8 mW     59.5 mW
IR drop, VDD           1.63%      1.65%         1.65%        1.85%         1.65%       0.99%
placed cells           33,711     36,855        36,855       36,853        35,491      36,532
cell area (um2)        5,049.6    5,505.9       5,505.9      5,533.2       5,435.7     5,599.8
die area (um2)         13,939.2   13,939.2      13,939.2     13,939.2      13,939.2    16,292.7
utilization (ours)     51.2%      56.0%         the drop's   56.2%         56.5%       51.3%
SLVT (project check)   3.7%       6.6%          6.6%         5.3%          6.4%        8.2%
clock-pin slew, TT     33.1 ps    32.7 ps       32.7 ps      33.2 ps       27.1 ps     25.3 ps
=====================  =========  ============  ===========  ============  ==========  ==========

The README's SLVT row had carried 5.4, 5.4, 5.1 and 4.4% for the drop,
revision 3, the grade and the derivative, which no project check of
releases 1.5 or 1.6 gave; it now carries this run's figures.

Hand-off
--------

``make handoff`` took 2,534 s (exit 0) and read back every view of the six
levels, spare maps included; ``make handoff-bad`` then refused all 36
damaged views (six kinds on each level) in 137 s (exit 0):

::

  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back
  handoff vfu_lp: every view read back
  PASS spare map: 860 rows, one for each spare cell of build/x2/flow/6_final.def
  handoff vfu_x2: every view read back
  FAIL spare map: 859 rows for 860 spare cells, missing ['spare_7_4_xor2x1_0_0'], extra []
  the read-back refused a spare map short of one row, as it must

CI
--

``.ci/run`` on clean clones of ``9376c5d``, the six levels side by side on
cores 0 to 14 (the derivative, revision 4 and the grade on three cores
each, the drop, revision 3 and the base on two):

=============  ======================  =====================================
level          alone (idle machine)    beside ``make signoff``
=============  ======================  =====================================
base floorplan 0 min 41 s              0 min 43 s
``vfu``        8 min 16 s              10 min 17 s
``vfu_drop``   9 min 9 s               11 min 39 s
``vfu_eco``    6 min 46 s              7 min 18 s
``vfu_1200``   8 min 10 s              10 min 41 s
``vfu_lp``     8 min 32 s              10 min 38 s
``vfu_x2``     9 min 11 s              10 min 54 s
``make ci``    10 min 9 s              12 min 41 s
``.ci/run``    630 s                   780 s
=============  ======================  =====================================

Release 1.5's CI took 1,447 s alone, one level after another. A first try
of the idle run stopped after 14 s because it was started with the
environment cleared, which left the flow's installation path unset; it was
started again as CI starts it.
