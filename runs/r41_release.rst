r41: release 1.8
================

Release 1.8 was built from a clean clone of commit ``7c1e146`` with an
empty build folder and an empty home. We ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-bad``,
from one script whose process id was written down when it started; no run
was stopped. The clone sat beside the locked limits, so sign-off compared
the lock.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_x2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS make signoff: all seven levels
  make signoff exit 0 in 8784 s

Every level's own checks passed, and each failed its bad input (seven
levels, 65 bad-input failures in all, as in release 1.7; the grades'
floorplan checks on their bad layouts must now fail the port delay section
too, as the derivative's do). The ``record``
check compared each level's figures with ``runs/signoff.csv`` and passed,
and the locked goals passed. ``make signoff`` took 146 min 24 s for seven
levels, one after another at eight threads (release 1.7: 147 min 58 s).

Layouts
-------

=============  ==============  =====================================
level          DEF sha256      against
=============  ==============  =====================================
``vfu``        ``b6bc7da5``    r38, byte for byte
``vfu_drop``   ``3ee082d6``    r38, byte for byte
``vfu_eco``    ``e1699d0e``    r38, byte for byte
``vfu_1200``   ``85aade1c``    r40, byte for byte (r38: ``a0305d3d``)
``vfu_lp``     ``cccdecea``    r38, byte for byte
``vfu_x2``     ``b797d219``    r38, byte for byte
``vfu_1333``   ``f1d48840``    r40, byte for byte (r38: ``7d5a2bf8``)
=============  ==============  =====================================

The five levels that the release was not to change are unchanged by the
port clock report's stage entry, the settings' stop on a level without a
file (RV-25) and the grades' constraint and settings files.

Figures
-------

Sign-off's figures; power and IR drop are estimates (typical-only SRAM
views). Those of the five unchanged levels equal run r38's, and the grades'
equal run r40's.

=====================  =========  ============  ===========  ============  ==========  ==========  ============
figure                 ``vfu``    ``vfu_drop``  ``vfu_eco``  ``vfu_1200``  ``vfu_lp``  ``vfu_x2``  ``vfu_1333``
=====================  =========  ============  ===========  ============  ==========  ==========  ============
``clk`` period         0.937 ns   0.937 ns      0.937 ns     0.833 ns      0.937 ns    0.937 ns    0.750 ns
setup, func SS         +40.1 ps   +29.5 ps      +29.5 ps     +30.5 ps      +34.9 ps    +81.4 ps    +19.9 ps
setup, shift SS        +538 ps    +561 ps       +515 ps      +493 ps       +432 ps     +513 ps     +539 ps
hold, FF               +11.0 ps   +11.9 ps      +11.9 ps     +8.6 ps       +8.8 ps     +9.2 ps     +10.0 ps
hold cells             1,287      1,754         1,754        89            224         143         197
power at TT            152.8 mW   155.2 mW      155.2 mW     174.8 mW      86.5 mW     88.8 mW     108.2 mW
SRAM power             126.9 mW   126.9 mW      126.9 mW     142.5 mW      57.8 mW     59.5 mW     71.5 mW
IR drop, VDD           1.63%      1.65%         1.65%        1.85%         1.65%       0.99%       2.04%
placed cells           33,711     36,855        36,855       35,163        35,491      36,532      36,610
cell area (um2)        5,049.6    5,505.9       5,505.9      5,418.3       5,435.7     5,599.8     5,551.0
die area (um2)         13,939.2   13,939.2      13,939.2     13,939.2      13,939.2    16,292.7    13,939.2
SLVT (project check)   3.7%       6.6%          6.6%         8.1%          6.4%        8.2%        7.5%
clock-pin slew, TT     33.1 ps    32.7 ps       32.7 ps      24.6 ps       27.1 ps     25.3 ps     25.3 ps
=====================  =========  ============  ===========  ============  ==========  ==========  ============

Hold cells are those of ``make LEVEL=... hold-report`` on the same layouts
(runs r38 and r40).

Hand-off
--------

``make handoff`` took 2,987 s (49 min 47 s, exit 0) and read back every view
of the seven levels, spare maps included; ``make handoff-bad`` then refused
all 42 damaged views (six kinds on each level) in 166 s (exit 0):

::

  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back
  handoff vfu_lp: every view read back
  handoff vfu_x2: every view read back
  handoff vfu_1333: every view read back

The grades' Liberty models agree with their blocks' own timing on every
compared port within 0.5, 0.4 and 0.4 ps at SS, TT and FF on ``vfu_1200``
and within 0.6, 0.5 and 0.4 ps on ``vfu_1333``, in both modes
(``build/handoff/LEVEL/accuracy.txt``), as in run r40. The hand-off took
5 min 38 s longer than release 1.7's; its steps were not timed one by one.

CI
--

``.ci/run`` on a clean clone of the release commit ``7c1e146`` passed beside
the release run, during the base's checks and the drop's layout, in 640 s
(``make ci`` 10 min 16 s): ``vfu`` 7 min 43 s, ``vfu_x2`` 8 min 21 s,
``vfu_drop`` 8 min 39 s, ``vfu_1200`` 8 min 55 s, ``vfu_lp`` 9 min 22 s,
``vfu_1333`` 9 min 24 s and ``vfu_eco`` 5 min 58 s, side by side on two or
three cores each. Every laid-out level ran ``settings-check`` and
``settings-check-bad`` (RV-25).

After the hand-off, ``.ci/run`` on a clean clone of the release commit
``7c1e146`` alone on the idle machine passed in 758 s (``make ci`` 12 min
13 s): the base's floorplan 0 min 49 s, ``vfu_eco`` 7 min 20 s, ``vfu``
8 min 50 s, ``vfu_x2`` 9 min 46 s, ``vfu_drop`` 10 min 24 s, ``vfu_1200``
10 min 31 s, ``vfu_1333`` 10 min 58 s and ``vfu_lp`` 11 min 0 s. This is
longer than the run beside the release (640 s) and than release 1.7's 651 s
alone; nothing else of ours ran then, and we did not look into why. Both are
inside the 20-minute aim.
