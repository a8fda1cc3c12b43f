r21: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone of commit ``3d0dd14`` with an empty build folder and an empty
home, on 15 cores. ``make signoff`` rebuilt the base and the drop from
synthesis to GDS, ran revision 3's rectification ECO on the drop's new routed
database and sign-off parasitics, built the 1,200 MHz grade from synthesis
to GDS on the base's floorplan, and ran ``signoff run --release``, the
project's checks and their bad inputs on all four levels, in 67 min 52 s.
``make handoff`` then wrote and read back the views of the four levels in
30 min 14 s.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check
  PASS own checks on bad inputs: every check failed its bad input
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check
  PASS own checks on bad inputs: every check failed its bad input
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns
  PASS signoff/vfu_eco_frozen.toml matches the layout
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check eco-unit-test eco-patch-check
  PASS own checks on bad inputs: every check failed its bad input
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check
  PASS own checks on bad inputs: every check failed its bad input
  PASS make signoff: all four levels
  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back
  handoff vfu_1200: every view read back

The release bars applied on every level, with the lock compared and
``record`` passing against ``runs/signoff.csv`` on each. The final DEFs of
``vfu`` and ``vfu_drop`` are byte for byte those of releases 1.0 and 1.1
(SHA-256 ``7a01ba2e...`` and ``1748ab2e...``), so the common SDC's period
variable and the synthesis loop bound written from the period changed
nothing in them. ``vfu_eco`` is the layout of run r18 (``5d9c9c15...``),
made by the rectification ECO, and ``vfu_1200`` that of run r20
(``b4034afe...``). Every sign-off figure of the four levels equals the one
behind the README's table.

==========================  ==============  ==============  ==============  ==============
figure                      ``vfu``         ``vfu_drop``    ``vfu_eco``     ``vfu_1200``
==========================  ==============  ==============  ==============  ==============
setup, func SS              +31.8 ps        +30.3 ps        +30.2 ps        +41.8 ps
setup, shift SS             +489 ps         +499 ps         +465 ps         +507 ps
hold, func FF               +12.9 ps        +12.8 ps        +12.3 ps        +11.7 ps
port registers, SS          9.8 ps          5.8 ps          5.9 ps          8.8 ps
clock-pin slew, TT          34.2 ps         27.7 ps         27.7 ps         29.4 ps
IR drop, VDD                1.65%           1.65%           1.65%           1.85%
power at TT (estimate)      153.0 mW        155.9 mW        155.9 mW        174.0 mW
synthesized cells           27,722          30,297          30,557          30,499
==========================  ==============  ==============  ==============  ==============

The hand-off's Liberty models of revision 3 and of the grade agree with the
block's own timing to within 0.5 ps and 0.3 ps on the compared ports.

CI ran on commit ``da6c5e4`` (the release commit with the congestion
picture and its notes) in a fresh clone with an empty home, beside the
hand-off, and passed on all four levels in 16 min 4 s.
