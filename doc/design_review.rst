Tulameen-VFU design review
==========================

The plan was reviewed before design work, from the requirements and the plan
alone. The review looked for three kinds of failure:

- in ordinary operation
- at limits, errors and mode changes
- in the timing, area and power budgets

Concrete cases were walked through the plan and its budgets recomputed, and
only faults that could be shown with a failing case were kept. A second round of
cases found four more faults (R2-1 to R2-4), which the Tulameen-VFU interface
now settles. The plan and the interface carry all fixes below.

A test is a run of the self-checking testbench (bench), on RTL unless a
netlist is named. A run is a flow or sign-off run on the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - One update, then idle. With valid bits on gated clocks, R2 gets no
       edge once R1 is empty and keeps the update, so R5 fuses it again every
       cycle, ``out_valid`` stays high and fill waits for ever.
     - high
     - Valid, hit, write-enable and bypass-tag flops on free-running clocks.
       Only data registers are gated, and each match and write enable is
       qualified by valid.
     - Bench: one update then 30 idle cycles, on RTL and on the netlist from
       a random start. One record at the fixed latency, one payload write,
       and an install in the gap that completes.
       Run ``+test=directed``, and sign-off gate simulation of all runs
       on the final netlist from three random starts (r11).
   * - DR-2
     - Band 127, cap 100, samples of -127 at weight 1. The halving at
       W = 101 gives S = -6,414 over W = 50, a distance of -128.3 that wraps
       to +127.7.
     - high
     - Arithmetic shift of the sum and weight rounded up, which keeps
       \|S\| <= 127 W. R9 saturates the distance.
     - Bench: caps 100, 101 and 200, both signs, weight 1 and random
       weights. Every distance has the sum's sign and lies in the band, and
       the model checks \|S\| <= 127 W.
       Run ``+test=fusion +seed=1``.
   * - DR-3
     - Clamp (about 240 ps) and 8x8 multiply (620 to 650 ps) between R1 and
       R2 need 860 to 890 ps at SS against about 713 ps, and SLVT cannot
       close it under the 35% cap.
     - high
     - R2 keeps the hash and the clamp. The product is built across R2 to
       R4, because R5 is its first user.
     - Run: first placement, timing at SS through the product bits and the
       SLVT share after repair.
       Runs r03 to r06: the product path placed at +106.2 ps, SLVT 7.7%
       after repair (r06).
   * - DR-4
     - With the scan flop's 100 to 125 ps clock to QN and 35 ps setup the
       fusion loop has about 700 ps of logic, and the drop adds 100 to
       130 ps without a new stage.
     - high
     - Base loop at most 600 ps, LVT scan flops on R5 and its delay
       registers, R5's fanout behind one buffer.
     - Run: trial synthesis of the drop's loop at SS, R5-to-R5 slack
       recorded before the floorplan is frozen.
       Runs r06 (loop +135.4 ps placed), r10 (drop loop +209.8 ps at
       synthesis) and r11 (+97.6 ps placed).
   * - DR-5
     - Core reset alone. The next configuration copy lands 3 to about 35
       cycles later, and until then fills are taken and updates fused with
       reset-value band and cap, or dropped by a phase-dependent count.
     - high
     - Core unconfigured until a copy lands, with ``fill_ready`` low, all
       lanes enabled and each update a miss. The bound is given in ring
       periods.
     - Bench: core reset alone in mid-traffic at ten ring phases, with a
       configuration unlike the reset values. Records and ``fill_ready``
       checked for 80 cycles.
       Run ``+test=core_reset +seed=4``.
   * - DR-6
     - A 3-cycle ``rst_n`` while the counter request and acknowledge are both
       high. The ring never sees the request fall, and the next request meets
       the old acknowledge, so counter 0 is taken as sent.
     - medium
     - Each sender waits for the partner's signal at 0 after its reset, the
       counter number travels with the value, and ``rst_n`` lasts at least
       4 ring periods.
     - Bench: ``rst_n`` of minimum length at each core cycle of a counter
       round at several ring phases. Every ring read matches the model
       within the stated age.
       Run ``+test=counter_reset +seed=5``.
   * - DR-7
     - Ring reset alone with 5,000 misses on lane 3. The mirror is cleared,
       and a read in the first cycle after release returns 0 for up to 53
       ring cycles.
     - medium
     - A fresh bit per mirror entry, cleared by ring reset and returned with
       the read.
     - Bench: ring reset alone with nonzero counters, then a read of each
       counter from the first cycle after release.
       Run ``+test=ring_reset +seed=6``.
   * - DR-8
     - ``drain_ready`` falls in the cycle in which word k is read from the
       macro. The output register still holds word k-1, so word k is lost.
       Holding the read needs a 439 ps path from pin to macro.
     - medium
     - Four-entry drain buffer, with a read issued only for a free entry.
     - Bench: an evict with ``drain_ready`` low in each of the nine beat
       cycles in turn, and once with an update during the stall. Header and
       words equal the model's.
       Run ``+test=fill +seed=2``.
   * - DR-9
     - Weight 0 on a fresh voxel gives W = 0, outside the reciprocal table.
       In the drop, confidence 0 gives a count total of 0.
     - medium
     - W = 0 gives distance 0, a count total of 0 gives confidence 0 and a
       defined class, and 1.0 is coded as 255.
     - Bench: a fresh brick hit with w = 0 at cap 1, and 0 kept in the
       random weight and confidence ranges. In the drop, confidence 0.
       Run ``+test=directed``.
   * - DR-10
     - Hold at FF needs three to five buffers on each of 1,460 macro inputs.
       With R4, R5 and the fusion logic a 7 um channel is 65 to 106% full
       before taps, and macro placement is frozen for the drop.
     - medium
     - Channels of about 12 um at 55% local density with hold buffers,
       macros clocked about 50 ps early, ring and fill/drain registers in the
       north gap.
     - Run: first placement with hold repair at FF, with cell area in each
       channel and global-route overflow at the channel ends.
       Run r11: six of eight channels above 55% after hold repair, no
       overflow, no routing violation.
   * - DR-11
     - Four 11.2 um brick tables stacked at the west end of the 42 um band
       need 44.8 um, and lanes 1 and 3 drive their payload macros from 70 to
       120 um away.
     - medium
     - Each table just inside its payload group, near the R2 registers.
     - Run: the floorplan script with ``check_placement``, and the macro
       legality check in CI.
       Run r11: the floorplan check and sign-off's macros and placement
       checks pass.
   * - DR-12
     - The flow holds ``scan_en`` at 1 on the clock gates' test enable, so
       its timer passes no edge to about 4,500 gated flops. They get no shift
       hold repair, and a hop with more than about 25 ps of capture skew
       fails at FF in sign-off.
     - medium
     - Flow constraints leave ``scan_en`` and ``scan_mode`` free, and only
       sign-off's ``shift`` mode sets them.
     - Run: sign-off timing on the first routed database, compared with the
       flow's hold report.
       Run r11: sign-off hold in shift +10.7 ps at FF.
   * - DR-13
     - Sign-off's ``utilisation_pct`` counts the macros, (5,300 + 4,018) /
       14,400 = 64.7%, so a 51% target on it fails a floorplan that meets the
       plan's definition.
     - medium
     - The plan defines utilization, the project's script measures it, and
       the outline is locked as a die area.
     - Run: the utilization script on the first placement, beside sign-off's
       figure.
       Run r11: 51.4% by the floorplan check, 65.9% by
       ``utilisation_pct`` at placement.
   * - R2-1
     - Rounding the weight up at each halving pulls a constant distance
       toward zero. Samples of 100 at weight 1 settle at 500 / 6 = 83.3 with
       cap 10 and at 97.0 with cap 64.
     - high
     - For an odd weight sum the clamped sample is added once more before
       the shift. R4 prepares ``d*(w+1)`` beside ``d*w``, and the distance
       stays at 100.
     - Bench: constant samples of 100 at weight 1 at caps 10 and 64, with
       the distance checked after each halving.
       Run ``+test=directed`` (constant samples at caps 10 and 64).
   * - R2-2
     - A core reset during an install. The manager's next voxel word is
       taken as a header, which gives a false install or evict, and the
       framing is lost for good.
     - high
     - Bit 0 of every fill beat marks a header (1) or a voxel word (0).
       Voxel words are dropped while a header is awaited, a header in place
       of a voxel word ends the install, and the manager resends any command
       cut by a core reset.
     - Bench: core reset in mid-install, the manager continuing the old
       stream and then resending the command. No false command, and the
       resent brick is installed.
       Runs ``+test=core_reset +seed=4`` and ``+test=fill +seed=2``.
   * - R2-3
     - A ring reset alone sends an all-zero configuration to running lanes
       (lanes disabled, band 0, cap 0).
     - high
     - ``CONTROL`` bit 31 (configured), cleared by ring reset and set by
       software. The core takes copies only with it set and keeps its last
       configuration otherwise. ``BAND`` and ``CAP`` reset to 127 and 255,
       and a write of 0 stores 1.
     - Bench: ring reset alone in mid-traffic with records unchanged, then
       a new configuration that takes effect within 12 ring periods.
       Run ``+test=ring_reset +seed=6``.
   * - R2-4
     - Asynchronous reset assertion into flops with synchronous reset.
       ``fill_ready`` stays high into the reset, so a beat is taken by logic
       in reset, and the port flops can go metastable.
     - medium
     - Both edges of each reset are synchronized. ``fill_ready`` falls one
       ``clk`` edge before the skid buffer and the engine are reset, and
       these cycles are inside the minimum reset length.
     - Bench: ``rst_n`` falling with ``fill_valid`` high in each clock phase.
       No beat is taken after ``fill_ready`` falls, and no output is valid
       during reset.
       Run ``+test=core_reset +seed=4`` and the reset X check on the
       final netlist (r11).

Review of the signed-off base and the drop
------------------------------------------

Once the base was signed off, its layout, records and hand-off were reviewed
again, with the drop ahead. The same rule applied, and a fault was kept only
with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-1
     - The base's placed R5 loop had +97.6 ps against the plan's 130 ps
       reserve, and the drop's loop trial cost about 30 ps at full speed.
     - high
     - The drop forms each entry's count sums beside the class compare, the
       matched entry halves from its own sum, the zero-confidence flag comes
       from R4, and the runner-up with its zeroing lies in R6 to R8.
     - Runs r14 and r13: loop +211.9 ps at synthesis (base +209.3), +177.5
       ps after placement, +129.0 ps after routing at SS (base +127.8).
   * - RV-2
     - The records of r11 and r12 gave slack figures but not the paths, so
       the worst setup and hold could not be found from the records.
     - low
     - Every sign-off record names its worst setup path in ``func`` at SS
       and its worst hold path at FF, with report lines.
     - Records r11, r13 and r14.
   * - RV-3
     - The run table's cells column read 38,920 in r08 and 34,461 in r11,
       one figure with taps and one without.
     - low
     - The heading defines the column as the stage's netlist with taps and
       without fill or macros, and r11 and r12 read 38,436.
     - The run table.
   * - RV-4
     - 2,964 hold cells in the final base layout, 167 of them after the tree
       in the channel of lane 2, banks 0 and 1, with no class known.
     - medium
     - Hold cells are classed by path. Scan links crossed clock-gate
       branches, so the stitch now follows gate branches inside each strip
       (2,964 to 1,613 cells, 104 um2 less). The lane 2 channel holds lane 3's
       input registers, and moving them saved no area, so they stay.
     - Run r13, ``make hold-report``, and r14 for the drop.
   * - RV-5
     - The README's only picture was the routed layout, in which the macro
       rows, brick tables, lane groups and pin edges are hidden under the
       wires.
     - low
     - An overview picture colours the cells by lane beside the macros and
       the pin groups.
     - ``make overview-picture`` on the placed layout.
   * - RV-6
     - The hand-off had no integration notes, so clock insertion, resets,
       scan, supply pins and pin map could be found only across the plan and
       the scripts.
     - medium
     - The integration notes give them for the chip team.
     - The Tulameen-VFU integration notes.
   * - RV-7
     - The committed SDC sources a Tcl file of the sign-off installation and
       uses flow variables, so it does not load in a plain timer session.
     - medium
     - ``make handoff`` writes each mode's SDC after loading and reads it
       back in a plain session.
     - ``make handoff`` and ``make handoff-bad``.

Review of release 1.0
---------------------

Release 1.0 and its records were reviewed before revision 3, under the same
rule. The counter freeze of revision 3 adds a configuration bit and a term in
the counters' enables, and no stage, memory or clock, so it did not need a
review of the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-8
     - Run r15 ran ``signoff run`` without ``--release``, so the release bars
       were not applied.
     - medium
     - ``make signoff`` takes ``SIGNOFF_FLAGS``, and a release run sets it to
       ``--release`` on every level.
     - Run r17, release 1.1.
   * - RV-9
     - The routed pictures drew every layer at once and read as solid colour.
     - low
     - The routed picture now draws cells as outlines, the macros, and the
       signal wires of M6 and M7 only, one per level.
     - ``doc/images/final.png``, ``final_drop.png`` and ``final_eco.png``.
   * - RV-10
     - The worst func SS path of both revisions was said to be the lane 2
       distance product, R6 to R7, at +30 to +32 ps.
     - low
     - Right for the drop and revision 3. On the base the worst path is the
       lane 1 top-class confidence product (+31.8 ps), with a distance
       product 0.6 ps behind it. The logic levels and what a faster speed
       grade would need are analysed in run record r16. No change was made.
     - Run r16, from the sign-off timing reports of r15 and of revision 3.

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-11
     - The counter freeze ECO of r16 added 795 cells, removed 648 and
       rerouted 2,196 nets for one gate on each counter event, three flops
       and two read-back bits, because it copied whole fan-in cones from a
       new synthesis. Its targets allowed 248 resized and 248 moved cells,
       which the method never made.
     - medium
     - The patch finder now rectifies the layout's logic where the new
       function first differs from it: the eight event nets and the two
       read-back muxes, ten gates in all, and the new flops take a
       neighbour's logic. The ECO adds 21 cells, removes none and reroutes
       140 nets. Every target comes from the patch, with 0 for removed,
       resized and moved cells, and the result is ``vfu_eco``.
     - Run r18; ``eco-patch-check`` and its bad input.

Review of the 1,200 MHz grade
-----------------------------

The grade keeps revision 3's pipeline and latency, so it changes no stage,
memory or clock domain. Its clock, its ``ID`` field and the decision to keep
the pipeline were still reviewed as a change of the plan, against the
requirements and the plan's section 1,200 MHz grade alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G-1
     - Keeping the pipeline rested on the flow's own timing of one trial,
       with no sign-off at SS with OCV, no hold and no shift mode. A late
       failure would need an eleventh stage and a new latency for the chip.
     - high
     - The trial's routed layout was signed off before any other step, with
       every slack item at both corners and in both modes.
     - Run r19 (trial sign-off), run r20 (grade sign-off).
   * - G-2
     - The plan's port rows leave out clock to output, setup, OCV and the
       clock tree, which the fusion loop row counts.
     - high
     - The rows give the budget that the SDC sets, and sign-off times the
       rest. The port registers' skew is held by the clock tree check.
     - Sign-off slack of r20, clock tree check on ``vfu_1200``.
   * - G-3
     - A combinational path from a fill or drain input to an output would
       have 833 - 28 - 420 - 420 = -35 ps and could never close.
     - high
     - The block has no path from an input port to an output port. Every
       handshake output is registered.
     - The path class report of r19 and r20 (input to output: no path).
   * - G-4
     - The loop bound moves into an expression in the common synthesis
       constraints, which the released levels also read.
     - medium
     - At 0.937 ns the expression gives the same 709 ps. The released final
       layouts are compared byte for byte in the release run.
     - Release 1.2 run (r21), final DEFs of ``vfu``, ``vfu_drop`` and
       ``vfu_eco``.
   * - G-5
     - Rules counted in core cycles that must cover ring time shrink by 11%
       in nanoseconds at 12 core cycles per ring cycle.
     - high
     - The bench takes the period as an argument, and every run of the grade
       passes 0.833 ns. The landing and random runs move the ring's phase.
     - All twelve runs of the grade's bench, sign-off crossings on
       ``vfu_1200``.
   * - G-6
     - The freeze's snapshot bound and the counter age could overrun at the
       new ratio.
     - high
     - The bench derives the age and landing bounds from the period and
       checks every counter against the model through freezes.
     - Runs with ``freeze``, ``freeze_ring_reset`` and ``freeze_core_reset``
       at 0.833 ns.
   * - G-7
     - Reset lengths counted in core cycles shrink, and recovery on the reset
       tree loses 104 ps.
     - high
     - Both resets are synchronized on both edges, and their synchronized
       outputs are timed as data at 0.833 ns.
     - Runs ``core_reset``, ``ring_reset`` and ``resets`` at 0.833 ns; sign-off
       slack; the reset X check on the grade's final netlist.
   * - G-8
     - Synchronizer MTBF falls at the faster clock.
     - low
     - Not computed. The kit gives no resolution time constant, and no level
       of the block has an MTBF figure. Listed as open.
     - None.
   * - G-9
     - Current rises about 12.5%, so the static IR drop could pass 3%.
     - high
     - Sign-off's IR analysis takes the grade's SRAM power and its own
       workload activity at 0.833 ns.
     - Sign-off IR item of r20.
   * - G-10
     - Faster closure tends to raise the SLVT share.
     - low
     - The share is counted by sign-off and by the project's SLVT check.
     - r19 and r20, SLVT check on ``vfu_1200``.
   * - G-11
     - A bench at 0.937 ns would test neither the 12 to 1 ratio nor the new
       ``ID`` value.
     - high
     - The grade's bench patch expects speed grade 1, and its runs pass
       0.833 ns. Coverage, mutants, the scan shift check and the reset X
       check run on the grade.
     - Sign-off bench, coverage and mutants of r20; own checks.
   * - G-12
     - Limits, shift constraints, CI and hand-off views of the grade had to
       exist.
     - low
     - The grade has its locked limits, shares the shift constraints (10 ns,
       whatever the grade), and has CI and hand-off rules of its own.
     - ``make ci``, ``make handoff``.
   * - G-13
     - "Revision 3's function" was stated, not shown.
     - low
     - The grade's RTL patch changes one constant, the speed grade field.
       Sign-off proves the grade's netlists equal to that RTL.
     - ``grade/rtl.patch``; sign-off equivalence of r20.
   * - G-14
     - Bits 3:2 of ``ID`` had to read 0 in every revision, values 2 and 3
       were undefined, and software that compares the whole word would miss
       grade 1.
     - low
     - Bits 3:2 were 0 in all three revisions. Values 2 and 3 are reserved,
       and the field gives how the block was built, not the clock it runs
       at. The integration notes tell software to compare the fields.
     - Interface specification, section Speed grades; ``ID`` tests in the
       grade's bench.
   * - G-15
     - Counters saturate about 11% sooner in time.
     - low
     - A 32-bit counter takes at least 3.6 s to saturate at 1,200 MHz. The
       integration notes give it.
     - None needed.
   * - G-16
     - The neighbouring blocks keep their own 330 and 375 ps, the scan
       chains are rebuilt, and the pins must match ``vfu_eco``.
     - low
     - Sign-off's frozen check holds ports, pins and pin order to the base.
       The grade's scan chains are delivered with its views.
     - Sign-off frozen item of r20; scan shift check on ``vfu_1200``.

Review of spare cells and decoupling capacitance
------------------------------------------------

Release 1.3 puts spare cells and decap into every laid-out level and makes
revision 3 again from the drop's spares as a metal-only change. The plan's
sections Spare cells and decoupling capacitance and Synchronizer MTBF were
reviewed before the flow changed, against the requirements and the plan
change alone. Ten faults were kept; the plan carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S-1
     - Revision 3 needs two ``ring_clk`` flops in the ring node, but the
       rule gives one only to a tile with 10 or more ``ring_clk`` registers.
       If the ring node fitted in one tile, or split 9 and 9 over two, the
       block would hold one spare of that clock or none.
     - high
     - The ring node's 375 registers fill four tiles above the count on
       every level, so each level has four ``ring_clk`` spares. The
       floorplan check holds every scanned ``ring_clk`` register to one
       within the reach, and the mapping of revision 3 must find both.
     - Floorplan check on every level (r23); the mapping of revision 3 on
       the drop put its two ``ring_clk`` registers on spares 7.8 and
       13.7 um away (r24).
   * - S-2
     - A spare's open output needs a new V1 via on its M1 pin, and a touched
       net that ran on M6 loses that wiring, so holding "M1, M6, M7 and their
       vias" fails on any spare use.
     - high
     - The sign-off configuration holds only the layers that neither the
       old nor the new wiring of a touched net uses. The change routes the
       touched nets on M2 to M5 with every other net held as special wiring,
       so other wires cannot move; the run lists the layers that the touched
       nets used before and after. On the final drop the old wiring of the
       touched nets reached M7, so no signal layer is held, and
       ``base_layers`` holds every cell, fill and decap cell in place, which
       keeps the base layers.
     - ``vfu_eco`` frozen check with ``base_layers`` and the layer lists of
       r24.
   * - S-3
     - A new register behind a clock gate has no spare on its gated clock,
       since every spare flop is on a free-running branch and the tree is
       frozen.
     - medium
     - Such a register is made on a free-running spare with its enable as a
       hold select in front of D, as synthesis maps an enable register.
       Revision 3's three new registers are all of that kind.
     - The patch check of the mapped patch against the new synthesis (r24);
       sign-off equivalence of ``vfu_eco``.
   * - S-4
     - A spare moves both the net into a gate and the net out of it, and a
       decomposed gate adds a level, so a path through the change can lose
       more than one 30 um wire.
     - medium
     - The plan budgets 20 to 40 ps for a path through the change, and the
       change's run times every touched register at SS and FF with
       extracted parasitics.
     - Setup and hold of the touched registers before and after the change
       (r24); sign-off slack of ``vfu_eco``.
   * - S-5
     - A cluster's tie cell drives 21 inputs, 41 where the gates are
       doubled, and repair cannot split it.
     - medium
     - None needed: the kit's tie cells carry no load limit and the
       constraints set no fanout limit.
     - Sign-off electrical check on every level.
   * - S-6
     - 10% of the SRAMs' switched capacitance is 3.9 pF, not 3.5 pF, and the
       clock row's figures do not multiply out.
     - low
     - The clock share is the tree's 11.2 pF over its drivers, and the
       clock target 11.0 pF allows for the level with the fewest drivers.
       The SRAM and loop totals (3.2 and 1.4 pF) are what the free sites
       within the radius hold on the densest levels, and the plan says so.
     - The decap section of the floorplan check on every level (r23).
   * - S-7
     - With spares counted, the base reads about 52% and the drop about 56%
       against 51% and about 55%, and the plan did not say which figure the
       check holds.
     - low
     - The check counts spares in and holds each level within 3 points;
       the run gives both figures.
     - Floorplan check and r23's utilization table.
   * - S-8
     - "Only the patch's own nets rerouted" fails on a correct run, since
       each spare taken off its tie also touches the cluster's tie net.
     - low
     - The target counts the tie nets of the clusters used, the patch's own
       nets and the nets whose loads move.
     - ``vfu_eco`` sign-off goal ``nets_rerouted`` (r24).
   * - S-9
     - The data rate of the two reset synchronizers has no sending clock,
       and their stage count was not given.
     - low
     - A reset changes at most once a millisecond, and a reset
       synchronizer's three flops give two stages of resolution.
     - ``make mtbf`` (r22).
   * - S-10
     - The bar assumed 16 blocks on a chip; the statement of work has four
       fuser slices, which gives 2.4 x 10^11 years.
     - low
     - The plan takes four slices.
     - ``make mtbf`` against the bar (r22).
   * - S-11
     - RV-12: MTBF measured (run r22). The two handshake synchronizers that
       ``clk`` receives, two flops deep, have one core period of resolution
       time less the flop, its reset gate, setup, skew and wire: 734 ps at
       1,067 MHz and 630 ps at 1,200 MHz, where the bar needs about
       1,260 ps with tau = 22.1 ps. Their MTBF is about 12 years at
       1,067 MHz and 0.1 years at 1,200 MHz.
     - high
     - A third flop on each (``vfu_sync`` parameter ``STAGES``), an RTL
       change on every level: the receivers on ``clk`` act one core cycle
       later, which the handshake's bounds (7 of 12 ring periods for a
       configuration write, 51 of 64 for a counter copy) take with room.
       The receivers on ``ring_clk`` keep two flops and pass by far.
     - ``make mtbf`` with three flops (r22); all benches of the four levels
       and sign-off's crossings (r23, r25).
   * - S-12
     - RV-12: the early output of ``u_rst_sync`` (the second of three flops)
       has one stage of resolution time: about 7 x 10^7 years at 1,067 MHz
       and 4 x 10^5 years at 1,200 MHz against 2.4 x 10^11.
     - medium
     - Still open. A deeper chain moves the reset edges that the interface
       specification fixes (the early output at the second or third edge
       after the pin, the main one an edge later), which the locked bench
       checks, so the depth cannot change in this release without a change
       of the specification. The chip's reset controller can release
       ``rst_n`` on ``clk``; a faster flop for the first stage is the other
       way out.
     - ``make mtbf`` lists the line as failing (r22).

Review of revision 4
--------------------

Release 1.4 adds revision 4 (``vfu_lp``) and makes revision 3's metal-only
change on fewer masks. Three findings came from a reading of release 1.3
(RV-13, RV-14 and S-12). The plan's section Revision 4 was then reviewed
against the requirements and that section alone, before the hold-cell fixes
and the new wiring of revision 3 entered the flow, and after a first trial
layout of ``vfu_lp`` (run r26). Its section on hold cells was still empty,
so L-12 asks for what it must hold.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-13
     - ``vfu_eco`` takes off the whole old wiring of each of its 56 touched
       nets, and that wiring reached M7, so revision 3 changes M1 to M7 and
       V1 to V6 (13 masks), which a change from spares exists to avoid.
     - high
     - The wiring rule of plan section Wiring of the metal-only change:
       keep each touched net's wiring, cut a moved load at its pin, branch
       a new load from the net, and route new wiring on M2 to M4.
     - ``vfu_eco`` sign-off with ``layers`` in ``[frozen]`` (r27).
   * - RV-14
     - The SRAM views charge 1.345 pJ on every edge of every clock pin, so
       126.9 of revision 3's 155.2 mW at TT (r25, an estimate) is in the 20
       macros, although a lane reads one bank of four and writes one bank
       of four in a cycle.
     - high
     - A clock gate on each of the 36 macro clock pins, enabled by the
       port's enable (plan section SRAM clock gating). The saving rests on
       the abstract views and is marked as an estimate.
     - ``vfu_lp`` sign-off power and its goal of 95.0 mW (r26, r28).
   * - S-12
     - RV-12: the early output of ``u_rst_sync`` (the second of three flops)
       has one stage of resolution time: about 7 x 10^7 years at 1,067 MHz
       against 2.4 x 10^11.
     - medium
     - Open on revision 3, whose RTL no longer changes. Revision 4 gives
       the core's synchronizer four flops, so the early output has two
       stages, and its reset edges move by one in the interface
       specification (section Revision 4).
     - ``make mtbf LEVEL=vfu_lp`` (r26); every bench of ``vfu_lp`` with the
       moved edge counts and the four-state reset check (r28).
   * - L-1
     - The plan gives the strong gate 74 ps of slew into 28 fF at SS, over
       the tree's 50 ps target, and nothing holds the gate near its pin.
     - high
     - Measured instead of taken from the table: the gated SRAM clock pins
       read 30.0 ps at SS on the extracted layout (revision 3's ungated
       pins 38.0 ps), and the placer put every gate within 4.2 um of its
       pin (1.9 um on average). The clock tree check now holds every SRAM
       clock pin to 50 ps at each corner, and fails the placed layout at
       212 ps.
     - Clock tree check on every level (r26, r28).
   * - L-2
     - A held-layer list written from what the change altered passes by
       construction, and says nothing of which nets changed.
     - high
     - The held layers (V4 to M7) stand in the committed configuration,
       and ``make eco-frozen-config`` fails before sign-off if the layers
       that the change alters are not exactly the rest. Our wiring check fails on new wiring off M1 to M4
       and on any untouched net whose wiring moved, and fails a layout with
       one M5 wire of a touched net moved by a track. ``base_layers`` holds
       the cells, the ``nets_rerouted`` goal holds the changed nets to the
       56 of the patch, and LVS and equivalence hold the function.
     - ``vfu_eco`` sign-off (r27).
   * - L-3
     - A new branch could leave a gate on an island of M2 to M4 with no
       diffusion, an antenna fault that only a reroute mends once the upper
       layers are frozen.
     - low
     - None needed: the kit has no antenna rules, and sign-off's antenna
       check has none to apply on ASAP7.
     - Sign-off antenna check (r27).
   * - L-4
     - The deeper synchronizer drops an update or fill beat that a
       neighbour built to revision 3's counts sends at the fourth edge
       after the reset.
     - high
     - Revision 4's reset edges are an interface change, listed in the
       interface specification (section Revision 4) and the integration
       notes, with the table of edges. The ring reset is unchanged.
     - Benches ``core_reset``, ``resets`` and ``landing`` of ``vfu_lp`` with
       the moved counts (r28).
   * - L-5
     - The power tool could propagate the clock at full rate through the
       gates, or take a default rate, and show nothing of the duty.
     - medium
     - Sign-off simulates the workload on the final netlist, so each gated
       pin toggles as simulated. The macros' instance power agrees with the
       duty measured on the RTL within 2% (37.4 against 37.0 mW).
     - ``vfu_lp`` sign-off power (r26, r28).
   * - L-6
     - If the tree balanced the gate's clock pin to the register mean, the
       macros would be clocked late and lose the read paths' margin.
     - medium
     - The lead stays on the macro pin, and the tree builder builds it at
       the gate, its delay included: 41.4 to 50.1 ps at SS on every pin.
       A macro's read and write clocks are separate sinks, as they were in
       revision 3, and the spread of all 36 leads is 8.7 ps at SS.
     - Clock tree check (r26, r28).
   * - L-7
     - A stub left on an old net adds capacitance and coupling that the
       frozen driver cannot outgrow.
     - medium
     - The extraction carries every stub, and sign-off times and checks
       slew and capacitance on it. The change's run lists the stubs.
     - ``vfu_eco`` sign-off timing and electrical checks (r27).
   * - L-8
     - A cut at a pin that the router used as a junction, a tap with no
       free access, or a trimmed end beside a new via could open a net or
       break spacing.
     - medium
     - The cut takes only what leads to the moved pin, and the router
       checks every new wire against the held ones. Opens and shorts are
       sign-off's routing check, and LVS its own.
     - ``vfu_eco`` sign-off routing, DRC and LVS (r27).
   * - L-9
     - Gate enables from data registers that are unknown until the first
       update would leave the macro clocks unknown after reset.
     - medium
     - None needed: ``r2_read_bank``, ``r5_write_bank`` and ``r2_valid`` are
       reset, free-running flops, and the engine's requests are reset too.
     - Four-state reset check on ``vfu_lp`` (r28).
   * - L-10
     - A mutant that holds a gate enable high leaves every output as it
       was, and a regression that loses the saving would pass.
     - medium
     - Sign-off proves such a mutant changes no output and replaces it. The
       power goal of 95.0 mW fails a layout in which the gates stay open
       (about 155 mW).
     - ``vfu_lp`` mutants and power goal (r28).
   * - L-11
     - A ring access that crosses into the core around a core reset alone
       could be lost or acknowledged twice.
     - medium
     - None needed: the handshakes and their reset rule (section Resets)
       are unchanged, and their core halves are cleared by the main output
       as before.
     - Benches ``resets`` and ``counter_reset`` of ``vfu_lp`` (r28).
   * - L-12
     - The plan credits hold-cell and repair-buffer recovery to a section
       that is still empty, while the strong gates sit in the channels.
     - medium
     - Section Hold cells and channel density gives the classes by cause,
       the fixes and the counts before and after.
     - ``make hold-trace`` and the channel report (r28).
   * - L-13
     - The gate enable's budget was overstated, and a slow enable from the
       engine reaches the farthest macros.
     - low
     - The budget is given with its terms, and the class is timed on its
       own: +119.6 ps at SS at global routing, worst from the engine's
       command register.
     - Path classes at global routing (r26).
   * - L-14
     - Hold repair could put delay cells into the synchronizer chain.
     - low
     - None found: each stage's input is an inverter on the previous
       flop's output, with no hold cell (final netlist of ``vfu_lp``). The
       782 ps per stage are at SS (run r22).
     - Final netlist of ``vfu_lp`` (r28).

Review of the derivative with 64 bricks a lane
----------------------------------------------

Release 1.5 adds the derivative ``vfu_x2``. Three findings came from a
reading of release 1.4 (RV-15 to RV-17). The plan's section Derivative with
64 bricks a lane and the interface specification's section of the same name
were then reviewed against the requirements and those two sections alone
(D-1 to D-17). The review came after the flow's floorplan code for the
derivative was written and while its RTL patch was being written, and
before the RTL patch, the bench patch or any layout of the derivative. Its
findings changed the specification (D-1, D-2, D-4), the plan and the
floorplan (D-5, D-7) before the first layout ran.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-15
     - On revision 4, 75 of the 155 hold cells after the tree and 15 of the
       69 at global routing sit between neighbouring scan flops, because
       the chains are stitched before the tree and neighbours hang on
       branches that part near the root.
     - medium
     - The derivative orders each chain again after the tree by clock leaf,
       within its own flops and the chain rules (plan section Scan chains
       after the tree). On the final layout, against the same layout with
       the chains as stitched: links between clock leaves 2,293 to 806;
       shift hold cells (register to SI and scan-in port to SI) 181 to 50
       after the tree and 45 to 18 at global routing, 226 to 68 in all;
       every hold cell 317 to 239. The functional classes move by chance
       with any change of the netlist (the update ports took 11 cells
       without the new order and 88 with it, at global routing), so the
       shift classes are the figures that show the fix.
     - ``make LEVEL=vfu_x2 hold-trace`` with and without the new order,
       and the scan shift check through every chain (r31).
   * - RV-16
     - On revision 4, 38 of the 69 hold cells at global routing went to ends
       that the trace read above the margin, so neither the trace nor
       ``-hold_missed_only`` could be relied on.
     - medium
     - Cause found (plan section Hold repair at global routing): the trace
       routed the whole block again and read up to 3.4 ps more slack on
       gated branches whose clock nets took other routes; every end was
       under the margin in the repair's own view. All 69 cells came from the
       setup repair's own hold pass, which ignores ``-hold_missed_only`` and
       used two-input buffers while the delay cells were barred, so the
       stage counted none. On the derivative the trace keeps the stage's
       routes, the setup repair may use the delay cells, and its cells are
       counted. On revision 4 this puts every traced cell under the margin.
     - Replay on revision 4's databases (r31); the derivative's
       ``hold-trace`` (r31).
   * - RV-17
     - Release 1.4 did not run ``make handoff-bad``.
     - low
     - Release 1.5 runs ``make handoff``, then ``make handoff-bad``.
     - Release run (r32).
   * - D-1
     - The first draft said that a manager written for revision 4 (bit 8 at
       0) reaches the lower 32 entries, which behave as revision 4's table;
       but about half of all bricks hash to the upper half, so such a
       manager installs them where no update looks.
     - high
     - The claim is gone. The specification says that the manager sends the
       whole six-bit index and that a brick installed elsewhere is never
       hit. The integration notes list the header bit as an interface
       change.
     - ``x2_collide`` installs an upper brick with bit 8 at 0 and sees it
       never hit and drain from the lower index (r31).
   * - D-2
     - Who waits when the engine and an update want the two table memories
       was not written; "unaffected apart from the delay" could be read as
       delaying the update.
     - high
     - The specification says the engine waits for the lane as in
       revision 4, whichever table memory it or the update uses, and that
       only the command is delayed. The RTL keeps revision 4's lane-wide
       rule.
     - ``x2_fill_traffic`` (commands against traffic on the other table
       memory, no miss, exact drains); latency 10 on every run (r31).
   * - D-3
     - The list of changes does not name the index comparators; a bypass
       that compares five index bits would merge updates to indices 3 and
       35.
     - medium
     - The bypass, the engine's index and every index register carry six
       bits (RTL patch).
     - ``x2_collide`` updates both of a pair at distances 1 to 4; a copy
       with a five-bit bypass compare fails it and the workload (r31).
   * - D-4
     - Bit 5 of the coordinates is the same for every brick inside one cube
       of 32 bricks a side, so a lane working in such a region uses half
       the table.
     - medium
     - The top bit folds bits 0 and 5 of the coordinates, so about half of
       the pairs that share the low five bits part. A replay of a scene's
       brick trace to count conflict misses was not made.
     - Fold self-tests and ``x2_collide`` with pairs parted by bit 0
       (r31).
   * - D-5
     - The outline arithmetic mixed core and die: 159 x 106 is 16,854, not
       17,360 um2, and the 1.5:1 is the die's.
     - medium
     - Corrected; the outline was computed again from the first placement
       and fixed at 51.0% (die 162.432 x 108.270 um, 1.5003:1).
     - Floorplan check and the die area goal (r30, r31).
   * - D-6
     - The central band holds eight tables, 32 more valid flops a lane and
       the west-to-east wiring, and the plan's comparison with the base was
       loose.
     - medium
     - The band is as tall as the base's (38.4 against 38.2 um), with
       11.9 um between the north and south tables against 15.8.
     - Global route with no overflow, detailed route with no violation,
       and the layout picture (r30, r31).
   * - D-7
     - A 4 um gap between a lane's two tables leaves a strip of rows that
       may miss every M5 strap.
     - medium
     - The tables stand 0.1 um apart before the snap to the track grid,
       inside each other's keep-outs, so no row lies between them.
     - Sign-off grid check (r31).
   * - D-8
     - The channel and fusion loop claims assume a pin span.
     - medium
     - The 128-word view spreads its pins over 31.8 um (25.7 on the 64-word
       view). Channels read 58.5 to 76.8% after the tree, under 80%, and
       the fusion loop kept 106.8 ps at global routing, as on revision 4.
     - Channel report and path classes (r30).
   * - D-9
     - The bank select beyond the read mux is not budgeted: the tables'
       gate enables, R2's fan-out to two macros, R3's select fan-out.
     - medium
     - Each table's gate enable is a register of its own at R2
       (``r2_read_table``), or the engine's request decoded by its index.
       Path classes: table read +226.9 ps and SRAM clock gates +135.9 ps at
       global routing, no class failing.
     - Path classes (r30); sign-off slack (r31).
   * - D-10
     - Power leaves 6 mW of room and omits the tree, the wires and the
       derivative's own activity.
     - medium
     - Measured on the routed layout with the derivative's workload spread
       over 64 bricks: 88.68 mW, 59.47 mW of it in the macros (plan 59.5)
       and 29.21 mW of logic (revision 4: 28.7). The view charges the same
       energy per edge for both depths; a compiled SRAM may not (estimate).
     - Sign-off power (r31).
   * - D-11
     - The pin plan spoke of pins over the long edges.
     - low
     - Corrected: updates and records on the short west and east edges,
       fill, drain and ring pins over the north gap, as in the base.
     - Sign-off frozen check of ports and pin order against the base's
       final layout (r31).
   * - D-12
     - Static drop is local; the new spots are the table pairs and the
       back-to-back banks.
     - low
     - Sign-off's static drop with 1.2 and 0.3 mW per macro at their
       places.
     - Sign-off IR check (r31).
   * - D-13
     - Decap is not planned for the derivative.
     - low
     - The base's rule, with the SRAM share taken to 10% of the 24 macros'
       switched capacitance (4.1 pF).
     - Floorplan check (r31).
   * - D-14
     - Chains and the new gates' test enable are not given.
     - low
     - 17 chains of 413 to 414 flops by the base's rule; the table gates
       take ``scan_en`` as revision 4's gates.
     - Scan shift check and the SRAM clock gate check (r31).
   * - D-15
     - Reset of the 64 valid flops is not stated.
     - low
     - They clear together on the core reset; the minimum low time is
       revision 4's.
     - ``x2_table`` (misses after evicts) and the reset benches (r31).
   * - D-16
     - It is not said which freeze fixes the outline, nor whether a later
       drop must fit.
     - low
     - Plan section Derivative RTL freeze: fixed from the first placement
       of this RTL; a later drop would fill it to about 55%.
     - Floorplan check (r31).
   * - D-17
     - The 128-word view has the 64-word view's figures, so it likely does
       not model depth; timing on it is an estimate.
     - low
     - Marked as estimates; the views carry 10% derates each way, and hold
       at FF is checked on the same views.
     - Sign-off slack at every corner (r31).

Review of release 1.6
---------------------

Four findings came from a reading of release 1.5 with no flow run (RV-18 to
RV-21). The plan's changed sections (Utilization, the spares' note on it,
and the derivative's Outline, Macro placement, Pins, supply grid and clock,
and Hold at the update and fill ports) were then reviewed against the
requirements and those sections alone, before the flow changed (D-18 to
D-24).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-18
     - The derivative's outline was sized at 51% of the rows, with the
       keep-outs taken out, and reads 45.7% by the base's measure (placed
       5,472 um2 over 17,006.5 - 5,039 um2). Its core is about 1,200 um2
       larger than its cells need at the base's density, and the two "51%"
       in the README do not compare.
     - medium
     - One measure for every level (plan section Utilization). The
       derivative's outline is sized again at 51% by it: core 154.170 x
       102.060 um, die 156.330 x 104.220 um (16,292.7 um2, 7.4% less). The
       floorplan check and the placement report leave the spares out on
       every level.
     - Trial placement and global route on the new outline: 51.3% after
       placement repair, kept, no overflow (r33). Sign-off with the die
       area goal, 88.78 mW against 95.0 (r34, r35).
   * - RV-19
     - CI took 24 min 7 s for six levels alone (r32), about four minutes a
       level, run one after another on a 15-core machine.
     - medium
     - The levels run side by side once their shared prerequisites are
       built, each on its own cores at a pinned thread count.
     - CI on clean clones: 630 s alone, 780 s beside the release run
       (r35).
   * - RV-20
     - The README is about 19,000 characters with two pictures, a release
       history and a long open list.
     - low
     - A short README: the design, one picture, the targets against
       results with their run and commit, closed and open a line each. The
       history and the second picture move to the document Tulameen-VFU
       releases.
     - README of about 9,700 characters, figures from r35 on its commit
       (r35).
   * - RV-21
     - The derivative's update-port hold class moves by chance: the repair
       resized the port buffers in one run and put 88 cells behind them in
       another (r31), and the trace read the port registers 9 ps after the
       launch.
     - medium
     - Cause found (plan section Hold at the update and fill ports): the
       hold check launches at the reference register's early, derated
       arrival and captures at the port register's late one, and the
       tree's derate spread (23.9 ps at FF on r31's global routes) exceeds
       the 20 ps lead (7.5 ps at FF). The registers are not late. The
       repair's order decides whether it resizes the buffer or pads behind
       it. The flow now makes each port buffer of the update, fill and
       scan inputs a fixed ``HB4xp67`` that no repair changes.
     - ``make LEVEL=vfu_x2 hold-trace``: 104 cells in the update and fill
       port classes in r31, none in r33 and r34, and none in a second
       sample one row taller; no port buffer resized by a repair (a
       control without the fixed cells resized 351).
   * - D-18
     - By the plan's own r31 figures the need is 23.9 - 7.5 + 8 + 12 plus
       the hold time, about 36 ps, and about 41 ps for a port register
       5 ps later, against about 42 ps from ``HB4xp67``: little spare, so
       the class could still move.
     - medium
     - The plan gives the need with the flop's hold time (-0.2 ps at FF)
       and counts the port pin and wire (about 5 ps) beside the cell. The
       trial reports the hold slack of every port path before each repair
       and the class at both stages.
     - Hold trace and port path slack on the trial (r33) and the
       sign-off layout (r34).
   * - D-19
     - 132 fill and drain pins and the ring pins at 0.144 um need about
       19 um, more than the 14 um north gap.
     - medium
     - The text now says what the base does: M5 pins centred on the gap
       and spread over the back edges of the payload macros beside it,
       whose blockages stop at M4.
     - Sign-off's frozen check of ports and pin order against the base
       (r34).
   * - D-20
     - Scan inputs into the chain heads have no lead and see the whole
       spread (about 44 ps needed at FF), so their small class moves the
       same way.
     - low
     - The 17 scan inputs get the same fixed delay cell.
     - Hold trace, shift classes (r33, r34); scan shift check (r34).
   * - D-21
     - "A 29% larger core" and "the drop should stay near 1.7%" rest on
       loose figures, and static drop depends on local current more than
       on the core's size.
     - low
     - The plan compares with the base's core as built (13,423 um2, 17%
       smaller) and takes the drop from the trial.
     - Sign-off IR check (r34).
   * - D-22
     - Release 1.5's band is 106.11 - 67.2 = 38.9 um (not 38.4) with
       12.5 um between the tables (not 11.9); the channel is a fifth
       longer, not a sixth; there are two table columns, not four.
     - low
     - Corrected.
     - Macro positions in the trial's floorplan log (r33).
   * - D-23
     - The delay cells are barred outside hold repair, so port buffering
       could fall back to a plain buffer silently; a fixed cell on a long
       port net cannot be resized.
     - low
     - The flow sets the master on each port buffer directly and stops if
       a port does not drive exactly one buffer. A repair may buffer the
       net behind a fixed cell. The floorplan check counts the cells on
       the listed ports and fails a layout with a plain buffer on one.
     - Floorplan check and its bad input (r33, CI).
   * - D-24
     - The 128-word view's clock-to-output and energy come from a single
       typical corner and were not marked as estimates.
     - low
     - Marked as estimates in the plan's memories list.
     - Document change.


Review of release 1.7
---------------------

One finding came from a reading of release 1.6 with no flow run (RV-22).
The plan's new sections for the 1,333 MHz grade (Budgets and path classes,
Layout, Synchronizers at 1,333 MHz) were then reviewed against the
requirements and those sections alone, before the grade's sign-off build
(D-25 to D-31).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-22
     - The layout settings test the level's name in 14 places and the
       functional ECO in 2, one test a topic and level. A seventh level
       would add a test to most sections, and one level's settings cannot
       be read in one place.
     - medium
     - ``flow/settings.tcl`` holds the base's settings by stage and reads
       ``flow/levels/LEVEL.tcl`` last, which holds only that level's
       departures with their reasons. The grade and the derivative read
       revision 4's file first. The ECO's extra constraints, its bar on
       repair cells and the hold repair's missed-only choice are settings.
     - A dump of every variable and procedure after the settings, old
       against new, identical for the seven levels and with no level set,
       and seen to fail on one changed value. The six earlier levels'
       final layouts byte-identical to r35 in the release run (r38).
   * - D-25
     - The trial synthesis's worst path (-144.9 ps, ``scan_mode`` into the
       counters) has no row of its own in the class table, while the text
       says every class meets.
     - medium
     - The plan says that the path classes count it under core registers
       (+68.2 ps placed, +33.4 ps on global routes) and that sign-off does
       not time it in the functional mode.
     - Path classes of the trial (r36).
   * - D-26
     - The grid is frozen, and static drop rises with current. Revision 4
       must read under 3% / 1.249 = 2.40% for the grade to stay under 3%,
       and the plan gave no figure.
     - medium
     - Revision 4 read 1.65% (r35), about 2.06% scaled. The plan gives
       both and the trial's 2.04%, marked as estimates.
     - Sign-off IR check of the trial (r36) and of the grade (r37).
   * - D-27
     - Each resolution stage allows 25 ps of skew, but the tree check
       bounds the register spread at 40 ps only.
     - low
     - With 40 ps the early reset output keeps 1,160 ps against 955 ps
       and the receivers 1,587 ps against 1,248 ps. The plan gives both.
     - ``make LEVEL=vfu_1333 mtbf`` (r37).
   * - D-28
     - The budget table mixes bases: the port and register rows still
       hold the registers' clock-to-QN and setup, the fusion loop row
       gives logic alone.
     - low
     - The plan says which rows hold the register overheads.
     - None needed.
   * - D-29
     - The layout list said decap follows revision 4's settings and then
       gave a departure.
     - low
     - Decap is listed with the grade's departure alone.
     - Floorplan check (r36, r37).
   * - D-30
     - A faster first flop lengthens the first stage, not shortens it;
       ``SDFL`` cells also have scan, on the falling edge; the 93 ps
       figure uses ``SDFHx1``'s tau for another cell.
     - low
     - Reworded. The choice of a fourth flop stands: two of the fastest
       flops would give about 1,216 ps, still short.
     - None needed.
   * - D-31
     - The sections named no shift constraints, corners or limits file
       for the grade, and "the clock is set once" named two files.
     - low
     - The plan names the common shift constraints, the three corners
       and the grade's locked limits, and says where the period is set.
     - Sign-off of the grade in both modes at three corners (r37).

Review of release 1.8
---------------------

Three findings came from a reading of release 1.7 with no flow run
(RV-23 to RV-25).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-23
     - The 1,333 MHz grade's update port class took 290 hold cells where
       revision 4 on the same floorplan takes 15, and the record gave no
       cause; the 1,200 MHz grade took 887 there and 1,648 in all.
     - medium
     - Cause: the port budgets count from a reference register near the
       mean whose clock arrives 136.0 ps early and 159.0 ps late at FF on
       the grade (148.1 and 173.1 ps on the 1,200 MHz grade), and the
       port registers' lead of 20 ps at SS is 8 ps at FF (none on the
       1,200 MHz grade). A port path then needs about 39 ps of data
       delay at FF and has 15 to 19 ps: on the tree, 271 of 276 update
       ends of the grade, and all 276 of revision 4, were under the
       margin (worst -8.5, -18.0 and, on the 1,200 MHz grade, -28.7 ps).
       Revision 4's repair turned 353 of its 414 port buffers into delay
       cells; the grade's turned 63 and padded 279 ends with new cells,
       and the 1,200 MHz grade's, without delay cells, padded each with
       two or three buffers. Fix: both grades take the derivative's fixed
       delay cell on the update, fill and scan-in ports and its chain
       order by clock leaf; the 1,200 MHz grade also takes revision 4's
       lead, delay cells and missed-only repair.
     - ``make port-clock`` and ``hold-trace`` on release 1.7's layouts
       and on the trial (r39): no update or fill end under the margin on
       the tree. Final layouts (r40): 197 hold cells on the 1,333 MHz
       grade and 89 on the 1,200 MHz grade.
   * - RV-24
     - The 1,200 MHz grade bounded its handshake crossings and reset
       input by 937 ps, longer than its 833 ps period.
     - low
     - The grade's constraints set ``crossing_bound`` to 833 ps.
     - Sign-off of the grade (r40).
   * - RV-25
     - A misspelt level name was laid out with the base's settings,
       because the settings read a level's file only if it exists.
     - medium
     - A level other than the base with no settings file stops the flow.
     - ``make settings-check`` and ``settings-check-bad`` (a misspelt
       name), in CI on the six levels that it lays out (r41).

Review of release 1.9
---------------------

Two findings came from the layout runs of release 1.9 (RV-26 and RV-27).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - RV-26
     - The change from spares, which made revision 3 on the drop's routed
       layout up to release 1.8, failed on the drop's new layout in three
       ways. A spare AO21's ``B`` pin was boxed in by another net's M2 jog
       over it and its M3 above and below it, so branches to ``B`` and
       ``A2`` could land on one M2 track only, and the router left them
       shorted. Each branch is handed its anchor's landing as movable
       wiring while the splice keeps that landing on the old net; the
       router left one landing (a 4.5 um M3 run) and routed another new
       net through its space, a short in the final layout. And cut ends of
       touched nets left spacing, end-of-line and minimum-area faults.
     - medium, for any later metal-only change
     - None in the change from spares: revision 3 is laid out anew from
       its RTL on the base's floorplan, like the drop. A later metal-only
       change must first hold each branch's landing where the router can
       use no other net, check a spare's pin access before it is chosen,
       and repair cut ends. The include, scripts and generated files of
       the change stay in the tree and run at ``7c1e146``.
     - Run r42: three ECO runs on the new drop, the first with the short
       at the boxed-in pin, the second with the router called four times
       (no change), the third with that spare set aside (six faults in the
       final layout); then revision 3 laid out anew, SIGNOFF PASS.
   * - RV-27
     - The bench has twelve runs, sign-off's most, so the three new cases
       of release 1.9 could not be runs of their own.
     - low
     - Each case ends or starts a run of the same subject: the long core
       reset ends ``core_reset``, the long ring resets end
       ``ring_reset``, and the evict of a never-written index starts
       ``fill``, which moves the rest of that run's random draws. Every
       earlier case of each run still runs.
     - Run r42: the new bench fails on every level with the RTL before
       the mend (core_reset, ring_reset, fill and both random runs) and
       passes with it.
