r25: release 1.3
================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh clone of commit ``880ac32`` with an empty build folder and an empty
home, on 15 cores. ``make signoff`` rebuilt the base, the drop and the
1,200 MHz grade from synthesis to GDS with their spare and decap stages,
made revision 3 from the drop's spares on its new routed database and
sign-off parasitics, and ran ``signoff run --release``, the project's checks
and their bad inputs on all four levels, in 66 min 21 s.

``make handoff`` needed two fixes of its own, each made in a commit and
pulled into the clone, with ``make handoff`` run again over the same build
folder:

- The first run stopped after 92 s: the hand-off's netlists still held the
  decap cells, for which the read-back found no module. Commit ``fb4ea13``
  leaves them out, as the flow's own netlists do.
- The second stopped after 758 s, with ``vfu`` and ``vfu_drop`` read back:
  revision 3's timing model was written from the common constraints alone,
  without the exceptions of the spare flop that became ``config_hold_q[28]``.
  Commit ``d8a543a`` gives revision 3's hand-off mode files that read them.

The last run, on ``d8a543a``, wrote and read back the views of all four
levels, the spare maps among them, in 14 min 17 s. Neither fix changes what
``make signoff`` runs; the other commits between ``880ac32`` and
``d8a543a`` are records and notes. CI (``.ci/run``) passed on clean clones of
``880ac32`` (18 min 17 s, beside the release run, on seven cores for the
layout and six for sign-off) and of ``fb4ea13`` (15 min 32 s).

::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check
  PASS own checks on bad inputs: every check failed its bad input
  SIGNOFF PASS vfu_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check
  PASS own checks on bad inputs: every check failed its bad input
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns
  PASS eco spares: 18 gates and 3 registers on 25 spares, all within 35.0 um
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns
  PASS eco hold: 37769 nets held as special wiring, 60 left to the router (56 touched)
  PASS eco splice: 56 nets take their new wiring, 0 of them without wires
  PASS signoff/vfu_eco_frozen.toml and constraints/eco_spares.sdc match the layout
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns
  PASS eco patch: the patched layout equals the new synthesis at every register input and output port on 4096 and 65536 patterns
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check eco-unit-test eco-patch-check
  PASS own checks on bad inputs: every check failed its bad input
  SIGNOFF PASS vfu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks: scan-shift-check reset-x-check slvt-check floorplan-check clock-tree-check frozen-floorplan-check
  PASS own checks on bad inputs: every check failed its bad input
  PASS make signoff: all four levels
  PASS spare map: 813 rows, one for each spare cell of build/flow/6_final.def
  handoff vfu: every view read back
  PASS spare map: 782 rows, one for each spare cell of build/drop/flow/6_final.def
  handoff vfu_drop: every view read back
  PASS spare map: 782 rows, one for each spare cell of build/eco/flow/6_final.def
  handoff vfu_eco: every view read back
  PASS spare map: 799 rows, one for each spare cell of build/grade/flow/6_final.def
  handoff vfu_1200: every view read back

The release bars applied on every level, with the lock compared and
``record`` passing against ``runs/signoff.csv`` on each. The final DEFs of
the four levels are byte for byte those of runs r23 and r24 (SHA-256
``b6bc7da5...``, ``3ee082d6...``, ``9d4d03dc...`` and ``a0305d3d...``), so every sign-off figure equals the README's table, which now
names this run.

==========================  ==============  ==============  ==============  ==============
figure                      ``vfu``         ``vfu_drop``    ``vfu_eco``     ``vfu_1200``
==========================  ==============  ==============  ==============  ==============
setup, func SS              +40.1 ps        +29.5 ps        +29.5 ps        +34.7 ps
setup, shift SS             +538 ps         +561 ps         +518 ps         +509 ps
hold, func FF               +11.0 ps        +11.9 ps        +11.9 ps        +11.0 ps
IR drop, VDD                1.63%           1.65%           1.65%           1.85%
power at TT (estimate)      152.8 mW        155.2 mW        155.2 mW        174.8 mW
synthesized cells           27,756          30,584          30,264          30,454
placed cells                33,711          36,855          36,855          36,853
spare cells (used)          813             782             782 (25)        799
cells added, removed,                                       0, 0, 0, 0;
resized, moved; rerouted                                    56
==========================  ==============  ==============  ==============  ==============

Release 1.2 (run r21) took 67 min 52 s for ``make signoff`` and 30 min 14 s
for ``make handoff``. This run's ``make signoff`` had the CI run beside it for
its first 18 minutes, and its last ``make handoff`` a second CI run beside
it.
