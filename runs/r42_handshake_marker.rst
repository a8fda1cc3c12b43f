r42: the handshake and marker mend on all seven levels
======================================================

Three faults at the ports, seen on revision 3 and the derivative and present
on every level, were mended in the shared RTL (commit ``cd41c75``):

- After a long core reset the core took the configuration copy that the
  ring had held since before the reset, and after a long ring reset a
  counter read returned, marked fresh, the copy held since before that
  reset. Both handshake receivers (``config_ack_q`` in the core registers,
  ``counter_ack_q`` in the ring node) detect a request as ``req_sync &&
  !ack_q`` and reset their acknowledge to 0, while the sender on the other
  clock is not reset and holds its request and data through the
  receiver's reset. Both acknowledge flops now reset to 1, so the sender
  drops such a request and makes a fresh copy once the receiver is out of
  reset.
- An evict of an index never written since power-up drained words of the
  SRAM's power-up contents, about half of them with marker 1. The fill and
  drain engine now pushes bit 0 of a drained voxel word as 0.

The revision 3 freeze patch and the derivative's RTL patch were regenerated
against the mended RTL (contents unchanged), and the payload SRAM models
now power up with random contents (commit ``87fff6b``), since at zero no
test could see the marker fault.

Bench
-----

Three cases went into existing runs (the bench has sign-off's twelve,
design review RV-27), with a marker check on every drained voxel word whose
contents the model does not know (commit ``8fc1da5``). ``signoff run
--only bench`` on each level, with the new bench, once on the RTL before
the mend (a copy of the sources with ``rtl/``, the freeze patch and the
derivative's patch of ``a7e87fc``) and once on the mended RTL:

=============  ==========================================  ===============
level          before the mend                             after
=============  ==========================================  ===============
``vfu``        FAIL, 11 of 16 items                        PASS, 16 of 16
``vfu_drop``   FAIL, 11 of 16                              PASS, 16 of 16
``vfu_eco``    FAIL, 11 of 16                              PASS, 16 of 16
``vfu_1200``   FAIL, 11 of 16                              PASS, 16 of 16
``vfu_lp``     FAIL, 11 of 16                              PASS, 16 of 16
``vfu_x2``     FAIL, 11 of 16                              PASS, 16 of 16
``vfu_1333``   FAIL, 11 of 16                              PASS, 16 of 16
=============  ==========================================  ===============

On every level the same five runs failed before the mend, each first at:

- ``core_reset``: ``fill_ready high while the core is unconfigured`` (the
  long reset with ``CONTROL`` rewritten; cycle 13266 on the base).
- ``ring_reset``: a counter read older than 64 ring periods, for example
  ``counter 1 read 2167 at cycle 16434, expected 3287 to 3854`` on the
  base (the long ring resets).
- ``fill``: ``drain voxel word 82a689da6b5dcbbb with marker 1`` at cycle
  338 (the evict of index 0 of lane 0 after power-up), and both random
  runs on evicts of never-installed indices.

The freeze unit test (``make eco-unit-test``) still passes on the mended
core registers.

Layouts and sign-off records
----------------------------

All seven levels were laid out from ``87fff6b`` in a scratch clone at eight
threads, in two lanes (cores 0 to 7 and 7 to 14), and each was signed off
with ``make LEVEL=... signoff-record``. The figures were committed in
``c530fb5``, from which the release run r43 started.

=============  ==========  =========  =========  ==========  ============  ========================
level          setup SS    hold       power      synthesis   wire          hold cells by class
=============  ==========  =========  =========  ==========  ============  ========================
``vfu``        +36.2 ps    +11.9 ps   153.4 mW   27,729      263,922 um    1,817: 224 / 1,050 / 4 / 539
``vfu_drop``   +42.2 ps    +11.9 ps   154.7 mW   30,358      267,975 um    1,357: 206 / 819 / 11 / 321
``vfu_eco``    +30.4 ps    +12.0 ps   156.0 mW   30,765      268,224 um    1,702: 302 / 837 / 10 / 553
``vfu_1200``   +28.4 ps    +8.9 ps    174.8 mW   30,351      269,702 um    118: 49 / 6 / 3 / 60
``vfu_lp``     +31.4 ps    +8.2 ps    85.9 mW    30,488      274,225 um    234: 133 / 42 / 0 / 59
``vfu_x2``     +27.5 ps    +6.0 ps    88.2 mW    31,096      301,367 um    332: 45 / 6 / 0 / 281
``vfu_1333``   +21.9 ps    +10.0 ps   107.4 mW   31,031      271,816 um    151: 101 / 6 / 1 / 43
=============  ==========  =========  =========  ==========  ============  ========================

Setup, hold, power, synthesized cells and wire are sign-off's; power is at
TT on the workload and an estimate (typical-only SRAM views). Hold cells
are ``make LEVEL=... hold-report`` on the final layouts (scan shift / port
to register / SRAM inputs / other). Against release 1.8 (run r41): the
derivative's setup fell from +81.4 to +27.5 ps and its hold from +9.2 to
+6.0 ps, with its other hold class from 72 to 281 cells; the base's hold
cells rose from 1,287 to 1,817 (port class 836 to 1,050); the drop's fell
from 1,754 to 1,357. Why the derivative's placement moved so far was not
looked into; its register classes have moved with placement before.

Every SIGNOFF line::

  SIGNOFF PASS vfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_x2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision 3
----------

Revision 3 was first made as before, by the change from spares on the
drop's new routed layout. It failed three times:

1. The patch (18 gates and 3 registers on 25 spares, all within 35 um)
   passed the patch finder's check, but the scratch route left five
   violations, one on new wiring: a short on M2 between the branches to
   pins ``A2`` and ``B`` of ``spare_1_3_ao21x1_1_0``. Another net's M2 jog
   lies over ``B``, its M3 runs above and below it, and a third net holds
   the next M2 track, so both branches could land on one M2 track only.
2. The router's own advice was to call it again from the wiring it left.
   Four calls in a row each left the same five violations, and the change
   was dropped.
3. With that spare set aside, the scratch route left no violation on new
   wiring, but the final layout kept six router violations: a short on M3
   between ``_28518_`` and a new branch from a spare flop, where the
   router had left the anchor landing handed to ``_28518_``'s branch (an
   M3 run from 71.5 to 76.0 um) and routed the other net through it while
   the splice kept the landing on the old net; and spacing, end-of-line
   and minimum-area faults at cut ends of touched nets.

Revision 3 was then laid out anew from its RTL by the common flow on the
base's floorplan, with the drop's level settings (commit ``11a6efb``):
SIGNOFF PASS, its own checks passing (scan shift 872 shifts, reset X,
SLVT 4.2%, floorplan at 56.3%, clock tree, frozen floorplan, freeze unit
test) and each failing its bad input, and CI's settings, early sign-off and
floorplan checks passing. A first run of CI's early sign-off there failed on
two exceptions of ``constraints/eco_spares.sdc`` that matched no path: a
stash of the scratch clone's uncommitted changes had put the earlier
configuration back for a few minutes while it read it. Run again with the
committed configuration it passed. Design review RV-26 lists the
three faults of the change from spares. Its scripts stay in the tree and
run at ``7c1e146``.
