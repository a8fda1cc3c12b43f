r17: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone of commit ``08bef64`` with an empty build folder and an empty
home, on 15 cores. ``make signoff`` rebuilt the base and the drop from
synthesis to GDS, ran revision 3's ECO on the drop's new routed database and
sign-off parasitics, and ran ``signoff run --release``, the project's checks
and their bad inputs on all three levels, in 56 min 4 s. ``make handoff``
then wrote and read back the views of the three levels in 25 min 16 s.

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check
  PASS own checks on bad inputs: every check failed its bad input
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check
  PASS own checks on bad inputs: every check failed its bad input
  PASS signoff/vfu_eco_frozen.toml matches the layout
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check eco-unit-test
  PASS own checks on bad inputs: every check failed its bad input
  PASS make signoff: all three levels
  handoff vfu: every view read back
  handoff vfu_drop: every view read back
  handoff vfu_eco: every view read back

The release bars applied on every level (RV-8), with the lock compared and
``record`` passing against ``runs/signoff.csv`` on each. The final DEFs of
``vfu`` and ``vfu_drop`` are byte for byte those of release 1.0 (SHA-256
``7a01ba2e...`` and ``1748ab2e...``), so the ECO started from release 1.0's
drop, and it wrote the same layout as run r16, since the committed frozen
configuration matched. Every sign-off figure of the three levels equals the
one behind the README's table; only the simulator's run times differ.

Stage times of revision 3 against the drop's flow, from the outputs' times
in this run:

================================================  ========
step                                              time
================================================  ========
drop, synthesis to final database                 76 s
revision 3, synthesis of the patched RTL          20 s
revision 3, patch finder                          19 s
revision 3, ECO stage to final database           12 s
GDS merge, each level                             about 30 s
================================================  ========

CI ran on commit ``f3f01ea`` (the release commit with run record r16) in a
fresh clone with an empty home, beside the hand-off, and passed on all three
levels in 12 min 53 s.
