r43: release 1.9
================

Release 1.9 was built from a clean clone of commit ``aba4776`` with an
empty build folder and an empty home. We ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-bad``,
from one script whose process id was written down when it started; no run
was stopped. The clone sat beside the locked limits, so sign-off compared
the lock. While the sign-off of later levels ran, ``make handoff-LEVEL`` of
each level already signed off (all but ``vfu_1333``) ran in the same clone
on cores of their own (9 to 14), so that the script's ``make handoff`` found
them made and built the last level alone.

An earlier release run of ``c530fb5`` was stopped, by its recorded
process group, after the base's sign-off: the floorplan check then failed on
the drop's and the 1,333 MHz grade's layouts (run r42), which their decap
and spare settings in ``da0b30f`` mend.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_x2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS make signoff: all seven levels
  make signoff exit 0 in 11355 s

Every level's own checks passed, and each failed its bad input. The
``record`` check compared each level's figures with ``runs/signoff.csv`` and
passed, and the locked goals passed. ``make signoff`` took 189 min 15 s for
seven levels, one after another at eight threads (release 1.8: 146 min
24 s), with CI and the early hand-offs beside it.

Layouts
-------

=============  ==============  =====================================
level          DEF sha256      against
=============  ==============  =====================================
``vfu``        ``db426f90``    r42, byte for byte
``vfu_drop``   ``300c10dd``    r42, byte for byte
``vfu_eco``    ``a09f51d9``    r42, byte for byte
``vfu_1200``   ``4b9e6c94``    r42, byte for byte
``vfu_lp``     ``8e8ca26e``    r42, byte for byte
``vfu_x2``     ``240c5dc2``    r42, byte for byte
``vfu_1333``   ``3f41e616``    r42, byte for byte
=============  ==============  =====================================

Every layout differs from release 1.8's, since the RTL of every level
changed.

Figures
-------

Sign-off's figures; power and IR drop are estimates (typical-only SRAM
views). SLVT is the project's check; hold cells are ``make LEVEL=...
hold-report`` on the same layouts (run r42).

====================  ========  ============  ===========  ============  ==========  ==========  ============
figure                ``vfu``   ``vfu_drop``  ``vfu_eco``  ``vfu_1200``  ``vfu_lp``  ``vfu_x2``  ``vfu_1333``
====================  ========  ============  ===========  ============  ==========  ==========  ============
``clk`` period        0.937 ns  0.937 ns      0.937 ns     0.833 ns      0.937 ns    0.937 ns    0.750 ns
setup, func SS        +36.2 ps  +42.2 ps      +30.4 ps     +28.4 ps      +31.4 ps    +27.5 ps    +15.7 ps
setup, shift SS       +475 ps   +529 ps       +531 ps      +534 ps       +505 ps     +435 ps     +498 ps
hold, FF              +11.9 ps  +11.9 ps      +12.0 ps     +8.9 ps       +8.2 ps     +6.0 ps     +9.9 ps
hold cells            1,817     1,357         1,702        118           234         332         151
power at TT           153.4 mW  154.7 mW      156.0 mW     174.8 mW      85.9 mW     88.2 mW     107.7 mW
SRAM power            126.9 mW  126.9 mW      126.8 mW     142.4 mW      57.7 mW     59.5 mW     71.4 mW
IR drop, VDD          1.64%     1.65%         1.65%        1.84%         1.64%       0.99%       2.04%
placed cells          34,037    36,375        37,202       35,417        35,532      36,364      36,375
SLVT (project check)  5.3%      3.9%          4.2%         3.6%          5.4%        4.5%        7.8%
utilization           51.2%     56.1%         56.3%        56.4%         56.6%       51.2%       57.4%
clock-pin slew, TT    31.7 ps   33.3 ps       28.4 ps      23.9 ps       31.5 ps     26.5 ps     24.5 ps
mutants               28 / 18   29 / 17       29 / 17      29 / 17       28 / 17     29 / 17     28 / 17
====================  ========  ============  ===========  ============  ==========  ==========  ============

Hand-off
--------

The hand-offs of ``vfu``, ``vfu_drop`` and ``vfu_eco`` (one make with three
jobs, 596 s), ``vfu_1200`` (558 s), ``vfu_lp`` (506 s) and ``vfu_x2``
(505 s) ran beside the sign-off of later levels, each once its sign-off had
passed. The script's ``make handoff`` then built ``vfu_1333`` and found the
others made, in 579 s (exit 0), and read back every view of the seven
levels, spare maps included; ``make handoff-bad`` then refused all 42
damaged views (six kinds on each level) in 197 s (exit 0):

::

  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back
  handoff vfu_lp: every view read back
  handoff vfu_x2: every view read back
  handoff vfu_1333: every view read back

The whole release, from the script's start to the end of ``make
handoff-bad``, took 3 h 22 min 11 s.

CI
--

``.ci/run`` on a clean clone of the release commit ``aba4776`` passed beside
the release run (during the base's sign-off) and the own checks of two
levels in a scratch clone, in 1,402 s (``make ci`` 23 min 2 s): the base's
floorplan 0 min 44 s, ``vfu`` 18 min 51 s, ``vfu_x2`` 20 min 28 s,
``vfu_drop`` 20 min 45 s, ``vfu_eco`` 20 min 47 s, ``vfu_1200`` 21 min 2 s,
``vfu_lp`` 21 min 17 s and ``vfu_1333`` 21 min 59 s, side by side on two or
three cores each. Revision 3 now runs the full CI level (settings, bench,
flow to placement, equivalence, early sign-off, floorplan check), where it
only synthesized before. This is over the 20-minute aim and was not timed
alone.
