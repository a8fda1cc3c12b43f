r29: release 1.4
================

Release 1.4 was built from a clean clone of commit ``b1190e5`` with an
empty build folder and an empty home, beside a CI run of the same commit.
We ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``.
The clone sat beside the locked limits, so sign-off compared the lock.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS vfu_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS make signoff: all five levels
  make signoff exit 0 in 5155 s

Every level's own checks passed, and each failed its bad input. The
``record`` check compared each level's figures with ``runs/signoff.csv``
and passed.

Layouts
-------

=============  ==============  =====================================
level          DEF sha256      against
=============  ==============  =====================================
``vfu``        ``b6bc7da5``    r25, byte for byte
``vfu_drop``   ``3ee082d6``    r25, byte for byte
``vfu_eco``    ``e1699d0e``    r27's change, as in the record run
``vfu_1200``   ``a0305d3d``    r25, byte for byte
``vfu_lp``     ``cccdecea``    r28, byte for byte
=============  ==============  =====================================

Figures
-------

Sign-off's figures; power and IR drop are estimates (typical-only SRAM
views).

=====================  =========  ==========  =========  ==========  =========
figure                 ``vfu``    ``vfu_drop``  ``vfu_eco``  ``vfu_1200``  ``vfu_lp``
=====================  =========  ==========  =========  ==========  =========
setup, func SS         +40.1 ps   +29.5 ps    +29.5 ps   +34.7 ps    +34.9 ps
setup, shift SS        +538 ps    +561 ps     +515 ps    +509 ps     +432 ps
hold, FF               +11.0 ps   +11.9 ps    +11.9 ps   +11.0 ps    +8.8 ps
power at TT            152.8 mW   155.2 mW    155.2 mW   174.8 mW    86.5 mW
SRAM power             126.9 mW   126.9 mW    126.9 mW   142.5 mW    57.8 mW
IR drop, VDD           1.63%      1.65%       1.65%      1.85%       1.65%
placed cells           33,711     36,855      36,855     36,853      35,491
cell area              5,049.6    5,505.9     5,505.9    5,533.2     5,435.7 um2
clock-pin slew, TT     33.1 ps    32.7 ps     32.7 ps    33.2 ps     27.1 ps
=====================  =========  ==========  =========  ==========  =========

``vfu_eco``: 0 cells added, removed, resized and moved, 56 nets rerouted,
and V4, M5, V5, M6, V6 and M7 held by ``[frozen] layers``. ``vfu_lp`` meets its
power goal of 95.0 mW, with 28.7 mW of logic power.

Hand-off
--------

``make handoff`` took 1,844 s (exit 0) and read back every view of the five
levels, spare maps included:

::

  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back
  PASS spare map: 797 rows, one for each spare cell of build/lp/flow/6_final.def
  handoff vfu_lp: every view read back

The hand-off's bad inputs (``make handoff-bad``) were not run in this
release.

CI
--

CI passed on clean clones of ``5980b84`` (1,177 s, before revision 3's
change on seven masks) and ``b1190e5`` (1,247 s, beside this run).

Not run
-------

- A second release run; the figures rest on this one and on the
  development runs r27 and r28, which gave the same DEFs.
