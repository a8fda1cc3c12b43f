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
and `vfu_eco`, the drop with a counter freeze made from the drop's spare
cells as a metal-only change on its routed layout, which is the revision
that goes to tapeout. Every layout carries spare cells and decap. Revision 3 also comes as
`vfu_1200`, a 1,200 MHz speed grade laid out anew on the same floorplan for
the chip variant with LPDDR5X-9600 memory. Revision 4, `vfu_lp`, is the
stepping after tapeout: revision 3's function with each SRAM clock gated by
its port's enable, fewer hold cells and a four-flop core reset
synchronizer, laid out anew on the same floorplan. `vfu_x2` is a
derivative of revision 4 for chips with larger scenes: 64 bricks a lane in
two gated table SRAMs, 128-word payload banks and 24 SRAM macros, on an
outline of its own with the base's ports in the base's order.

![Floorplan](doc/images/overview.png)

The placed base, 144.6 x 96.4 um: payload SRAMs in two rows along the north
and south edges, brick tables in the central band, cells coloured by lane,
updates entering on the west edge and records leaving on the east edge
(`make overview-picture`). The routed layouts, drawn with cells, macros and
the signal wires of M6 and M7, are `doc/images/final.png`,
`doc/images/final_drop.png`, `doc/images/final_eco.png`,
`doc/images/final_1200.png`, `doc/images/final_lp.png` and
`doc/images/final_x2.png`, and
`doc/images/eco_change.png` and `doc/images/eco_cells.png` draw the wiring
that the metal-only change added and cut and the spares that it used.

## Status

All five levels are signed off with spare cells and decap in every layout.
Revision 3 is made from the drop's spares as a metal-only change that now
keeps the touched nets' wiring and holds V4 to M7, and revision 4 meets its
power goal of 95.0 mW. Release 1.4 (run r29) rebuilt them from a clean
checkout of commit `b1190e5` with `make signoff`, and `signoff run
--release` gave SIGNOFF PASS on `vfu`, `vfu_drop`, `vfu_eco`, `vfu_1200` and
`vfu_lp`, with every project check passing on each and failing on its bad
input. The final layouts of `vfu`, `vfu_drop` and `vfu_1200` are byte for
byte those of release 1.3, and the figures below are those of run r29, on
the sources of that commit.

| target | specification | `vfu` | `vfu_drop` | `vfu_eco` | `vfu_1200` | `vfu_lp` | `vfu_x2` |
|---|---|---|---|---|---|---|---|
| `clk` period | 0.937 ns, 0.833 ns for the 1,200 MHz grade | 0.937 ns | 0.937 ns | 0.937 ns | 0.833 ns | 0.937 ns | 0.937 ns |
| setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0 ps or more | +40.1 ps (func), shift +538 ps | +29.5 ps, shift +561 ps | +29.5 ps, shift +515 ps | +34.7 ps, shift +509 ps | +34.9 ps, shift +432 ps | +35.6 ps, shift +416 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +11.0 ps (FF) | +11.9 ps | +11.9 ps | +11.0 ps | +8.8 ps | +7.7 ps |
| ring clock, 10 ns, 300 ps uncertainty | met | met in every mode and corner | met | met | met | met | met |
| port budgets: west 330, east 375, fill/drain 420 ps, ring 5 ns | met | met, port registers within 8.1 ps of the mean clock | met, within 10.1 ps | met, within 10.0 ps | met, within 9.5 ps | met, within 22.7 ps (input port registers 20 ps early) | met, within 28.7 ps (input port registers 20 ps early) |
| latency | fixed, 14 cycles at most | 10 cycles for every record, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 |
| throughput | 1 update per lane per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| SLVT share | 35% of cells at most | 3.7% | 5.4% | 5.4% | 5.1% | 6.4% | 4.4% |
| utilization (placed cells, spares and taps over the core outside macros) | 51% base, about 55% after the drop | 52.1% (51.2% without spares) | 56.8% (56.0%) | the drop's | 57.1% (56.2%) | 57.4% at the decap stage (the drop 57.0% there) | 51.1% of the rows without spares, its own outline sized for 51% |
| spare cells | by the plan's rule | 813 in 35 clusters | 782 | 782, 25 used | 799 | 797 | 895 in 40 clusters |
| decap (clock, SRAM, loop) | 11.0, 3.2, 1.4 pF | 12.3, 3.8, 1.7 pF | 11.15, 3.69, 1.46 pF | the drop's | 11.62, 3.26, 1.52 pF | 14.21, 3.57, 1.80 pF | 13.32, 4.78, 1.77 pF (SRAM target 4.1 pF) |
| outline | rectangle 1.5:1, long side west to east | die 144.612 x 96.390 um | the base's, held by `[frozen]` | the drop's, held by `[frozen]` | the base's, held by `[frozen]` | the base's, held by `[frozen]` | die 162.432 x 108.270 um, its own, held by a goal on die area |
| pins, macros, power grid | later levels keep the base's | | equal to the base's final layout | equal to the base's final layout | equal to the base's final layout | equal to the base's final layout | ports and their order along each edge equal to the base's final layout; 24 macros; the base's grid rules |
| static IR drop (estimate) | 3% per rail | VDD 1.63% | VDD 1.65% | VDD 1.65% | VDD 1.85% | VDD 1.65% | VDD 1.04% |
| cells | about 48,000, about 4,000 more after the drop | 27,756 synthesized, 33,711 placed | 30,584, 36,855 | 30,264, 36,855 | 30,454, 36,853 | 30,337, 35,491 | 31,433, 36,630 |
| hold cells in the final layout | | 1,287 | 1,754 | the drop's | 1,648 | 224 | 239 |
| clock-pin slew | 60 ps at TT | 33.1 ps | 32.7 ps | 32.7 ps | 33.2 ps | 27.1 ps | 28.9 ps |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| power at TT on the workload (estimate) | recorded; `vfu_lp` and `vfu_x2` 95.0 mW at most | 152.8 mW, 126.9 mW of it in the SRAMs | 155.2 mW | 155.2 mW | 174.8 mW | 86.5 mW, 57.8 mW in the SRAMs, 28.7 mW of logic | 88.7 mW, 59.5 mW in the SRAMs, 29.3 mW of logic |
| synchronizer MTBF at SS | 2.4 x 10^11 years each (plan) | handshakes and main resets meet it at 1,067 and 1,200 MHz; the early reset output misses (7 x 10^7 years) | same RTL | same | same | every synchronizer meets it; the early reset output 1.6 x 10^24 years | as revision 4 |
| ECO: cells added, removed, resized, moved; nets rerouted; layers held | targets from the patch: 0, 0, 0, 0; 56 | | | 0, 0, 0, 0; 56; V4 to M7 (7 masks changed, 13 before) | | | |

Placed cell counts leave out taps, fill and decap, and the synthesized
counts are sign-off's. `vfu_eco` has no placement of its own. Figures that
pass through the SRAMs rest on typical-only views and are estimates, as are
power and IR drop. Run records r26 and r28 give revision 4's trial and
layout, r27 the metal-only change on fewer masks, r23 and r24 the spare and
decap stage and the first change from spares, r22 the MTBF and decap
measurements, and r13, r14, r16 and r20 the worst paths of earlier layouts.

![Spares and decap](doc/images/spares.png)

The base's final layout with its 35 spare clusters (green) and decap (cyan)
(`make spare-picture`, run r23).

Closed in release 1.4:

- Revision 4 (`vfu_lp`, runs r26 and r28): a clock gate on each of the 36
  SRAM clock pins, enabled by its port's enable, takes the SRAMs from
  126.9 to 57.8 mW and the block from 155.2 to 86.5 mW on the workload
  (estimates, review item RV-14). The gates take the kit's strongest clock
  gate in the layout, sit within 4.2 um of their pins and keep the SRAMs'
  50 ps lead. A check of our own holds every SRAM clock edge to its enable.
- Hold cells traced by class (`make hold-trace`) and fixed at their causes
  on revision 4: the input port registers run 20 ps early, hold repair pads
  only ends that miss the margin and may use the kit's delay cells, which
  takes the hold cells from the drop's 1,754 to 224.
- The early reset output meets the MTBF bar on revision 4, whose core
  reset synchronizer has four flops (design review S-12). Its reset edges,
  one later than revision 3's, are in the interface specification.
- The metal-only change keeps the touched nets' wiring, cuts a moved load at
  its pin and branches a new load from the net, all on M2 to M4, so
  revision 3 changes M1 to M4 and V1 to V3 and holds V4 to M7 (review item
  RV-13, run r27).
- The channel limit is derived anew at 80% (the plan, section Hold cells and
  channel density), and every SRAM clock pin is held to the tree's 50 ps
  slew target by the clock tree check.

Open:

- Revision 3, the tapeout revision, keeps its three-flop reset synchronizer,
  and its early reset output still misses the MTBF bar (7 x 10^7 years at
  1,067 MHz, 4 x 10^5 at 1,200 MHz, design review S-12). Revision 4 fixes it.
- Revision 4's reset edges differ from revision 3's by one edge, an
  interface change that the chip must allow for (integration notes, section
  Revision 4). The locked bench cannot tell a three-flop synchronizer from
  a four-flop one.
- The SRAM power saving rests on the abstract views, which charge every
  clock edge. A compiled SRAM that gates its own clock would show less.
- Hold fixes are made on revision 4 only; the other levels keep their
  layouts and their hold cells. On revision 4 the shift paths between
  neighbouring scan flops and the scan-in ports keep about 100 hold cells,
  and 38 cells at global routing went to ends that met the margin, which we
  have not explained. Hold at FF is +8.8 ps, 3 ps below the drop's.
- The SRAM channels stand at 60 to 74% on revision 4 and up to about 79%
  on the others, above the 55% that sized them; the limit is now 80%. A
  partial placement blockage failed (run r28).
- Five mutants survive on revision 4 and four on the other levels. Three of
  revision 4's are power-only faults of the SRAM clock enables, which our
  own clock check catches and the locked bench cannot.
- Decap is placed by a rule on the switched capacitance; a dynamic drop
  analysis, which would judge it, is not run (sign-off computes static drop
  only). The flop with the least margin at 1,200 MHz is 8 ps of resolution
  time above the MTBF bar.
- The cell count is well below the specification's figure of about 48,000,
  because a lane maps to about 5,000 cells rather than the plan's 12,000.
  `LANES` = 4 is the nearest of the allowed lane counts (run record r01).
- The specification's cell figure is locked for sign-off as 96,000 for the
  base and 104,000 for the later levels, twice the statement of work's
  figures, so sign-off's size check allows more cells than the requirement
  implies.
- Sign-off counts fewer synthesized cells than the synthesis report on each
  level, and we have not traced which.
- Sign-off's RTL check leaves about 465 of its compare points (the
  partial-product registers of R3) to 20,000 random cycles on every level.
  The flow's own equivalence check proves each level's stitched netlist
  (revision 3's synthesized netlist) equal to its RTL in full.
- The patch finder rests on random patterns, and sign-off's equivalence
  check is its proof; it has been tried on the drop's layouts of releases
  1.1 and 1.3.

## Releases

Release 1.4 is commit `b1190e5` of the sources; the commits after it add
only notes, the tools table and the records of its run r29. `make signoff`
took 85 min 55 s for the five levels, with the release bars, and `make
handoff` read back all five levels in 30 min 44 s. Every figure equalled
the table above. It adds revision 4 (`vfu_lp`) with its hand-off
views, and makes revision 3's metal-only change on seven masks. The
hand-off holds, for each level, the merged GDS, a LEF abstract, Liberty
models of `func` at SS, TT and FF and of `shift` at SS and FF, the final
netlist with and without supply pins, SPEF for each corner, a standalone SDC
for each mode and the spare map, all read back by the open tools. The
integration notes describe how the block sits in the chip, what revision 4
changes for it and how a metal-only change uses the spares, and the
interface specification holds the ring register map and revision 4's reset
edges.

Release 1.3 was commit `d8a543a`, with spares and decap in every layout and
revision 3 from spares (run r25).

Release 1.2 was commit `3d0dd14`, with the 1,200 MHz grade and revision 3 by
the rectification ECO (run r21). Release 1.1 was commit `08bef64`, with three
levels and revision 3 by the cone-copy ECO (run r17). Release 1.0 was commit
`9000c49`, with both earlier revisions (run r15).

## Using it

The project needs the sign-off command `signoff`, the open tools of the
ASAP7 flow (OpenROAD, OpenSTA, KLayout, Verilator, Yosys) and the team's
synthesis, layout, simulation and equivalence tools. The tools notes in
`tools/` name them, their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` | the test command: for the base, the drop, the 1,200 MHz grade and revision 4, sign-off's function checks with coverage and mutants, the flow through placement with its check, equivalence of the placed netlist, early sign-off and the floorplan check; for `vfu_eco`, the function checks, a synthesis of the patched RTL proved equal to it and early sign-off on that netlist |
| `make backend` | the base's flow from synthesis to GDS, with the clock-tree check |
| `make drop-backend` | the drop's flow on the base's floorplan |
| `make LEVEL=vfu_eco backend` | revision 3 from the drop's spares on its routed database and sign-off parasitics, then GDS |
| `make LEVEL=vfu_1200 backend` | the 1,200 MHz grade's flow on the base's floorplan (after `make grade-src`) |
| `make LEVEL=vfu_lp backend` | revision 4's flow on the base's floorplan (after `make lp-src`) |
| `make LEVEL=... hold-trace` | each hold repair's cells by chain, class, mode and corner, with the slack that the repair saw |
| `make LEVEL=vfu_lp macro-clock-check` | revision 4's bench beside a probe that holds each SRAM clock edge to its port enable |
| `make LEVEL=... path-classes` | worst slack and failing ends by class of path at a stage (`PATH_CLASSES_STAGE`, placement by default) |
| `make LEVEL=... vt-leakage` | cells and leakage at TT by threshold flavour on the final layout |
| `make LEVEL=... spare-picture` | the final layout with free and used spares and decap |
| `make LEVEL=... mtbf`, `make decap-cap` | synchronizer MTBF of a level, with the reset synchronizers' depths read from its RTL, and decap capacitance, by circuit simulation of the kit's netlists (outside CI; `make mtbf` fails while a synchronizer misses the bar) |
| `make signoff` | all five levels from a clean build, `signoff run`, and the project's checks with their bad inputs (`SIGNOFF_FLAGS=--release` for a release) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the spare map of every signed-off level, each read back |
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
| `lp/` | revision 4's patches of revision 3's RTL and bench, and its make rules |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow, and the 1,200 MHz grade's files that set its period |
| `flow/` | one Tcl script per layout stage, the ECO stage and its patch finder, the stage settings and the hand-off views |
| `checks/` | the project's checks of the layout, scan and clocks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools themselves |
