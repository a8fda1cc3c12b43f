# Tulameen-VFU

Tulameen-VFU is a four-lane semantic TSDF and label voxel fuser, one of the
four fuser slices of a scene-understanding chip. Each lane takes one 68-bit
update per cycle from the projection unit on the west edge, looks its brick
up in a 32-entry brick table, fuses the distance sample and class into the
voxel in one of four payload SRAMs, and hands a 96-bit normalized record to
the mesher on the east edge exactly 10 cycles later. A brick manager fills
and drains bricks over a 64-bit port between depth frames, and a 100 MHz
register ring configures the block and reads its counters. The block is
built flat on ASAP7 at 1,067 MHz with 20 SRAM macros, in three revisions on
one floorplan: the base `vfu`, the final RTL drop `vfu_drop`, which weights
the class counts by the update's confidence and reports the runner-up class,
and `vfu_eco`, the drop with a counter freeze made as an ECO on its routed
layout, which is the revision that goes to tapeout. Revision 3 also comes as
`vfu_1200`, a 1,200 MHz speed grade laid out anew on the same floorplan for
the chip variant with LPDDR5X-9600 memory.

![Floorplan](doc/images/overview.png)

The placed base, 144.6 x 96.4 um: payload SRAMs in two rows along the north
and south edges, brick tables in the central band, cells coloured by lane,
updates entering on the west edge and records leaving on the east edge
(`make overview-picture`). The routed layouts, drawn with cells, macros and
the signal wires of M6 and M7, are `doc/images/final.png`,
`doc/images/final_drop.png`, `doc/images/final_eco.png` and
`doc/images/final_1200.png`, and
`doc/images/eco_change.png` and `doc/images/eco_cells.png` draw what the ECO
changed.

## Status

All four levels are signed off. Release 1.2 (run r21) rebuilt them from a
clean checkout of commit `3d0dd14` with `make signoff`, and
`signoff run --release` gave SIGNOFF PASS on `vfu`, `vfu_drop`, `vfu_eco`
and `vfu_1200`, with every project check passing on each and failing on its
bad input. The final layouts of `vfu` and `vfu_drop` are byte for byte those
of releases 1.0 and 1.1. `vfu_eco` is the smaller rectification ECO of run
r18, and `vfu_1200` the layout of run r20. The figures below are those of run
r21, on the sources of that commit.

| target | specification | `vfu` | `vfu_drop` | `vfu_eco` | `vfu_1200` |
|---|---|---|---|---|---|
| `clk` period | 0.937 ns, 0.833 ns for the 1,200 MHz grade | 0.937 ns | 0.937 ns | 0.937 ns | 0.833 ns |
| setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0 ps or more | +31.8 ps (func), shift +489 ps | +30.3 ps, shift +499 ps | +30.2 ps, shift +465 ps | +41.8 ps, shift +507 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +12.9 ps (FF) | +12.8 ps | +12.3 ps | +11.7 ps |
| ring clock, 10 ns, 300 ps uncertainty | met | met in every mode and corner | met | met | met |
| port budgets: west 330, east 375, fill/drain 420 ps, ring 5 ns | met | met, port registers within 9.8 ps of the mean clock | met, within 5.8 ps | met, within 5.9 ps | met, within 8.8 ps |
| latency | fixed, 14 cycles at most | 10 cycles for every record, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 |
| throughput | 1 update per lane per cycle | 1.00 | 1.00 | 1.00 | 1.00 |
| SLVT share | 35% of cells at most | 3.4% | 6.1% | 6.1% | 5.1%, 68.6% of the logic cells' leakage at TT |
| utilization (placed cells and taps over the core outside macros) | 51% base, about 55% after the drop | 51.4% | 55.9% | 56.1% | 56.3% |
| outline | rectangle 1.5:1, long side west to east | die 144.612 x 96.390 um | the base's, held by `[frozen]` | the drop's, held by `[frozen]` | the base's, held by `[frozen]` |
| pins, macros, power grid | later levels keep the base's | | equal to the base's final layout | equal to the base's final layout | equal to the base's final layout |
| static IR drop (estimate) | 3% per rail | VDD 1.65%, VSS 1.40% | VDD 1.65% | VDD 1.65% | VDD 1.85%, VSS 1.57% |
| cells | about 48,000, about 4,000 more after the drop | 27,722 synthesized, 33,205 placed | 30,297, 36,315 | 30,557, 36,336 | 30,499, 35,874 |
| clock-pin slew | 60 ps at TT | 34.2 ps | 27.7 ps | 27.7 ps | 29.4 ps |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| power at TT on the workload (estimate) | recorded | 153.0 mW, 126.9 mW of it in the SRAMs | 155.9 mW | 155.9 mW | 174.0 mW, 142.4 mW in the SRAMs |
| ECO: cells added, removed, resized, moved; nets rerouted | targets from the patch: 21, 0, 0, 0; 166 | | | 21, 0, 0, 0; 140 | |

Placed cell counts leave out taps and fill, and the synthesized counts are
sign-off's. `vfu_eco`'s utilization is that of its final layout without the
clock tree and hold cells, since it has no placement of its own. Figures that
pass through the SRAMs rest on typical-only views and are estimates, as are
power and IR drop. Run records r13, r14, r16 and r20 give the worst paths,
r16 and r18 what the two ECOs touched, and r19 the trial of revision 3 at
0.833 ns.

Closed in release 1.2:

- The 1,200 MHz grade `vfu_1200`. The trial synthesized revision 3 unchanged
  at 0.833 ns and met timing in every class of path at placement and after
  routing (run r19), so the grade keeps the pipeline and the latency of 10.
  Its only RTL change is the speed grade field of `ID`. It has its own bench
  patch, design review rows, sign-off configuration with `[frozen]` pins and
  outline, CI entry and hand-off views, and signed off with the release bars
  (run r20).
- The released layouts are unchanged by the grade's constraints, which set
  the period through a variable of the common SDC.
- Revision 3 is made by a rectification ECO (run r18): the patch finder gates
  the layout's own counter events and read-back muxes with the freeze
  registers, so the ECO adds 21 cells and reroutes 140 nets, where r16 added
  795, removed 648 and rerouted 2,196. Its targets come from the patch, with
  0 where the method makes no change (review item RV-11).

Closed in release 1.1:

- Revision 3, the counter freeze, from its specification through the RTL,
  model and tests as patches on the drop, a unit test of the saturated
  counters, and a scripted ECO on the drop's routed database (run r16) with
  its own sign-off, `[frozen]` table and targets.
- Release runs apply the release bars (`make signoff SIGNOFF_FLAGS=--release`),
  and the routed pictures show cells, macros and the top two routing layers.

Open:

- The cell count is well below the specification's figure of about 48,000,
  because a lane maps to about 5,000 cells rather than the plan's 12,000.
  `LANES` = 4 is the nearest of the allowed lane counts (run record r01).
- The specification's cell figure is locked for sign-off as 96,000 for the
  base and 104,000 for the drop, revision 3 and the grade, twice the statement of work's
  figures, so sign-off's size check allows more cells than the requirement
  implies.
- SRAM channels stand above the plan's 55% after the post-tree repair, six
  of eight on the base (up to 72.8%), all eight on the drop (64.7 to
  71.7%) and, at placement, all eight on the grade (61.9 to 70.7%). Routing
  is clean on every level.
- Sign-off counts 20 fewer synthesized cells than the synthesis report on
  each level, and we have not traced which.
- Four mutants survive on each level. Each changes nothing that the ports
  can show (the verification notes, section Mutants). A second draw on
  revision 3 left a write-clock mutant of one payload bank untraced.
- The hold cells on register-to-register paths that the repair after global
  routing adds (506 on the base, 866 on the drop, 797 on the grade) are not
  traced.
- Sign-off's RTL check leaves about 465 of its 23,420 compare points (the
  partial-product registers of R3) to 20,000 random cycles on every level.
  The flow's own equivalence check proves each level's stitched netlist
  (revision 3's synthesized netlist) equal to its RTL in full.
- Synchronizer MTBF is not computed on any level. The kit gives no
  resolution time constant, and the grade's faster clock shortens it
  (design review G-8).
- The ECO's patch finder rests on random patterns, and sign-off's equivalence
  check is its proof. The rectification has been tried on release 1.1's
  drop layout only, and its rerouted-net target rests on one earlier run.
  The patch places 18 gates and three flops, so it is not a metal-only ECO.
- Revision 3's worst hold moved to `upd_data[114]` into lane 1's input
  register (+12.3 ps), whose clock leaf the core's new `freeze_q` joined.
  It is not traced further.

## Releases

Release 1.2 is commit `3d0dd14` of the sources with the records of its run
r21. `make signoff` took 67 min 52 s for the four levels, with the release
bars, and `make handoff` 30 min 14 s, and every figure equalled the table
above. It adds the 1,200 MHz grade `vfu_1200` and makes `vfu_eco` by the
rectification ECO. The hand-off holds, for each level, the merged GDS, a LEF
abstract, Liberty models of `func` at SS, TT and FF and of `shift` at SS and
FF, the final netlist with and without supply pins, SPEF for each corner and
a standalone SDC for each mode, all read back by the open tools. The
integration notes describe how the block sits in the chip, and the interface
specification holds the ring register map.

Release 1.1 was commit `08bef64`, with three levels and revision 3 by the
cone-copy ECO (run r17). Release 1.0 was commit `9000c49`, with both earlier
revisions (run r15).

## Using it

The project needs the sign-off command `signoff`, the open tools of the
ASAP7 flow (OpenROAD, OpenSTA, KLayout, Verilator, Yosys) and the team's
synthesis, layout, simulation and equivalence tools. The tools notes in
`tools/` name them, their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` | the test command: for the base, the drop and the 1,200 MHz grade, sign-off's function checks with coverage and mutants, the flow through placement with its check, equivalence of the placed netlist, early sign-off and the floorplan check; for `vfu_eco`, the function checks, a synthesis of the patched RTL proved equal to it and early sign-off on that netlist |
| `make backend` | the base's flow from synthesis to GDS, with the clock-tree check |
| `make drop-backend` | the drop's flow on the base's floorplan |
| `make LEVEL=vfu_eco backend` | revision 3's ECO on the drop's routed database and sign-off parasitics, then GDS |
| `make LEVEL=vfu_1200 backend` | the 1,200 MHz grade's flow on the base's floorplan (after `make grade-src`) |
| `make LEVEL=... path-classes` | worst slack and failing ends by class of path at a stage (`PATH_CLASSES_STAGE`, placement by default) |
| `make LEVEL=... vt-leakage` | cells and leakage at TT by threshold flavour on the final layout |
| `make signoff` | all four levels from a clean build, `signoff run`, and the project's checks with their bad inputs (`SIGNOFF_FLAGS=--release` for a release) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of every signed-off level, each read back |
| `make` | every result: `make signoff`, then `make handoff` |

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the interface specification, the plan with floorplan and clocking, the integration notes, the design review and the verification notes |
| `rtl/`, `models/` | the base RTL, one module per file, and simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `eco/` | the final RTL drop and the counter freeze as patches of the RTL and of the bench, and the make rules that apply them |
| `grade/` | the 1,200 MHz grade's patches of revision 3's RTL and bench, and its make rules |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow, and the 1,200 MHz grade's files that set its period |
| `flow/` | one Tcl script per layout stage, the ECO stage and its patch finder, the stage settings and the hand-off views |
| `checks/` | the project's checks of the layout, scan and clocks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools themselves |
