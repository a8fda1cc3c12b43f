r32: release 1.5
================

Release 1.5 was built from a clean clone of commit ``761892a`` with an
empty build folder and an empty home. We ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make handoff-bad``
(design review RV-17). The clone sat beside the locked limits, so sign-off
compared the lock. A CI run of the same commit ran beside the first half
of ``make signoff``.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_x2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS make signoff: all six levels
  make signoff exit 0 in 6764 s

Every level's own checks passed, and each failed its bad input; on
``vfu_x2`` these are the scan shift, four-state reset, SLVT, floorplan,
clock tree and SRAM clock gate checks. The ``record`` check compared each
level's figures with ``runs/signoff.csv`` and passed, and ``vfu_x2`` met its
power and die area goals.

Layouts
-------

=============  ==============  =====================================
level          DEF sha256      against
=============  ==============  =====================================
``vfu``        ``b6bc7da5``    r29, byte for byte
``vfu_drop``   ``3ee082d6``    r29, byte for byte
``vfu_eco``    ``e1699d0e``    r29, byte for byte
``vfu_1200``   ``a0305d3d``    r29, byte for byte
``vfu_lp``     ``cccdecea``    r29, byte for byte
``vfu_x2``     ``0e70c9a1``    r31, byte for byte
=============  ==============  =====================================

The five earlier levels are unchanged by this release's flow changes (the
derivative's settings apply to it alone, the macro queries and the derates
match either payload view).

Figures
-------

Sign-off's figures; power and IR drop are estimates (typical-only SRAM
views).

=====================  =========  ============  ===========  ============  ==========  ==========
figure                 ``vfu``    ``vfu_drop``  ``vfu_eco``  ``vfu_1200``  ``vfu_lp``  ``vfu_x2``
=====================  =========  ============  ===========  ============  ==========  ==========
setup, func SS         +40.1 ps   +29.5 ps      +29.5 ps     +34.7 ps      +34.9 ps    +35.6 ps
setup, shift SS        +538 ps    +561 ps       +515 ps      +509 ps       +432 ps     +416 ps
hold, FF               +11.0 ps   +11.9 ps      +11.9 ps     +11.0 ps      +8.8 ps     +7.7 ps
power at TT            152.8 mW   155.2 mW      155.2 mW     174.8 mW      86.5 mW     88.7 mW
SRAM power             126.9 mW   126.9 mW      126.9 mW     142.5 mW      57.8 mW     59.5 mW
IR drop, VDD           1.63%      1.65%         1.65%        1.85%         1.65%       1.04%
placed cells           33,711     36,855        36,855       36,853        35,491      36,630
cell area (um2)        5,049.6    5,505.9       5,505.9      5,533.2       5,435.7     5,588.4
die area (um2)         13,939.2   13,939.2      13,939.2     13,939.2      13,939.2    17,586.5
clock-pin slew, TT     33.1 ps    32.7 ps       32.7 ps      33.2 ps       27.1 ps     28.9 ps
=====================  =========  ============  ===========  ============  ==========  ==========

Hand-off
--------

``make handoff`` took 2,225 s (exit 0) and read back every view of the six
levels, spare maps included:

::

  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back
  handoff vfu_lp: every view read back
  PASS spare map: 895 rows, one for each spare cell of build/x2/flow/6_final.def
  handoff vfu_x2: every view read back

``make handoff-bad`` then took 105 s (exit 0). On each of the six levels the
read-backs refused a truncated GDS, a truncated abstract, the abstract as
the writer gives it (an M4 blockage over the pins), a truncated timing
model, constraints on a port that the block lacks and a spare map short of
one row: 36 refusals, each with its reason.

CI
--

CI passed on a clean clone of ``761892a`` in 1,645 s beside the first half
of this run's ``make signoff``, and on a clean clone of ``84260f4`` (the
same sources with later notes) in 1,421 s beside its ``make handoff``
(``ci: every check passed on all six levels``). After the release, CI
passed alone on a clean clone of ``16f5a9e`` (same sources) in 1,447 s, about
four minutes a level; release 1.4's CI took 1,138 to 1,247 s for five
levels.

Not run
-------

- A second release run; the figures rest on this one and on the
  development runs r29 and r31, which gave the same DEFs.
