r27: revision 3 with the touched nets' old wiring kept
======================================================

We made revision 3 (``vfu_eco``) again on the drop's layout of run r23 with
the wiring rule of the plan's section Wiring of the metal-only change (design
review RV-13), from the patch and the spare mapping of run r24, which did
not change. The work ran in a build folder of its own on four cores, from
commit ``19d3af8`` with the change's commits on top. We ran ``make eco-src``
and ``make LEVEL=vfu_eco signoff-level``, then drew the change's pictures
again (``doc/images/eco_change.png``, ``doc/images/eco_cells.png``). The
drop's layout was not rebuilt (its 6_final.def sha256 starts 3ee082d6).
Sign-off took 28 min. The main build then made the same change with the
record run (``signoff-record``).

::

  PASS  frozen       12 of 12 items passed, 111 s
  PASS  routing      6 of 6 items passed, 283 s
  PASS  parasitics   3 of 3 items passed, 442 s
  PASS  slack        36 of 36 items passed, 442 s
  SIGNOFF PASS vfu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS own checks on bad inputs: every check failed its bad input

The rule in the flow
--------------------

``flow/eco_spares.tcl`` writes the shapes of every pin of a touched net,
marked kept, joined or left. ``flow/eco_hold.py hold`` reads the drop's
wiring of each touched net, cuts it at the pins that left, and holds it as
special wiring in the scratch DEF with every other net. Each new load of an
old net gets a scratch net from the old net's nearest kept pin, whose
landing it carries as its first wiring. ``flow/eco_route.tcl`` routes the
new nets and these branches on M2 to M4, and the splice puts kept and new
wiring together, cut at each other's points so that no two wires of a net
overlap. The final stage runs the router's checker on the whole layout.

::

  eco hold: 24 touched nets keep their wiring; 22 new nets, 10 tie nets and 0 nets without a kept pin to branch from are routed whole
  eco hold: 106 pieces cut at the 24 pins that left the nets that keep their wiring, 8 stubs of 253.87 um in all
  eco hold: 26 branches from kept pins to new loads
  PASS eco route: no violation touches the new wiring; 2 among held wiring alone are left to the check of the final layout
  PASS eco splice: 56 nets take their wiring, each in one piece of metal with no overlap, 0 of them without wires
  eco layers: the touched nets' wiring differs on M1 V1 M2 V2 M3 V3 M4
  eco: 0 router violations in the final layout

The two violations of the scratch route lie between held copies only: a
branch's anchor landing is left out of its old net's held copy there, and
is back in the final layout, which has none.

How we got there
----------------

- A cut of the V1 via alone left 9 pins with no access point (DRT-0073):
  the stub's M2 landing and its neighbours walled in the pins that the new
  nets had to reach. The cut now takes the M2 landing and the vias and
  jogs that then stand alone as well.
- Taking the whole M3 end of a stub as well left a kept M4 line end
  shorter by the via's enclosure, and the router found a corner-spacing
  fault there (net _29474_). An M3 piece now goes only as a jog of a via
  stack or where its via above sits inside a kept M4 wire. That freed the
  one pin that was still walled in (_53451_/C2).
- Pins A2 and B of spare_1_3_ao21x1_1_0 lie 36 nm apart, with one free M2
  track between the M2 trunks of the cluster's two tie nets. Two new nets
  can't both land there (M2 end-of-line spacing), so the tie nets are
  routed whole (they hold no layer above M4).
- With the anchor's landing left out of the scratch, the branches landed on
  the old vias again, and the final layout had 14 doubled cuts (Cut Short).
  The branch now carries the landing, and the splice drops what the kept
  wiring has already.
- The first sign-off failed parasitics on _06617_: its branch ran inside
  the anchor's M2 landing and met it inside a wire, and the extraction
  parted the two. The splice now cuts both at each other's points, and
  fails on any net that is not one piece of metal or has overlapping wires.
- Handing the router the kept wiring as the touched nets' own regular
  wiring, in place of special wiring, was tried and dropped: it routed anew
  the 14 nets with wiring above M4 and trimmed others.

Figures
-------

========================  ===========  ============  ============
figure                    r24          this run      limit/goal
========================  ===========  ============  ============
cells added/removed       0 / 0        0 / 0         0
cells resized/moved       0 / 0        0 / 0         0
nets rerouted             56           56            56
layers held               none         V4 M5 V5 M6   --
                                       V6 M7
masks changed             13           7             --
router violations         0            0             0
stubs (length)            --           8 (253.9 um)  --
setup, func SS            +29.5 ps     +29.5 ps
setup, func TT            +210.1 ps    +208.7 ps
setup, shift SS           +518 ps      +515 ps
hold, func FF             +11.9 ps     +11.9 ps
hold, func SS             +31.9 ps     +31.9 ps
signal wire               284,085 um   284,295 um
vias                      371,844      371,968
power at TT               155.22 mW    155.22 mW
========================  ===========  ============  ============

Wire and vias of the touched nets, against the drop (reports/eco_wiring.txt;
wires as runs along their tracks):

======  ==========  ============  ==========  ============
layer   wire added  wire removed  vias added  vias removed
======  ==========  ============  ==========  ============
V1      --          --            163         138
M2      103.6 um    32.8 um       --          --
V2      --          --            306         142
M3      325.4 um    16.2 um       --          --
V3      --          --            229         10
M4      348.2 um    0.8 um        --          --
======  ==========  ============  ==========  ============

Most of the removed wire and vias are the ten tie nets' (44.6 of the 49.8
um removed), which are routed whole. Of the 24 nets that keep their wiring,
the cut took 24 V1, 23 V2 and 8 V3 vias and 5.2 um of M2 and M3. The 26
branches add 446 um on M2 to M4 and the 22 new nets 300 um.

The stubs (eco_hold.py's log): _29474_ 51.6 um, _06617_ 49.3 um, _09015_
45.9 um, _29589_ 34.5 um, _06620_ 29.1 um, _11117_ 25.2 um, _06619_ 17.5 um,
_28480_ 1.0 um.

Checks that failed their bad inputs
-----------------------------------

- ``signoff run`` with ``--only frozen`` on a copy of the configuration
  whose DEF has one M5 wire of _06617_ moved by a track (the bad input of
  the new own check): ``fail layer/M5: 1 changes: _06617_ (wire new at
  64.944 51.084)``. It passed on the real layout (12 of 12 items).
- The same with M1 added to ``layers``: ``fail layer/M1: 50 changes``, from
  the V1 landings, so M1 is not held.
- ``eco-wiring-check-bad`` (new): ``FAIL eco wiring: _06617_ does not keep
  its old wiring but for the cut (M5 wire at x 64908)``.

Open or weak
------------

- A branch starts at the nearest kept pin, not at the nearest point of the
  kept wiring. Where a net both loses and gains loads (7 of the 8 stub
  nets), the new load sits near the stub, and a branch from the stub would
  be shorter and would leave less stub.
- Four nets (_16243_, _16324_, _16325_, net499) reach their anchor pin twice,
  by the old landing and by the branch's own, and are one piece only
  through the pin's shape. Sign-off's opens and parasitics checks pass them.
- The 253.9 um of stubs are carried by the extraction; timing is met with
  them (figures above), but they are not shortened beyond the cut at the pin.
