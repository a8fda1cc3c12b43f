# Tulameen-VFU

Tulameen-VFU is a four-lane semantic TSDF and label voxel fuser, one of the
four fuser slices of a scene-understanding chip. Each lane takes one 68-bit
update a cycle from the projection unit on the west edge, looks its brick up
in a 32-entry table, fuses the sample into a voxel in one of four payload
SRAMs and hands a 96-bit record to the mesher on the east edge 10 cycles
later. A brick manager fills and drains bricks over a 64-bit port between
depth frames, and a 100 MHz register ring configures the block and reads its
counters. It is built flat on ASAP7 at 1,067 MHz with 20 SRAM macros (24
on the derivative), in seven levels on the base's ports: the base `vfu`,
the final RTL drop `vfu_drop`, the tapeout revision `vfu_eco` (the drop
with a counter freeze), its 1,200 MHz grade `vfu_1200`, the low-power stepping
`vfu_lp`, the derivative `vfu_x2` with 64 bricks a lane and the low-power
stepping's 1,333 MHz grade `vfu_1333`.

![Floorplan](doc/images/overview.png)

The placed base, 144.6 x 96.4 um, cells coloured by lane (`make overview-picture`).

## Targets and results

The figures come from run r43, the release 1.9 build of commit `aba4776`.

| target | specification | `vfu` | `vfu_drop` | `vfu_eco` | `vfu_1200` | `vfu_lp` | `vfu_x2` | `vfu_1333` |
|---|---|---|---|---|---|---|---|---|
| `clk` period | 0.937 ns, 0.833 ns and 0.750 ns for the 1,200 and 1,333 MHz grades | 0.937 ns | 0.937 ns | 0.937 ns | 0.833 ns | 0.937 ns | 0.937 ns | 0.750 ns |
| setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 0 ps or more | +36.2 ps (func), shift +475 ps | +42.2 ps, shift +529 ps | +30.4 ps, shift +531 ps | +28.4 ps, shift +534 ps | +31.4 ps, shift +505 ps | +27.5 ps, shift +435 ps | +15.7 ps, shift +498 ps |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +11.9 ps (FF) | +11.9 ps | +12.0 ps | +8.9 ps | +8.2 ps | +6.0 ps | +9.9 ps |
| ring clock, 10 ns, 300 ps uncertainty | met | met in every mode and corner | met | met | met | met | met | met |
| port budgets: west 330, east 375, fill/drain 420 ps, ring 5 ns | met | met, port registers within 9.8 ps of the mean clock | met, within 10.7 ps | met, within 6.0 ps | met, within 22.7 ps (input port registers 20 ps early) | met, within 24.7 ps (same) | met, within 23.7 ps (same) | met, within 21.2 ps (same) |
| latency | fixed, 14 cycles at most | 10 cycles for every record, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 | 10, spread 0 |
| throughput | 1 update per lane per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| SLVT share (placed logic cells, project check) | 35% of cells at most | 5.3% | 3.9% | 4.2% | 3.6% | 5.4% | 4.5% | 7.8% |
| utilization (placed cells with taps, spares out, over the core outside macros, after placement repair) | 51% base, about 55% after the drop | 51.2% | 56.1% | 56.3% | 56.4% | 56.6% | 51.2%, its own outline sized for 51% | 57.4% |
| outline | rectangle 1.5:1, long side west to east | die 144.612 x 96.390 um | the base's, held by `[frozen]` | the base's, held by `[frozen]` | the base's, held by `[frozen]` | the base's, held by `[frozen]` | die 156.330 x 104.220 um, its own, held by a goal on die area | revision 4's, held by `[frozen]` |
| pins, macros, power grid | later levels keep the base's | | equal to the base's final layout | equal to the base's final layout | equal to the base's final layout | equal to the base's final layout | ports and their order along each edge equal to the base's final layout; 24 macros; the base's grid rules | equal to revision 4's final layout |
| static IR drop (estimate) | 3% per rail | VDD 1.64% | VDD 1.65% | VDD 1.65% | VDD 1.84% | VDD 1.64% | VDD 0.99% | VDD 2.04% |
| cells | about 48,000, about 4,000 more after the drop | 27,729 synthesized, 34,037 placed | 30,358, 36,375 | 30,765, 37,202 | 30,351, 35,417 | 30,488, 35,532 | 31,096, 36,364 | 31,031, 36,375 |
| clock-pin slew | 60 ps at TT | 31.7 ps | 33.3 ps | 28.4 ps | 23.9 ps | 31.5 ps | 26.5 ps | 24.5 ps |
| coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% | 99.8%, 99.5% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| power at TT on the workload (estimate) | recorded; `vfu_lp` and `vfu_x2` 95.0 mW at most, `vfu_1333` recorded | 153.4 mW, 126.9 mW of it in the SRAMs | 154.7 mW | 156.0 mW | 174.8 mW | 85.9 mW, 57.7 mW in the SRAMs, 28.2 mW of logic | 88.2 mW, 59.5 mW in the SRAMs, 28.7 mW of logic | 107.7 mW, 71.4 mW in the SRAMs, 36.3 mW of logic |

Placed cell counts leave out taps, fill and decap, and the synthesized
counts are sign-off's. Figures that
pass through the SRAMs rest on typical-only views and are estimates. Spares,
decap, hold cells, MTBF, the change's counts, the release history and the
layout pictures are in Tulameen-VFU releases.

## Closed

`signoff run --release` gave SIGNOFF PASS on all seven levels in release 1.9
(run r43), each laid out again with the handshake and marker mend below.
Each level was first signed off in:

- `vfu` and `vfu_drop`: release 1.0 (run r15).
- `vfu_eco`, revision 3: release 1.1 (run r17), from the drop's spares in 1.3 and with V4 to M7 held in 1.4 (run r29), laid out anew from its RTL in 1.9 (run r42).
- `vfu_1200`: release 1.2 (run r21).
- `vfu_lp`, revision 4, at 86.5 mW against 95.0: release 1.4 (run r29).
- `vfu_x2`, the derivative: release 1.5 (run r32), laid out again on a die 7.4% smaller in 1.6 (run r34).
- `vfu_1333`, revision 4 at 1,333 MHz with four-flop handshake receivers: release 1.7 (runs r36, r37).
- Hold by design in both grades (release 1.8, runs r39, r40): 89 hold cells on `vfu_1200` against 1,648 and 197 on `vfu_1333` against 546, cause stated (design review RV-23 to RV-25).
- Release 1.9 (runs r42, r43): the handshake receivers take no request held across their own reset (acknowledge reset to 1), and a drained voxel word carries marker 0. The bench's three new cases fail on all seven levels before the mend and pass after it; the payload SRAM models power up random. The interface specification states seven rules that it left open.
- CI runs the seven levels side by side, each on its own cores, revision 3 now to placement too: `.ci/run` passed on a clean clone of the release in 23 min 22 s beside the release run (run r43).

## Open

- Revision 3, the tapeout revision, keeps a three-flop reset synchronizer whose early output misses the MTBF bar (7 x 10^7 years; 4 x 10^5 at 1,200 MHz, so `make LEVEL=vfu_1200 mtbf` fails). Revision 4 fixes it, and its reset edges move by one, which the bench cannot tell (design review S-12, verification notes).
- The SRAM power saving rests on views that charge every clock edge (integration notes, section Revision 4).
- The change from spares that made revision 3 up to release 1.8 failed on the drop's new layout (a boxed-in spare pin, an anchor landing that the router left and another net took, faults at cut ends), so revision 3 is no longer a metal-only change of the drop. Its make include and scripts are not built; they run at `7c1e146` (design review RV-26).
- The new layouts moved: the derivative's setup fell from +81.4 to +27.5 ps and its hold cells rose from 143 to 332, the base's from 1,287 to 1,817, and the 1,333 MHz grade's setup is +15.7 ps; not looked into (run r42). The drop and that grade needed decap and spare settings of their own to pass the floorplan check.
- The grades' scan-in ports took 8 and 2 hold cells in release 1.8, since chain heads have no lead (run r39); release 1.9's were counted by class only.
- The derivative's top index bit was chosen without a replay of conflict misses, and its sign-off loads the unused 64-word view (design review D-4).
- SRAM channels stand at 50 to 75% after the tree, over the 55% that sized them, against a limit of 80% (run r42).
- Mutants survive on every level (five on revision 4 and the grade, four elsewhere). The SRAM clock enable faults among them are caught by our clock check, not by the bench (verification notes).
- No dynamic drop analysis judges the decap, since sign-off computes static drop only (plan, section Decoupling capacitance).
- Cells stand well below the specification's about 48,000 (a lane maps to about 5,000), and sign-off's locked cell figure is twice the statement of work's (runs r01, r32).
- Sign-off counts fewer synthesized cells than the synthesis report, and leaves 415 to 476 compare points of its RTL check to random cycles (run r43). The flow's own equivalence check proves each stitched netlist.
- CI took 23 min 22 s beside the release run, over the 20 minutes aimed at; it was not timed alone (run r43).

## Using it

The project needs the sign-off command `signoff`, the open tools of the
ASAP7 flow (OpenROAD, OpenSTA, KLayout, Verilator, Yosys) and the team's
synthesis, layout, simulation and equivalence tools, which `tools/` names
with their versions.

| command | what it does |
|---|---|
| `make ci` | the test command: the seven levels side by side, each with function checks, coverage, mutants, the flow to placement, equivalence, early sign-off and the floorplan check |
| `make backend`, `make LEVEL=... backend` | a level's layout (`make drop-backend` for the drop, and `make eco-src`, `grade-src`, `lp-src`, `x2-src` or `grade1333-src` first for the others) |
| `make signoff` | all seven levels from a clean build, `signoff run` and the project's checks (`SIGNOFF_FLAGS=--release` for a release) |
| `make handoff`, `make handoff-bad` | the hand-off views read back, then damaged copies refused |
| `make` | `make signoff`, then `make handoff` |

Analysis targets take `LEVEL=...`: `hold-trace`, `port-clock`, `path-classes`,
`vt-leakage`, `spare-picture`, `macro-clock-check`, `mtbf` and `decap-cap`.
`build/` holds every result and is never committed. The documents in `doc/`
are the interface specification, the plan, the integration notes, the
verification notes, the design review and Tulameen-VFU releases.
