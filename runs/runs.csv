run,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,cells (stage netlist with taps; no fill or macros),cell area um2 (same cells),note
r01,29fa498,synthesis,,,,,,25351,,first full-size synthesis with the stock cell set (LANES 4)
r02,29fa498,synthesis,+1,,,,,28107,3943,registers kept one for one; LANES 3 gave 21666 cells
r03,29fa498,detailed placement,-202,,,,,,,R3 to R4 product add built from FAx1 cells that repair cannot size
r04,29fa498,detailed placement,-23,,,,,,,FAx1 barred; channels held at 55% density by blockage and left empty
r05,29fa498,detailed placement,+43,0,,,,34832,4831,channel blockage removed
r06,29fa498,detailed placement,+46.6,0,,0 (trial),,35285,4868,200 ps reserve asked of synthesis on the fusion loop
r07,0577050 + back-end flow in progress,clock tree,-55,,,,,,,flow SDC gave rst_n a tree-referenced input delay
r08,0577050 + back-end flow in progress,GDS,+24.1,0,+10.8,0,0,38920,5238,first routed layout; sign-off FAIL on rst_n slack and reset crossing
r09,44a6f79,GDS,+22.3,0,+11.2,0,0,38436,5204,reset bypass from kit cells; SIGNOFF PASS
r10,5ff86a2,synthesis,+209.8 (loop),,,,,30259,,trial of the final RTL drop's fusion loop; base +209.3
r11,134171f,GDS,+26.4 (sign-off),0,+10.7 (sign-off),0,0,38436,5204,outline frozen; SIGNOFF PASS; own checks pass
r12,5fb396d,GDS,+26.4 (sign-off),0,+10.7 (sign-off),0,0,38436,5204,make signoff from a clean checkout; SIGNOFF PASS with record; own checks pass; 11 min 44 s
r13,161cba1,GDS,+31.8 (sign-off),0,+12.9 (sign-off),0,0,37180,5103,scan flops stitched by clock-gate branch: hold cells 2964 to 1613; SIGNOFF PASS; own checks pass
r14,3e93a7c + drop bench patch in progress,GDS (vfu_drop),+30.3 (sign-off),0,+12.8 (sign-off),0,0,40290,5574,final RTL drop on the base floorplan; placed loop +177.5; sign-off FAIL on record alone (no drop figures recorded); own checks pass
r15,9000c49,GDS and hand-off (both levels),+31.8 / +30.3 (sign-off),0,+12.9 / +12.8 (sign-off),0,0,37180 / 40290,5103 / 5574,release 1.0 from a clean checkout: make signoff 25 min 49 s (SIGNOFF PASS on both levels; own checks pass) and make handoff 11 min 41 s
r16,0f9ece4,GDS (vfu_eco by ECO on the drop),+30.2 (sign-off),0,+12.8 (sign-off),0,0,40437,5585,counter freeze as a functional ECO on the drop's routed database: 795 cells added, 648 removed, none resized or moved, 2196 nets rerouted, no hold cells; ECO stage 12 s; SIGNOFF PASS with record; own checks pass
r17,08bef64,GDS and hand-off (three levels),+31.8 / +30.3 / +30.2 (sign-off),0,+12.9 / +12.8 / +12.8 (sign-off),0,0,37180 / 40290 / 40437,5103 / 5574 / 5585,release 1.1 from a clean checkout: make signoff with --release 56 min 4 s (SIGNOFF PASS on all three levels; own checks pass; vfu and vfu_drop DEFs byte-identical to release 1.0) and make handoff 25 min 16 s
r18,bd74049,GDS (vfu_eco by rectification ECO on the drop),+30.2 (sign-off),0,+12.3 (sign-off),0,0,40311,5577,counter freeze as a rectification ECO on the drop's routed database at 10 points with 3 new registers: 21 cells added and none removed or resized or moved against targets of 21 and 0 from the patch; 140 nets rerouted against 166; patch finder 50 s and ECO stage 21 s; SIGNOFF PASS with --release; own checks pass
r19,c42bac2 + grade level rules in progress,GDS (vfu_1200 trial),+35.1 (sign-off),0,+11.0 (sign-off),0,0,39684,5544,revision 3 unchanged at 0.833 ns on the base floorplan: placed +13.5 (fusion loop +79.1); routed +24.8 by the flow; sign-off setup and hold met; power/IR/gate-level runs void (bench patch applied mid-run); no class needs a fix
r20,dcfc742,GDS (vfu_1200),+41.8 (sign-off),0,+11.7 (sign-off),0,0,39849,5549,1200 MHz grade: placed +25.4; SIGNOFF PASS with --release and record; own checks pass; power 174.0 mW and IR 1.85% (estimates); SLVT 5.1%
r21,3d0dd14,GDS and hand-off (four levels),+31.8 / +30.3 / +30.2 / +41.8 (sign-off),0,+12.9 / +12.8 / +12.3 / +11.7 (sign-off),0,0,37180 / 40290 / 40311 / 39849,5103 / 5574 / 5577 / 5549,release 1.2 from a clean checkout: make signoff with --release 67 min 52 s (SIGNOFF PASS on all four levels; own checks pass; vfu and vfu_drop DEFs byte-identical to release 1.1; vfu_eco equal to r18 and vfu_1200 to r20) and make handoff 30 min 14 s
r22,5e48f3a,circuit simulation (synchronizer flops and decap cells),,,,,,,,"tau 22.1 ps (SDFHx1) and 20.8 ps (DFFHQNx1) at SS; two-flop core-side handshake synchronizers 12 years at 1,067 MHz, made three flops (S-11) and then 2.1e23 s and 1.5e19 s against the 2.4e11-year bar; early reset output 7.4e7 years, open (S-12); DECAPx10 5.37 fF at TT"
r23,5e48f3a + working tree (decap totals and ECO records in progress),GDS (vfu / vfu_drop / vfu_1200 with spares and decap),+40.1 / +29.5 / +34.7 (sign-off),0,+11.0 / +11.9 / +11.0 (sign-off),0,0,37686 / 40830 / 40828,5166 / 5622 / 5649,"spare clusters in 35 tiles (813 / 782 / 799 cells), decap 17.8 / 16.3 / 16.4 pF; utilization with spares 52.1 / 56.8 / 57.1%; SIGNOFF PASS with record on each; base floorplan check failed two corner port buffers at 32.7 um (reach then 32 um, now 35)"
r24,5e48f3a + working tree (held-layer rule in progress),GDS (vfu_eco from spares),+29.5 (sign-off),0,+11.9 (sign-off),0,0,40830,5622,"revision 3 metal-only: 18 gates and 3 registers on 25 spares; 0 cells added, removed, resized, moved; 56 nets rerouted (target 56); masks M1-M7 and V1-V6, base layers held; SIGNOFF PASS with record"
r25,880ac32 (sign-off) and d8a543a (hand-off),GDS and hand-off (four levels),+40.1 / +29.5 / +29.5 / +34.7 (sign-off),0,+11.0 / +11.9 / +11.9 / +11.0 (sign-off),0,0,37686 / 40830 / 40830 / 40828,5166 / 5622 / 5622 / 5649,"release 1.3 from a clean checkout: make signoff with --release 66 min 21 s (SIGNOFF PASS on all four levels; own checks pass; DEFs byte-identical to r23 and r24; vfu_eco 0/0/0/0 cells and 56 nets) and make handoff 14 min 17 s (last run) after two hand-off fixes (decap in its netlists, revision 3 constraints); CI passed in 18 min 17 s"
r26,82e2f2a and its working tree,GDS (vfu_lp trial),+36.3 (sign-off power and timing checks),0,+11.5 (sign-off),0,0,40929,5675,"revision 4 trial: 36 SRAM clock gates (ICGx8DC_SL, within 4.2 um of their pins, lead 41.4 to 50.1 ps at SS, slew 30.0 ps); global route setup +22.7 ps, hold cells 1023 + 704; sign-off power 86.85 mW (SRAMs 57.8); no placed-netlist power (extraction needs routes); make mtbf LEVEL=vfu_lp passes every line, early reset 1.6e24 years"
r27,19d3af8 + the change's commits,GDS (vfu_eco on seven masks),+29.5 (sign-off),0,+11.9 (sign-off),0,0,40830,5622,"revision 3 keeps the touched nets' wiring: 24 cuts (106 pieces), 26 branches, 8 stubs of 253.9 um, new wiring on M2 to M4; 0/0/0/0 cells, 56 nets; layers V4 to M7 held, 7 masks changed against 13; SIGNOFF PASS; own wiring check fails its bad input"
r28,e4e2000,GDS (vfu_lp with hold fixes),+34.9 (sign-off),0,+8.8 (sign-off),0,0,39466,5552,"revision 4 SIGNOFF PASS with record: 86.5 mW (SRAMs 57.8, logic 28.7) against 95.0; 224 hold cells against the drop's 1,754; channels 60.1 to 74.1%; own checks and the SRAM clock check pass and fail their bad inputs; a 55% channel blockage trial failed (setup -178 ps at global route)"
r29,b1190e5,GDS and hand-off (five levels),+40.1 / +29.5 / +29.5 / +34.7 / +34.9 (sign-off),0,+11.0 / +11.9 / +11.9 / +11.0 / +8.8 (sign-off),0,0,37686 / 40830 / 40830 / 40828 / 39466,5166 / 5622 / 5622 / 5649 / 5552,"release 1.4 from a clean checkout: make signoff with --release 85 min 55 s (SIGNOFF PASS on all five levels; own checks pass and fail their bad inputs; vfu, vfu_drop, vfu_1200 DEFs byte-identical to r25, vfu_eco to r27's change, vfu_lp to r28); vfu_lp 86.5 mW against 95.0; vfu_eco holds V4 to M7; make handoff 30 min 44 s; CI passed in 1,247 s beside it"
r30,45decec to be30b59 and their working trees,GDS (vfu_x2 trial),+20.6 (flow estimate at global routing),0,+12.0 (flow estimate),0,0,36795,5598.8,"derivative trial: 31,433 cells after synthesis; first outline 51.9% of the rows, fixed at 160.272 x 106.110 um core for 51.0%; global route no overflow, channels 58.5 to 76.8%, table read +226.9 ps; first detailed route 2,678 violations at R0 payload pin edges (V4 onto pins beside the 128-word view's M4 bars), fixed by an M5 strip over the pin edges, then 16 between abutting tables, fixed by a 0.1 um gap; sign-off power 88.68 mW; a 35 ps port register lead removed the update-port hold cells but spread the registers 47.8 ps at SS (limit 40) and was dropped"
r31,ee593dd (record 2f883f2),GDS (vfu_x2),+35.6 (sign-off),0,+7.7 (sign-off),0,0,36630,5588.4,"derivative SIGNOFF PASS with record: 88.73 mW against 95.0 (SRAMs 59.47, logic 29.26); die 17,586.5 um2 at 51.1% of the rows; 239 hold cells, shift classes 226 to 68 with the chains ordered by clock leaf; IR 1.04 / 0.93%; macro clock check, floorplan check (7 ring spare flops, reach 28.0 um) and mtbf pass; hand-off of vfu_x2 read back and its bad inputs refused"
r32,761892a,GDS and hand-off (six levels),+40.1 / +29.5 / +29.5 / +34.7 / +34.9 / +35.6 (sign-off),0,+11.0 / +11.9 / +11.9 / +11.0 / +8.8 / +7.7 (sign-off),0,0,33711 / 36855 / 36855 / 36853 / 35491 / 36630,5050 / 5506 / 5506 / 5533 / 5436 / 5588,"release 1.5 from a clean checkout: make signoff with --release 112 min 44 s (SIGNOFF PASS on all six levels; own checks pass and fail their bad inputs; vfu to vfu_lp DEFs byte-identical to r29, vfu_x2 to r31); vfu_x2 88.7 mW against 95.0 on its own outline at 51%; make handoff 37 min 5 s; make handoff-bad 36 refusals in 105 s; CI passed in 1,645 s and 1,421 s beside it and in 1,447 s alone"
r33,4738ac4,placement and global route (vfu_x2 on the outline at 51%),+60.8 (flow estimate at global routing),0,+12.0 (flow estimate),0,0,40041,5578.8,"derivative on core 154.170 x 102.060 um (die 16,292.7 um2): 51.3% of the core outside the macros without spares, kept; global route no overflow, channels 61.8 to 72.4%, no path class failing; update, fill and scan inputs on fixed HB4xp67 cells: no update or fill port hold cell or resized buffer at either stage (a control without them resized 351 port buffers); scan-in 1 cell; hold cells 88 and 55 (r31: 102 and 137)"
r34,4738ac4,GDS (vfu_x2 on the outline at 51%),+81.4 (sign-off),0,+9.2 (sign-off),0,0,36532,5599.8,"derivative SIGNOFF PASS with record and then with the release bars: 88.78 mW against 95.0 (SRAMs 59.47, logic 29.31); die 16,292.7 um2 (7.4% less than r31) at 51.4% by the base's measure; IR 0.99 / 0.93%; 143 hold cells (r31: 239), update and fill port classes 0; detailed route 0 violations; own checks pass and fail their bad inputs, the port delay cells among them"
r35,9376c5d,GDS and hand-off (six levels),+40.1 / +29.5 / +29.5 / +34.7 / +34.9 / +81.4 (sign-off),0,+11.0 / +11.9 / +11.9 / +11.0 / +8.8 / +9.2 (sign-off),0,0,33711 / 36855 / 36855 / 36853 / 35491 / 36532,5050 / 5506 / 5506 / 5533 / 5436 / 5600,"release 1.6 from a clean checkout: make signoff with --release 126 min 41 s (SIGNOFF PASS on all six levels; own checks pass and fail their bad inputs; vfu to vfu_lp DEFs byte-identical to r32, vfu_x2 to r34); vfu_x2 88.8 mW against 95.0 on a die 7.4% smaller at 51.3% by the base's measure; make handoff 42 min 14 s; make handoff-bad 36 refusals in 137 s; CI (six levels side by side) passed in 630 s alone and 780 s beside the release"
r36,e5375a1,placement and global route (vfu_1333 trial at 0.750 ns),+19.2 placed / +18.6 at global routing (flow estimate); +23.2 in a trial sign-off,0,+12.0 (flow estimate); +8.8 (trial sign-off),0,0,39047,5459.2,"revision 4 synthesized at 0.750 ns with only the ID field changed (31,057 cells): every path class met at placement and on global routes, no RTL change for timing; SLVT 8.6%; utilization 57.2%; decap check failed on the SRAM kind (2.94 of 3.20 pF), fixed by serving the SRAM loads first; trial sign-off passed every check but record (108.3 mW, IR 2.04%)"
r37,d72b6f1,GDS (vfu_1333),+24.1 (sign-off),0,+10.1 (sign-off),0,0,36660,5553.7,"1,333 MHz grade with four-flop handshake receivers: SIGNOFF PASS with record and then with the release bars; 107.7 mW (SRAMs 71.5); IR 2.04 / 1.24%; latency 10 cycles; 546 hold cells (290 on the update ports); make mtbf passes 21 lines; own checks pass and fail their bad inputs"
r38,4fe6b3d,GDS and hand-off (seven levels),+40.1 / +29.5 / +29.5 / +34.7 / +34.9 / +81.4 / +24.1 (sign-off),0,+11.0 / +11.9 / +11.9 / +11.0 / +8.8 / +9.2 / +10.1 (sign-off),0,0,33711 / 36855 / 36855 / 36853 / 35491 / 36532 / 36660,5050 / 5506 / 5506 / 5533 / 5436 / 5600 / 5554,"release 1.7 from a clean checkout: make signoff with --release 147 min 58 s (SIGNOFF PASS on all seven levels; own checks pass and fail their bad inputs; six earlier DEFs byte-identical to r35, vfu_1333 to r37); vfu_1333 at 0.750 ns with four-flop handshake receivers, 107.7 mW; RV-22 proven by the identical layouts; a run of fef25dd stopped on revision 3's spare constraints and a run of ea47a03 was stopped by a misdirected kill"
r39,c814319,placement and global route (vfu_1200 and vfu_1333 hold trial),+41.4 / +15.6 placed; +18.9 / +10.9 at global routing (flow estimate),0,+12.1 / +12.0 (flow estimate),0,,38202 / 39520,5400.7 / 5491.6,"causes on release 1.7's layouts (make port-clock, hold-trace): reference register's derate spread 23 to 25 ps at FF against a lead of 8 ps there (none on vfu_1200); fixed HB4xp67 on update, fill and scan-in ports, chains by clock leaf, delay cells in setup repair, and on vfu_1200 also the 20 ps lead and missed-only repair: no update or fill end under the margin on the tree; hold cells 63 + 26 and 140 + 57; a second attempt leading the chain heads took 460 cells after the tree and was dropped"
r40,c814319,GDS (vfu_1200 and vfu_1333),+30.5 / +19.9 (sign-off),0,+8.6 / +10.0 (sign-off),0,0,35163 / 36610,5418 / 5551,"both grades SIGNOFF PASS with record and then with the release bars; hold cells 89 (1,648 in r38) and 197 (546); power 174.8 and 108.2 mW; vfu_1200 crossings bounded by 833 ps; make mtbf passes on vfu_1333 and fails on vfu_1200's early reset output (revision 3 RTL, as before); models within 0.6 ps of the blocks"
r41,7c1e146,GDS and hand-off (seven levels),+40.1 / +29.5 / +29.5 / +30.5 / +34.9 / +81.4 / +19.9 (sign-off),0,+11.0 / +11.9 / +11.9 / +8.6 / +8.8 / +9.2 / +10.0 (sign-off),0,0,33711 / 36855 / 36855 / 35163 / 35491 / 36532 / 36610,5050 / 5506 / 5506 / 5418 / 5436 / 5600 / 5551,"release 1.8 from a clean checkout: make signoff with --release 146 min 24 s (SIGNOFF PASS on all seven levels; own checks pass and fail their bad inputs; vfu, vfu_drop, vfu_eco, vfu_lp and vfu_x2 DEFs byte-identical to r38, the grades to r40); hold cells 89 and 197 on the grades; make handoff 49 min 47 s; make handoff-bad 42 refusals in 166 s; CI 640 s beside the release and 758 s alone"
r42,aba4776,GDS (seven levels),+36.2 / +42.2 / +30.4 / +28.4 / +31.4 / +27.5 / +15.7 (sign-off),0,+11.9 / +11.9 / +12.0 / +8.9 / +8.2 / +6.0 / +9.9 (sign-off),0,0,34037 / 36375 / 37202 / 35417 / 35532 / 36364 / 36375,5078 / 5471 / 5555 / 5438 / 5435 / 5588 / 5545,"handshake receivers' acknowledge reset to 1 and drained marker 0 in every level; new bench cases fail 11 of 16 items on all seven levels before the mend and pass 16 of 16 after; all seven laid out again and signed off with record (SIGNOFF PASS); revision 3's change from spares failed three times on the new drop (boxed-in spare pin, abandoned anchor landing, cut-end faults) and revision 3 laid out anew; drop and 1,333 MHz grade given decap and spare settings after the floorplan check failed; hold cells 1817 / 1357 / 1702 / 118 / 234 / 332 / 151"
r43,aba4776,GDS and hand-off (seven levels),+36.2 / +42.2 / +30.4 / +28.4 / +31.4 / +27.5 / +15.7 (sign-off),0,+11.9 / +11.9 / +12.0 / +8.9 / +8.2 / +6.0 / +9.9 (sign-off),0,0,34037 / 36375 / 37202 / 35417 / 35532 / 36364 / 36375,5078 / 5471 / 5555 / 5438 / 5435 / 5588 / 5545,"release 1.9 from a clean checkout: make signoff with --release 189 min 15 s (SIGNOFF PASS on all seven levels; own checks pass and fail their bad inputs; all seven DEFs byte-identical to r42); six hand-offs beside the later sign-offs, the last in 579 s; make handoff-bad 42 refusals in 197 s; CI 1402 s beside the release; an earlier run of c530fb5 stopped for the floorplan check's failures"
