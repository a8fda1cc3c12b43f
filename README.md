# Tulameen-VFU

Tulameen-VFU is a four-lane semantic TSDF and label voxel fuser, one of the
four fuser slices of a scene-understanding chip. Each lane takes one 68-bit
update per cycle from the projection unit on the west edge, looks its brick
up in a 32-entry brick table, fuses the distance sample and class into the
voxel in one of four payload SRAMs, and hands a 96-bit normalized record to
the mesher on the east edge exactly 10 cycles later. A brick manager fills
and drains bricks over a 64-bit port between depth frames, and a 100 MHz
register ring configures the block and reads its counters. The block is
built flat on ASAP7 at 1,067 MHz with 20 SRAM macros, in two revisions on one
floorplan: the base `vfu` and the final RTL drop `vfu_drop`, which weights
the class counts by the update's confidence and reports the runner-up class.

![Floorplan](doc/images/overview.png)

The placed base, 144.6 x 96.4 um: payload SRAMs in two rows along the north
and south edges, brick tables in the central band, cells coloured by lane,
updates entering on the west edge and records leaving on the east edge
(`make overview-picture`). The routed layouts of both revisions are
`doc/images/final.png` and `doc/images/final_drop.png`.

## Status

Both revisions are signed off. Release 1.0 (run r15) rebuilt both from a
clean checkout of commit `9000c49`, and `signoff run` gave SIGNOFF PASS on
`vfu` and on `vfu_drop`, with every project check passing on both and
failing on its bad input. The figures below are those of run r15, on the
sources of that commit.

| target | specification | `vfu` | `vfu_drop` |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, `clk` 0.937 ns, 28 ps uncertainty | 0 ps or more | +31.8 ps (func), shift +489 ps | +30.3 ps (func), shift +499 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +12.9 ps (FF) | +12.8 ps (FF) |
| ring clock, 10 ns, 300 ps uncertainty | met | met in every mode and corner | met in every mode and corner |
| port budgets: west 330, east 375, fill/drain 420 ps, ring 5 ns | met | met, port registers within 9.8 ps of the mean clock | met, within 5.8 ps |
| latency | fixed, 14 cycles at most | 10 cycles for every record, spread 0 | 10 cycles, spread 0 |
| throughput | 1 update per lane per cycle | 1.00 | 1.00 |
| SLVT share | 35% of cells at most | 3.4% | 6.1% |
| utilization (placed cells and taps over the core outside macros) | 51% base, about 55% after the drop | 51.4% | 55.9% |
| outline | rectangle 1.5:1, long side west to east | die 144.612 x 96.390 um | the base's, held by `[frozen]` |
| pins, macros, power grid | the drop keeps the base's | | equal to the base's final layout |
| static IR drop (estimate) | 3% per rail | VDD 1.65%, VSS 1.40% | VDD 1.65%, VSS 1.40% |
| cells | about 48,000, about 4,000 more after the drop | 27,722 synthesized, 33,205 placed | 30,297 synthesized, 36,315 placed |
| clock-pin slew | 60 ps at TT | 34.2 ps | 27.7 ps |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | 99.8%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 |
| power at TT on the workload (estimate) | recorded | 153.0 mW, 126.9 mW of it in the SRAMs | 155.9 mW |

Placed cell counts leave out taps and fill, and the synthesized counts are
sign-off's. Figures that pass through the SRAMs rest on typical-only views
and are estimates, as are power and IR drop. Run records r13 and r14 give
the worst paths and the hold cells by kind.

Closed since the base's first sign-off:

- The final RTL drop, from its specification through RTL, model and tests
  as patches, layout on the base's floorplan and sign-off.
- Hold cells were classed by path, and the scan stitch now follows clock-gate
  branches, which took the base's hold cells from 2,964 to 1,613.
- Hand-off views of both levels (`make handoff`) and the integration notes.
- Three reference-model faults that later random seeds found, and a drain
  check that had compared only part of each voxel word.

Open:

- The cell count is well below the specification's figure of about 48,000,
  because a lane maps to about 5,000 cells rather than the plan's 12,000.
  `LANES` = 4 is the nearest of the allowed lane counts (run record r01).
- The specification's cell figure is locked for sign-off as 96,000 for the
  base and 104,000 for the drop, twice the statement of work's figures, so
  sign-off's size check allows more cells than the requirement implies.
- SRAM channels stand above the plan's 55% after the post-tree repair, six
  of eight on the base (up to 72.8%) and all eight on the drop (64.7 to
  71.7%). Routing is clean on both.
- Sign-off counts 20 fewer synthesized cells than the synthesis report on
  each level, and we have not traced which.
- Four mutants survive on each level. Each changes nothing that the ports
  can show (the verification notes, section Mutants).
- The hold cells on register-to-register paths that the repair after global
  routing adds (506 on the base, 866 on the drop) are not traced.

## Release 1.0

Release 1.0 is commit `9000c49` of the sources with the records of its run.
In run r15 `make signoff` took 25 min 49 s for both levels and
`make handoff` 11 min 41 s, and every figure equalled the table above. The
hand-off holds, for each revision, the merged GDS, a LEF abstract, Liberty
models of `func` at SS, TT and FF and of `shift` at SS and FF, the final
netlist with and without supply pins, SPEF for each corner and a standalone
SDC for each mode, all read back by the open tools. The integration notes
describe how the block sits in the chip, and the interface specification
holds the ring register map.

## Using it

The project needs the sign-off command `signoff`, the open tools of the
ASAP7 flow (OpenROAD, OpenSTA, KLayout, Verilator, Yosys) and the team's
synthesis, layout, simulation and equivalence tools. The tools notes in
`tools/` name them, their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` | the test command: for both levels, sign-off's function checks with coverage and mutants, the flow through placement with its check, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make backend` | the base's flow from synthesis to GDS, with the clock-tree check |
| `make drop-backend` | the drop's flow on the base's floorplan |
| `make signoff` | both levels from a clean build, `signoff run`, and the project's checks with their bad inputs |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both signed-off levels, each read back |

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the interface specification, the plan with floorplan and clocking, the integration notes, the design review and the verification notes |
| `rtl/`, `models/` | the base RTL, one module per file, and simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `eco/` | the final RTL drop as patches of the RTL and of the bench |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | one Tcl script per layout stage, the stage settings and the hand-off views |
| `checks/` | the project's checks of the layout, scan and clocks |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools themselves |
