r38: release 1.7
================

Release 1.7 was built from a clean clone of commit ``4fe6b3d`` with an
empty build folder and an empty home. We ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-bad``.
The clone sat beside the locked limits, so sign-off compared the lock.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_x2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS make signoff: all seven levels
  make signoff exit 0 in 8878 s

Every level's own checks passed, and each failed its bad input (seven
levels, 65 bad-input failures in all). The ``record`` check compared each
level's figures with ``runs/signoff.csv`` and passed, and the locked goals
passed, the derivative's die area among them. ``make signoff`` took 147 min
58 s for seven levels, one after another at eight threads (release 1.6:
126 min 41 s for six).

What failed on the way
----------------------

- The first release run, of ``fef25dd``, stopped on revision 3: the check
  that holds the committed spare constraints to those written for the
  layout found ``constraints/eco_spares.sdc`` still naming 937 ps, where the
  generator now copies the function constraints' ``$crossing_bound``. The
  committed copy was regenerated, and the shift constraints set the bound,
  since revision 3's shift mode reads the spare exceptions after them
  (commit ``ea47a03``). The base, the drop and the 1,200 MHz grade had
  passed in that run. A run of revision 3 alone on the fix, in that run's
  build folder at eight threads, passed sign-off and every own check, with
  its DEF still ``e1699d0e``.
- The second run, of ``ea47a03``, was stopped 37 s after it began, when a
  kill command meant for that revision 3 run matched the release's own make
  command line. Its base level ran on to SIGNOFF PASS, and no later level
  started. This run began anew from a clean clone.

Layouts
-------

=============  ==============  =====================================
level          DEF sha256      against
=============  ==============  =====================================
``vfu``        ``b6bc7da5``    r35, byte for byte
``vfu_drop``   ``3ee082d6``    r35, byte for byte
``vfu_eco``    ``e1699d0e``    r35, byte for byte
``vfu_1200``   ``a0305d3d``    r35, byte for byte
``vfu_lp``     ``cccdecea``    r35, byte for byte
``vfu_x2``     ``b797d219``    r35, byte for byte
``vfu_1333``   ``7d5a2bf8``    r37, byte for byte
=============  ==============  =====================================

The six earlier levels are unchanged by the settings moved into one file a
level (RV-22), by the decap order that became a setting and by the crossing
bound that the constraints now name. This is the proof of RV-22 that the
design review asks for, beside the dump of every setting.

Figures
-------

Sign-off's figures; power and IR drop are estimates (typical-only SRAM
views). Those of the six earlier levels equal run r35's.

=====================  =========  ============  ===========  ============  ==========  ==========  ============
figure                 ``vfu``    ``vfu_drop``  ``vfu_eco``  ``vfu_1200``  ``vfu_lp``  ``vfu_x2``  ``vfu_1333``
=====================  =========  ============  ===========  ============  ==========  ==========  ============
``clk`` period         0.937 ns   0.937 ns      0.937 ns     0.833 ns      0.937 ns    0.937 ns    0.750 ns
setup, func SS         +40.1 ps   +29.5 ps      +29.5 ps     +34.7 ps      +34.9 ps    +81.4 ps    +24.1 ps
setup, shift SS        +538 ps    +561 ps       +515 ps      +509 ps       +432 ps     +513 ps     +470 ps
hold, FF               +11.0 ps   +11.9 ps      +11.9 ps     +11.0 ps      +8.8 ps     +9.2 ps     +10.1 ps
power at TT            152.8 mW   155.2 mW      155.2 mW     174.8 mW      86.5 mW     88.8 mW     107.7 mW
SRAM power             126.9 mW   126.9 mW      126.9 mW     142.5 mW      57.8 mW     59.5 mW     71.5 mW
IR drop, VDD           1.63%      1.65%         1.65%        1.85%         1.65%       0.99%       2.04%
placed cells           33,711     36,855        36,855       36,853        35,491      36,532      36,660
cell area (um2)        5,049.6    5,505.9       5,505.9      5,533.2       5,435.7     5,599.8     5,553.7
die area (um2)         13,939.2   13,939.2      13,939.2     13,939.2      13,939.2    16,292.7    13,939.2
SLVT (project check)   3.7%       6.6%          6.6%         5.3%          6.4%        8.2%        7.7%
clock-pin slew, TT     33.1 ps    32.7 ps       32.7 ps      33.2 ps       27.1 ps     25.3 ps     22.4 ps
=====================  =========  ============  ===========  ============  ==========  ==========  ============

Hand-off
--------

``make handoff`` took 2,649 s (44 min 9 s, exit 0) and read back every view
of the seven levels, spare maps included; ``make handoff-bad`` then refused
all 42 damaged views (six kinds on each level) in 146 s (exit 0):

::

  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back
  handoff vfu_lp: every view read back
  handoff vfu_x2: every view read back
  handoff vfu_1333: every view read back

The grade's Liberty models agree with its block's own timing within 0.5 ps
on every compared port at SS, TT and FF
(``build/handoff/vfu_1333/accuracy.txt``).

CI
--

``.ci/run`` on a clean clone of ``fef25dd``, which differs from the release
only in the two constraint files above, passed beside the first release run
in 15 min 7 s (928 s): the base's floorplan 0 min 44 s, then ``vfu_x2``
12 min 53 s, ``vfu_1333`` 14 min 3 s, ``vfu_lp`` 13 min 36 s, ``vfu_1200``
13 min 24 s, ``vfu_drop`` 13 min 3 s, ``vfu_eco`` 9 min 34 s and ``vfu``
12 min 22 s, side by side on two or three cores each. A CI run of
``ad3e0b9`` beside the grade's sign-off took 16 min 23 s.

After the hand-off, ``.ci/run`` on a clean clone of the release commit
``4fe6b3d`` alone on the idle machine passed in 651 s (``make ci`` 10 min
28 s): the base's floorplan 0 min 42 s, ``vfu_x2`` 8 min 37 s, ``vfu_1333``
9 min 25 s, ``vfu_lp`` 9 min 21 s, ``vfu_1200`` 9 min 2 s, ``vfu_drop``
8 min 47 s, ``vfu_eco`` 6 min 16 s and ``vfu`` 7 min 46 s. The seventh level
added about 40 s to release 1.6's 630 s.
