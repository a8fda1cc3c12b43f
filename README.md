# Tulameen-VFU

Tulameen-VFU is a four-lane semantic TSDF and label voxel fuser, one of the
four fuser slices of a scene-understanding chip. Each lane takes one 68-bit
update per cycle from the projection unit on the west edge, looks its brick
up in a 32-entry brick table, fuses the distance sample and class into the
voxel in one of four payload SRAMs, and hands a 96-bit normalized record to
the mesher on the east edge exactly 10 cycles later. A brick manager fills
and drains bricks over a 64-bit port between depth frames, and a 100 MHz
register ring configures the block and reads its counters. The block is
built flat on ASAP7 at 1,067 MHz with 20 SRAM macros.

![Routed layout](doc/images/final.png)

The routed layout, 144.6 x 96.4 um: payload SRAMs in two rows along the
north and south edges, brick tables in the central band, updates entering
on the west edge and records leaving on the east edge (picture from
`make final-picture`).

## Status

The base revision is signed off: `signoff run signoff/vfu.toml` gave
SIGNOFF PASS on the routed layout of the frozen RTL and outline, built from
the sources of commit `134171f` (run r11 in `runs/`). The table's figures
come from that run. The RTL is frozen (see the plan's section RTL freeze).
The final RTL drop is not built yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 0.937 ns, 28 ps uncertainty | +26.4 ps worst slack (func), shift +427 ps | r11 |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +10.7 ps worst (FF) | r11 |
| ring clock | 10 ns, 300 ps uncertainty | met in every mode and corner | r11 |
| port budgets | west 330, east 375, fill/drain 420 ps, ring 5 ns | met, port registers within 13.3 ps of the mean clock | r11 |
| latency | fixed, 14 cycles at most | 10 cycles for every record, spread 0 | r11 |
| throughput | 1 update per lane per cycle | 1.00 | r11 |
| SLVT share | 35% of cells at most | 5.0% of placed cells after routing | r11 |
| utilization (placed cells and taps over core outside macros) | 51% | 51.4% after placement repair | r11 |
| outline | rectangle 1.5:1, long side west to east | die 144.612 x 96.390 um (1.50:1) | r11 |
| static IR drop | 3% per rail (estimate) | VDD 1.65%, VSS 1.40% | r11 |
| cells | about 48,000 | 27,722 synthesized, 34,461 placed (no fill or taps) | r11 |
| clock-pin slew at TT | 60 ps | 34.0 ps | r11 |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | r11 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r11 |
| power at TT on the workload | (recorded) | 153.4 mW over the sustained stretch, 126.9 mW of it in the SRAMs (estimate) | r11 |

Figures that pass through the SRAMs rest on typical-only views and are
estimates, as are power and IR drop.

Open:

- The cell count is 42% below the specification's figure of about 48,000,
  because a lane maps to about 5,000 cells rather than the plan's 12,000.
  `LANES` = 4 is the nearest of the allowed lane counts (`runs/r01_synthesis.rst`).
- The channels between facing SRAMs are 57 to 74% full after hold repair,
  above the plan's 55%. Routing is clean (`runs/r03_placement.rst`).
- The placed fusion loop has +97.6 ps of slack, less than the 130 ps that the
  plan keeps for the final RTL drop. The drop's trial synthesis costs about
  30 ps (`runs/r10_drop_loop_trial.rst`, `runs/r11_freeze.rst`).
- The specification's cell figure is locked for sign-off as 96,000, twice the
  statement of work's 48,000, so sign-off's size check allows more cells than
  the requirement implies. The synthesized count is far below either.
- Four mutants survive. Each changes nothing that the ports can show (see
  the verification notes).
- The final RTL drop (level `vfu_drop`) is not started.

## Using it

The project needs the sign-off command `signoff`, the open tools of the
ASAP7 flow (OpenROAD, KLayout, Verilator, Yosys) and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names them,
their versions and the step that each one runs.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks with mutants, the flow through placement, equivalence of the placed netlist, early sign-off and the floorplan check |
| `make backend` | the flow from synthesis to GDS, with the clock-tree report |
| `make signoff` | the whole flow from a clean build, `signoff run`, and the project's own checks |

`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | the interface specification, the plan with floorplan and clocking, the design review and the verification notes |
| `rtl/`, `models/` | the RTL, one module per file, and simulation models of the two SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | one Tcl script per layout stage and the stage settings |
| `checks/` | the project's own checks of the layout, scan and clocks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools themselves |
