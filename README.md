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

All six levels are signed off with spare cells and decap in every layout.
Revision 3 is made from the drop's spares as a metal-only change that keeps
the touched nets' wiring and holds V4 to M7, revision 4 meets its power goal
of 95.0 mW, and the derivative `vfu_x2` meets the same goal on its own
outline at 51%. Release 1.5 (run r32) rebuilt them from a clean checkout of
commit `761892a` with `make signoff`, and `signoff run --release` gave
SIGNOFF PASS on `vfu`, `vfu_drop`, `vfu_eco`, `vfu_1200`, `vfu_lp` and
`vfu_x2`, with every project check passing on each and failing on its bad
input. The final layouts of the five earlier levels
are byte for byte those of release 1.4, and the figures below are those of
run r32, on the sources of commit `761892a`.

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
power and IR drop. Run records r30 and r31 give the derivative's trial and
layout against revision 4, r26 and r28 revision 4's trial and layout, r27 the metal-only change on fewer masks, r23 and r24 the spare and
decap stage and the first change from spares, r22 the MTBF and decap
measurements, and r13, r14, r16 and r20 the worst paths of earlier layouts.

![Spares and decap](doc/images/spares.png)

The base's final layout with its 35 spare clusters (green) and decap (cyan)
(`make spare-picture`, run r23).

Closed in release 1.5:

- The derivative `vfu_x2` (runs r30 and r31): 64 bricks a lane in two
  gated 32-entry table SRAMs picked by the index's top bit, which folds
  bits 5 and 0 of the coordinates, 128-word payload banks, 24 macros, the
  index's top bit in header bit 8 and `ID` revision 0x84. Its outline was
  fixed at its RTL freeze at 51.0% of the rows (die 162.432 x 108.270 um),
  its ports keep the base's edges and order, and it draws 88.7 mW on the
  workload against 95.0 (estimate). Its bench patch was written from the
  specification by someone other than the RTL patch's author and adds five
  tests; a check of our own watches its 40 SRAM clock pins.
- RV-15: on the derivative the scan chains are ordered again after the tree
  by clock leaf, which took its shift hold cells from 226 to 68.
- RV-16: the hold repair's cells at global routing come from the setup
  repair's own hold pass, and the trace read more slack than the repair
  saw because it routed the block again; the derivative counts those cells,
  lets that pass use the delay cells, and traces on the stage's own routes.
- RV-17: the release runs `make handoff-bad`.
- The derivative's design review (D-1 to D-17) changed its specification
  before the RTL landed: the manager sends the whole six-bit index, the
  engine waits for the lane whichever table it uses.

Closed in release 1.4: revision 4 (`vfu_lp`) with SRAM clock gating, its
hold fixes and a four-flop core reset synchronizer; the metal-only change
on seven masks; the channel limit at 80% (runs r26 to r29).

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
- Hold fixes are made on revision 4 and the derivative only; the other
  levels keep their layouts and their hold cells. Revision 4 keeps about
  100 shift hold cells (its chains are not reordered) and its trace's old
  method. On the derivative the functional hold classes move by chance with
  any change of the netlist: the repair either resizes the update ports'
  input buffers into delay cells or inserts cells in front of them (88 at
  global routing in the release), and 4 of its 241 traced cells still read
  above the margin in the trace. Hold at FF is +7.7 ps on the derivative
  and +8.8 ps on revision 4.
- The derivative's update-port registers arrive about 11 ps after the
  register mean although they are asked for 20 ps ahead; a lead of 35 ps
  removed their hold cells but spread the registers over 47.8 ps at SS,
  over the 40 ps limit, and was dropped (run r30).
- The derivative's top index bit was chosen by reasoning (bits 5 and 0 of
  the coordinates); no replay of a scene's brick trace measured its
  conflict misses (design review D-4). A manager written for revision 4
  cannot drive the derivative without sending bit 8.
- The derivative's sign-off loads the 64-word payload view, which no
  instance uses, so that its frozen check can read the base's final layout.
- The SRAM channels stand at 60 to 74% on revision 4, 58 to 76% on the
  derivative and up to about 79% on the others, above the 55% that sized them; the limit is now 80%. A
  partial placement blockage failed (run r28).
- Five mutants survive on revision 4, four on the derivative (one of 30
  over all modules, three of 20 in control) and four on the other levels. Revision 4's three power-only
  faults of the SRAM clock enables, and the derivative's read gate held
  open, are caught by our own clock check and not by the bench.
- Decap is placed by a rule on the switched capacitance; a dynamic drop
  analysis, which would judge it, is not run (sign-off computes static drop
  only). The flop with the least margin at 1,200 MHz is 8 ps of resolution
  time above the MTBF bar.
- CI takes 24 minutes for six levels (run r32), four more than the 20 it was
  kept near; its levels run one after another.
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

Release 1.5 is commit `761892a` of the sources; the commits after it add
only notes, the README and the records of its run r32. `make signoff` took 112 min 44 s for the six levels, with the release
bars, `make handoff` read back all six levels in 37 min 5 s, and `make
handoff-bad` refused every damaged view (36) in 1 min 45 s. Every figure
equalled the table above. CI passed in 24 min 7 s on an idle machine, about
four minutes a level, over the 20 minutes that it was kept near. It
adds the derivative `vfu_x2` with its hand-off views, the chains ordered by
clock leaf on it, and the hand-off's bad inputs in the release run. The
hand-off holds, for each level, the merged GDS, a LEF abstract, Liberty
models of `func` at SS, TT and FF and of `shift` at SS and FF, the final
netlist with and without supply pins, SPEF for each corner, a standalone SDC
for each mode and the spare map, all read back by the open tools. The
integration notes describe how the block sits in the chip, what revision 4
and the derivative change for it and how a metal-only change uses the
spares, and the interface specification holds the ring register map,
revision 4's reset edges and the derivative's table and header.

Release 1.4 was commit `b1190e5`, with revision 4 and revision 3 on seven
masks (run r29).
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
| `make ci` | the test command: for the base, the drop, the 1,200 MHz grade, revision 4 and the derivative, sign-off's function checks with coverage and mutants, the flow through placement with its check, equivalence of the placed netlist, early sign-off and the floorplan check; for `vfu_eco`, the function checks, a synthesis of the patched RTL proved equal to it and early sign-off on that netlist |
| `make backend` | the base's flow from synthesis to GDS, with the clock-tree check |
| `make drop-backend` | the drop's flow on the base's floorplan |
| `make LEVEL=vfu_eco backend` | revision 3 from the drop's spares on its routed database and sign-off parasitics, then GDS |
| `make LEVEL=vfu_1200 backend` | the 1,200 MHz grade's flow on the base's floorplan (after `make grade-src`) |
| `make LEVEL=vfu_lp backend` | revision 4's flow on the base's floorplan (after `make lp-src`) |
| `make LEVEL=vfu_x2 backend` | the derivative's flow on its own floorplan (after `make x2-src`) |
| `make LEVEL=... hold-trace` | each hold repair's cells by chain, class, mode and corner, with the slack that the repair saw |
| `make LEVEL=vfu_lp macro-clock-check` | revision 4's bench beside a probe that holds each SRAM clock edge to its port enable (`LEVEL=vfu_x2` with the derivative's probe) |
| `make LEVEL=... path-classes` | worst slack and failing ends by class of path at a stage (`PATH_CLASSES_STAGE`, placement by default) |
| `make LEVEL=... vt-leakage` | cells and leakage at TT by threshold flavour on the final layout |
| `make LEVEL=... spare-picture` | the final layout with free and used spares and decap |
| `make LEVEL=... mtbf`, `make decap-cap` | synchronizer MTBF of a level, with the reset synchronizers' depths read from its RTL, and decap capacitance, by circuit simulation of the kit's netlists (outside CI; `make mtbf` fails while a synchronizer misses the bar) |
| `make signoff` | all six levels from a clean build, `signoff run`, and the project's checks with their bad inputs (`SIGNOFF_FLAGS=--release` for a release) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and the spare map of every signed-off level, each read back |
| `make handoff-bad` | each read-back on damaged copies of the views, which it must refuse |
| `make` | every result: `make signoff`, then `make handoff` |

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the interface specification, the plan with floorplan and clocking, the integration notes, the design review and the verification notes |
| `rtl/`, `models/` | the base RTL, one module per file, and simulation models of the three SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `eco/` | the final RTL drop and the counter freeze as patches of the RTL and of the bench, and the make rules that apply them |
| `grade/` | the 1,200 MHz grade's patches of revision 3's RTL and bench, and its make rules |
| `lp/` | revision 4's patches of revision 3's RTL and bench, and its make rules |
| `x2/` | the derivative's patches of revision 4's RTL and bench, and its make rules |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow, and the 1,200 MHz grade's files that set its period |
| `flow/` | one Tcl script per layout stage, the ECO stage and its patch finder, the stage settings and the hand-off views |
| `checks/` | the project's checks of the layout, scan and clocks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools themselves |
