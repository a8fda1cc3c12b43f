Verification
============

The top-level testbench ``vfu_tb`` drives ``vfu`` at its ports only and checks
every output against a reference model that we wrote from the interface
specification (Tulameen-VFU interface), not from the RTL. The model
(``tb/vfu_model.sv``) holds the brick tables, the voxel words, the fusion and
normalizer arithmetic with the ``R[W]`` and ``RC[T]`` formulas, the fill and
drain command semantics, the ring registers and the counter history. The bench
(``tb/vfu_tb.sv`` with its tests in ``tb/vfu_tb_tests.svh``) runs the two
clocks, drives traffic, fill beats and ring frames, and compares the ports with
the model in each cycle. It uses no DPI, writes no file and never looks inside
``dut``.

Testbench
---------

``clk`` runs at ``+period_ns`` (0.937 ns in all runs) and ``ring_clk`` at 10 ns
with an offset drawn from the seed. Inputs change on falling edges and outputs
are judged on falling edges, so no check depends on the order of events at a
rising edge. Stimulus comes from the bench's random generator, seeded by
``+seed``. Simulators may still draw in a different order where one call passes
several random arguments, so a seed gives the same stimulus only within one
simulator.

Every update that a lane takes is queued with its sampling edge. A record must
leave exactly ``LATENCY`` (10) edges later, and the bench also matches each
record to its update by coordinate and offset to measure the latency that it
prints. The model evaluates an update when its record leaves, in sampling
order, so that the outcome of all earlier updates of the lane is known.

These checks hold in each cycle once a reset has acted:

- ``out_data``, ``drain_data`` and ``ring_out_data`` are zero while their valid
  is low, and no valid or ready output is unknown.
- Every record equals the model's, bit for bit. A hit also keeps the sign of
  the stored sum and, unless the fill port wrote a word outside the rule, stays
  within the widest band up to the rounding of the reciprocal (``127*W/2048``
  steps of 1/1024). The model flags any fused word that breaks
  ``|S| <= 127*W`` when the word before it kept the rule.
- Drained headers and words equal the model's, in order, and a drained voxel
  word whose contents the model does not know (never installed, or lost in a
  core reset) has marker 0. The payload SRAM models power up with random
  contents, so such a word's other bits are random.
- Each ring frame leaves at the edge that takes it, served or unchanged as the
  register map says.
- A counter read must equal the count at some cycle no more than 64
  ``ring_clk`` periods old. The count is bounded from both sides by the
  sampling edge and the record edge of each counted update, and a clear or a
  core reset opens a new epoch inside its own window.
- ``fill_ready`` is low while the core is unconfigured or in reset, and no fill
  beat is taken then.
- A stuck port cannot end a run quietly. The fill port must take a beat within
  3,000 cycles of being offered one, and each run has a watchdog of 80 us
  (150 us for the counter-reset run).

Freedoms in the specification
-----------------------------

Where the specification leaves an order free, the bench accepts the port's
outcome, checks the record for that outcome, and moves the model to the
earliest state that allows it.

- An update at the index of an install or evict near its header may hit or
  miss. A miss where the model gives a hit takes the first pending command on
  that index, and a hit where the model gives a miss finishes the install that
  carries the update's tag. All commands ahead of it are then finished too,
  because one command completes before the next header is taken.
- A drained beat is compared 12 cycles after it moves, when every update that
  could have hit the evicted brick before its header was taken has left.
- A configuration copy lands at one edge within 12 ``ring_clk`` periods of the
  write. The bench keeps the range of possible landing edges and, for each
  update near it, tries each split of enable, ``BAND`` and ``CAP`` that one
  landing edge allows. Each record narrows the range, and a record that fits
  no landing edge fails.
- An output launched where a reset may or may not act yet is free, and so is
  an update or frame taken at such an edge.

Runs
----

Each run is one plusargs entry. ``+period_ns=0.937`` is added last by the
sign-off flow. Each run prints ``FIGURE latency_cycles``, and the workload run
also prints ``FIGURE updates_per_lane_cycle`` and the start and end of its
stretch (``workload_start_ns``, ``workload_end_ns``) for the power window.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what it covers
     - rule or finding
   * - ``+test=workload``
     - A brick at each index of each lane, then one update per lane per
       cycle for 3,000 cycles with hits, repeats and misses. Evicts and
       counter reads follow.
     - throughput, latency, power activity
   * - ``+test=directed``
     - One update and 30 idle cycles with an install in the gap. A fresh
       brick with ``w = 0`` at cap 1. Constant samples at caps 10 and 64.
       Repeated voxels at distances 1 to 4 against the same updates far
       apart. Misses, other lanes' bricks and a brick off its fold. Halving
       at caps 1, 100, 101 and 255, and a lowered cap. Class match,
       replacement, ties, empty entries and count saturation. Fill words
       outside ``|S| <= 127*W`` that saturate the distance and wrap the sum.
     - DR-1, DR-9, Fusion, Repeated voxels, Lookup
   * - ``+test=fusion +seed=1``
     - Equal-sign samples at and beyond the band at caps 100, 101 and 200,
       with weight 1 and random weights. Random fusion with heavy voxel reuse
       and changing caps.
     - DR-2, Fusion
   * - ``+test=fill +seed=2``
     - An evict of an index never written since power-up. ``drain_ready``
       low in each of the nine beats of an evict, and once with updates in
       the stall. Back-pressure on both ports under traffic.
       Updates to the index of an evict and an install while their headers go
       in. Stray words, ignored opcodes, an install cut by a header and a
       brick off its fold.
     - DR-8, Fill and drain
   * - ``+test=ring +seed=3``
     - Every address read at reset and after distinct writes, writes to ID and
       reserved addresses, 0 and out-of-range writes to ``BAND`` and ``CAP``,
       frames for other nodes and served frames, configurations reaching the
       core, and counter clears.
     - Register ring, Configuration, Counters
   * - ``+test=core_reset +seed=4``
     - Core reset alone in mid-traffic at ten ring phases with lane 2
       disabled, band 50 and cap 100. Installs cut by the reset and sent
       again, fill beats offered while the reset falls, and a long reset.
       A reset of 100 ring periods with ``CONTROL`` rewritten to
       ``configured`` 0 twenty periods into it and an install offered before
       the release, with traffic on every lane: the core must stay
       unconfigured and take no fill beat.
     - DR-5, Resets
   * - ``+test=counter_reset +seed=5``
     - 96 minimum-length core resets, each placed one cycle later after the
       last release than the one before, so that each cycle of a counter
       transfer up to 96 cycles long is hit at changing ring phases, while
       all counters are read from the ring.
     - DR-6, Counters
   * - ``+test=ring_reset +seed=6``
     - Ring reset alone in mid-traffic with nonzero counters, and each
       counter read from the first edge after it. The core keeps its
       configuration, and a new configuration follows. Ring resets of 100,
       194 and 250 periods while every lane misses in every cycle at cap 1,
       with a counter read at every ring edge after each.
     - DR-7, Resets
   * - ``+test=resets +seed=7``
     - Power-up with both resets at 40 ns, then 96 minimum-length resets of
       the core, the ring and both in turn, each one cycle later after the
       last release, so that each cycle of a transfer between the clocks is
       hit.
     - Resets
   * - ``+test=landing +seed=10``
     - 16 configuration copies landing while all lanes take an update at
       each edge, each toggling one lane's enable and changing ``BAND`` and
       ``CAP``, with clamped samples and large weights, so that the landing
       edge and the read edge of each field are pinned.
     - Configuration
   * - ``+test=random +seed=8``, ``+test=random +seed=9``
     - Random traffic, installs and evicts under traffic, configuration
       changes landing under traffic, counter clears and resets of either
       side.
     - all

The gate-level runs start all flops and memories at random values, so the bench
judges no output before the first reset has acted. We also run each entry in
four-state simulation and from random two-state starts of ``vfu``.

Readings of the specification
-----------------------------

Where the specification can be read more than one way, the bench takes the
reading below.

- A ring frame leaves on ``ring_out_*`` at the edge that takes it, so a node
  adds one ``ring_clk`` period.
- A reset "acts" when its synchronized signal asserts, at the second or third
  edge after the pin falls, so logic is cleared at the third or fourth edge.
  It releases at the second or third edge after the pin rises, so an update or
  frame taken at the fourth edge must be served.
- ``fill_ready`` may still be high at the second edge after the pin falls and
  must be low from the third.
- A counter read with fresh at 0 must return data 0, and a read of a
  reserved address must return fresh at 0.
- The engine's times for a command (Tulameen-VFU interface, section Fill and
  drain) are checked only as one looser bound: with the lanes idle for 40
  cycles after the last beat is taken, all commands must have finished and
  drained.
- One counter copy takes at least three ``ring_clk`` edges, so no more than
  three counters turn fresh in the first eight edges after a ring reset.
- Only the spacing of the configuration reads is visible at the ports. The
  bench uses the specified offsets of 0, 1 and 4 edges after sampling for the
  lane enable, ``BAND`` and ``CAP`` (``ENABLE_READ``, ``BAND_READ`` and
  ``CAP_READ`` in the bench).
- A distance may pass ``B*1024`` by the rounding of the reciprocal. For
  example ``S = 2794`` and ``W = 22`` (exactly 127) give 130049, one step above
  ``127*1024``. The same rounding moves a constant sample of 100 by up to
  ``50*W/1024`` steps once ``W`` passes 10, so the constant-distance case is
  exact only at cap 10 with weight 1.

A header lane at or above ``LANES`` cannot be sent with 4 lanes, because the
lane field has two bits, and the counters' stop at 0xFFFFFFFF cannot be reached
in simulation. Neither is tested. Scan is covered by a separate shift
simulation.

Mutants
-------

Sign-off's mutation check catches 28 of 30 mutants over all modules and 18
of 20 in control logic on the base (runs r09 and r13), and 29 of 30 and 17
of 20 on the drop (run r14). Four mutants survive on the base. Each was
traced by hand, and none changes anything that the ports can show, so no
test can catch it:

- ``!reset`` stuck at 1 in the term of ``saturation_event``. An event raised
  in the cycle of a core reset reaches a counter that the same reset clears.
- ``r2_read_bank`` stuck at 1 in lane 3. All banks are then read in each cycle.
  A read changes nothing in the SRAM, the bank that R4 selects is read at the
  right address anyway, and an engine read is read again at the same address
  in the next cycle.
- The reset of ``r4_valid`` stuck inactive. ``r3_valid`` is cleared by the
  same reset, so ``r4_valid`` is 0 one cycle later, long before the reset's
  minimum length of 40 ns ends.
- The engine's read enable inverted in bank 3 of lane 3. The bank is then
  read in every cycle in which the engine does not read it. The engine reads
  only in an idle lane, so the cycle before its read of the bank presents the
  same word address, and the bank's output already holds the drained word.

Revision 2
----------

The drop's model and bench are a patch in ``eco/`` that make applies to the
copy of the sources under ``build/``, beside the RTL patch. The model takes
the revision as a parameter (``REVISION``, 1 or 2) and holds the rules of both,
and the drop's bench runs it at 2. Built at 1 on the base RTL, the patched
bench passes all base runs. Sign-off allows twelve runs, so a run can name
several tests separated by commas, and the drop runs the base's twelve with
its new tests joined to the directed one
(``+test=directed,drop_counts,drop_entries,drop_events``). Random runs draw the
confidence at random.

Each new case runs as a chain of updates to one voxel at spacings of 1, 2, 3,
4 and 14 cycles from the same start word, so the rules also chain through the
bypass. Each record of a chain is checked against hand-computed values of
weight, halved bit, top class and confidence, and runner-up class and
confidence, and the drained word against a hand-computed final word.

.. list-table::
   :header-rows: 1

   * - test
     - what it covers
   * - ``drop_counts``
     - A count passing 31 at ``q = 15`` and three count halvings in a row.
       A count reaching exactly 31, ``q = 0`` on a count of 31, and passing
       31 by one. A halving that empties an entry and keeps its class. A
       count halving and a weight halving in the same update, and each
       alone.
   * - ``drop_entries``
     - Replacement of the weakest entry, with ties. ``q = 0`` with and
       without a match. Ties for top and runner-up, all three counts equal
       included. A runner-up with zero and with one non-empty entry, and a
       word holding only entry 2. Misses of another brick at the same index
       between halvings, whose reserved field is 0.
   * - ``drop_events``
     - ``SAT_L`` and ``MISS_L`` cleared before each chain and read after it
       with exact counts (5 events on the count chain, 4 on the joint chain
       where a double halving counts once, 1 event and 2 misses on the miss
       chain). ``ID`` reads revision 0x02 idle and under traffic.

Beside the readings above, the drop's bench takes a matching count of 31
with ``q = 0`` to change nothing and to be no saturation event.

Three of the base's four surviving mutants also survive on the drop
(``r2_read_bank``, the reset of ``r4_valid`` and the engine's read enable).
The fourth survivor of the drop is new:

- ``counter_take`` stuck at 1 in the ``MISS_2`` term of the ring node's
  mirror. The mirror then copies the held count as soon as the core starts a
  copy, about two ring edges before the handshake would deliver it. The value
  is the same count and arrives sooner, so every read still lies within the
  64-period bound, and the specification gives no minimum copy time that a
  test could hold.

Revision 3
----------

The counter freeze is a second bench patch in ``eco/``, applied after the
drop's patches and the freeze RTL patch. The model runs at ``REVISION`` 3,
which is the eco bench's default. It keeps ``freeze`` in ``CONTROL`` (bit 30,
which reads 0 and ignores writes at revisions 1 and 2) and copies it to the
core with the rest of the configuration, so it lands in the same window as
enable, ``BAND`` and ``CAP``. The bench reads the core's copy of ``freeze`` at
the fifth edge after sampling (``FREEZE_READ``), where an update's event
reaches its counter. An event whose counter edge lies after a freeze's landing
window is left out of the counter history. One inside the window may or may
not have been counted, like an event lost in a reset. The read bounds of the
counters then need no change. A clear during a freeze opens a new epoch as
before, and a core reset clears the core's copy with the rest of its
configuration.

The new tests join existing runs, because sign-off allows twelve. The resets
run also sets the freeze in every other group of six trials, and the random
runs set it in 40% of their configurations.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it covers
   * - ``freeze``
     - ``+test=landing,freeze +seed=10``
     - ``ID`` reads revision 0x03 and ``CONTROL`` reads back ``freeze``. A
       freeze with no events near its landing, with exact counts before,
       during and after it (12, 12 and 19 per counter). A freeze written with
       ``configured`` at 0, which the core ignores. A freeze in mid-traffic,
       read as one snapshot of all eight counters 76 ring periods after the
       write and again 40 periods later, and written a second time while
       frozen. Clears of two counters and then of all eight during the
       freeze. Unfreeze in mid-traffic and freeze again, and unfreeze with 3
       events per counter after it.
   * - ``freeze_ring_reset``
     - ``+test=ring_reset,freeze_ring_reset +seed=6``
     - Two ring resets with the freeze set in mid-traffic, with counter reads
       queued through each, so that a frame arrives at the first edge after
       it. Every read is fresh 0 until its counter's next copy and the frozen
       value from then on, and ``CONTROL`` reads its reset value. Writes with
       ``configured`` at 0 leave the counters frozen, and the next configured
       copy resumes them.
   * - ``freeze_core_reset``
     - ``+test=core_reset,freeze_core_reset +seed=4``
     - Three core resets with the freeze set in mid-traffic, with an update on
       every lane at every edge. The counters restart from 0 and freeze again
       with the next copy, with all four miss counters equal and the
       saturation counters at 0. A core reset, and both resets together, with
       ``configured`` at 0 in the ring, after which the core counts from 0.

The mid-traffic cases send paired traffic. Lanes 0 and 1 miss while lanes 2
and 3 saturate (cap 1 and weight 2 halve every hit), and the other way round
in the next cycle. The counters then form two groups of four that take their
events at the same edges (``MISS_0``, ``MISS_1``, ``SAT_2``, ``SAT_3`` and the
other four). Where a freeze or a resume lands inside its window, every counter
of a group must still move by the same amount, the two groups by one event or
less apart, and reads after the 76-period bound must repeat exactly.

A counter at 0xFFFFFFFF cannot be reached from the ports in a run, so the
unit test ``tests/cases/freeze_counter_tb.sv`` drives ``vfu_core_regs`` alone.
It works through the configuration and counter handshakes at the module's
ports with events on every lane, predicts each counter at each edge (the event
at a freeze's landing edge counted, later ones dropped, a clear to 0 while
frozen) and checks each counter copy that the module sends. Counters set to
0xFFFFFFFD, 0xFFFFFFFE and 0xFFFFFFFF by deposit hold through a freeze, take
their last events after it and stop at 0xFFFFFFFF. ``make eco-unit-test``
runs it in the simulator on ``build/eco/src`` and fails on a wrong result.
It is one of revision 3's own checks in ``make signoff``, and its bad input,
``make eco-unit-test-bad``, is a copy of the RTL without ``!freeze_q`` in the
miss counters' increment, on which it fails at the first frozen edge with an
event (1,746 errors).

Up to release 1.8 revision 3's layout was an ECO on the drop's (the plan,
section Counter freeze ECO), so its gates were not a synthesis of the RTL;
from release 1.9 it is synthesized and laid out from its RTL, and the
paragraph below describes the releases before. Sign-off's equivalence
check proves its final netlist against the patched RTL. Before the layout
run, the patch finder applies its patch to the drop's final netlist and
simulates the result against the new synthesis at every register input and
output port, on 4,096 and 65,536 random patterns, and refuses a patch that
differs anywhere. ``make eco-patch-check`` runs that check on the patch as
written, as one of revision 3's own checks. Its bad input,
``make eco-patch-check-bad``, is the patch with the freeze taken off the
first counter's rectification gate, on which it fails at 26 inputs of the
saturation counter of lane 3.

We also ran the twelve runs on six copies of the RTL, each with one fault in
the new logic. Each fault fails at least one run:

.. list-table::
   :header-rows: 1

   * - fault
     - runs failed
   * - miss counters count while frozen
     - 6, all that set the freeze
   * - the event at a clear's edge counted while frozen
     - 1, ``landing,freeze`` (the clear of all eight)
   * - ``ID`` revision 0x02
     - 10
   * - ``freeze`` taken from a copy with ``configured`` at 0
     - 4
   * - ``freeze`` not read back in ``CONTROL``
     - 5
   * - a core reset keeps the copy of ``freeze``
     - 1, ``core_reset,freeze_core_reset``

Sign-off's function checks on ``vfu_eco`` (out folder
``build/freeze_bench/signoff_function``) pass. The twelve runs take 264 us of
simulated time and 1.9 s in the testbench simulator.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - lines
     - 536 of 537 (99.8%)
     - 90%
   * - branches
     - 207 of 208 (99.5%)
     - 90%
   * - mutants, all modules
     - 29 of 30, one proved equivalent
     - 26 of 30
   * - mutants, control logic
     - 17 of 20
     - 14 of 20

The line and branch not reached are ``vfu_fill_drain.sv`` line 184. Two
mutants of the draw fall in the new logic (``freeze_q`` stuck at 1, and its
reset value stuck at 1), and both are caught. The four survivors are the
drop's: ``r2_read_bank`` in lane 3, the reset of ``r4_valid``, the engine's
read enable in bank 3 of lane 3 and ``counter_take`` in the ``MISS_2`` mirror
term, for the reasons given above.

A second draw (``--seed 2``, out folder
``build/freeze_bench/signoff_mutants_seed2``) catches 28 of 30 and 20 of 20.
Its one mutant in the new logic, ``!freeze_q`` inverted in the saturation
counters, is caught in the workload run. Its two survivors lie outside the
freeze. ``scan_mode`` stuck at 0 in the ring reset synchronizer cannot show,
because every run holds ``scan_mode`` at 0. The other, the write clock
inverted at the pin of bank 0 of lane 3, is not traced yet.

Beside the readings above, the freeze bench takes these:

- The core's copy of ``freeze`` is read at the counter edge like enable at the
  sampling edge, so the copy that lands at edge ``F`` is seen first by the
  event at ``F + 1``.
- After a core reset with the freeze set, the specification says that events
  of updates sampled between the end of the reset and the landing edge are
  counted, while its counting rule drops every event applied after ``F``. The
  bench follows the counting rule. The copy landed before the first event
  after the reset reached its counter in all three trials of
  ``freeze_core_reset``, so no event was counted after those resets, and the
  bench checks only that the counters restart from 0, agree across lanes and
  stay frozen.
- A second write of ``freeze`` before the first has landed is not modelled
  (the bench keeps the last value), so the tests space such writes by more
  than 12 ring periods.

1,200 MHz grade
---------------

The grade is judged by revision 3's bench with one patch of its own
(``grade/bench.patch``). The model returns speed grade 1 in bits 3:2 of
``ID``, and the three tests that compare ``ID`` with a constant expect 0x44 in
its low byte in place of 0x40:

.. list-table::
   :header-rows: 1

   * - file
     - line
     - revision 3
     - grade
   * - ``tb/vfu_model.sv``
     - ``ADDR_ID`` read data
     - ``{16'h5646, 8'(REVISION), 4'(LANES), 2'b00, node_id}``
     - ``... 2'b01, node_id}``
   * - ``tb/vfu_tb_tests.svh``
     - ``ID`` in the ring test, under traffic, and in the freeze test
     - ``8'h40``
     - ``8'h44``

The latency constant stays at 10, because the grade keeps the pipeline. The
bench takes the clock period as ``+period_ns`` and derives the ring bounds in
core cycles from it (the counter age, 64 ring periods plus four cycles, and
the landing window, 12 ring periods). The grade's design description runs all
twelve of revision 3's runs, with the same tests, seeds and length, with
``+period_ns=0.833`` added, so the ring runs at 12 core cycles a period
rather than 10.7. The power workload is the same run.

Every run reads ``ID``. When the grade's bench met the netlists of the trial,
which still returned grade 0, every gate-level run stopped at its first
``ID`` frame (run r19).

Coverage and mutants run on the grade's RTL in sign-off: 99.8% of lines and
99.5% of branches, and 29 of 30 and 17 of 20 mutants caught, the same
figures as revision 3. The four survivors are the same four mutants as on
revision 3 (sections Revision 2 and Revision 3), traced there. The draw is
the same mutants, since the grade's RTL differs from revision 3's in one
constant.

In release 1.8 the grade was laid out again with its hold designed in (run
r40), with its RTL and bench unchanged and its crossings bounded by its own
period. Sign-off's gate-level runs passed all 24 items and its equivalence
check all 6 on the new netlist, and the project's scan shift check flushed
the 17 chains, now ordered by clock leaf (872 shifts).

Spares and revision 3 from spares
---------------------------------

Release 1.3 changes no RTL and no bench. Spare cells and decap are layout
cells, so the bench, coverage and mutants of every level are those of
release 1.2; sign-off's gate-level runs on the final netlists, its
equivalence and its RTL check judge the layouts with spares. The spare flops
sit in the scan chains with their data tied low, and their outputs reach
only the next flop's scan input, so in function they are invisible at the
ports; the project's equivalence check of each stitched netlist passes with
them.

From release 1.3 to 1.8 revision 3 was a metal-only change on the drop's
spares. Its function was checked before the layout at two points:

- The patch finder's check (``make eco-patch-check``) simulates the drop's
  layout with the rectification patch, and then with the patch mapped onto
  spares (``flow/eco_spares.py``), against the synthesis of revision 3's RTL
  at every register input and output port on 4,096 and 65,536 patterns. A
  spare flop is compared as the register it becomes. Its bad inputs take the
  freeze off one counter event in the patch, and tie one spare gate's second
  input to its first in the mapped patch; both must fail.
- Sign-off's equivalence check of the final netlist against the synthesized
  revision 3, and its RTL check against revision 3's RTL, are the proof.

The scan shift check runs on every level, ``vfu_eco`` included. Up to
release 1.8 revision 3's chains were the drop's, since its spare flops were
stitched from the start; from release 1.9 they are its own (872 shifts,
run r42).

Release 1.3 has one RTL change: the handshake synchronizers that ``clk``
receives take a third flop (design review S-11), so the core acts on a ring
change one core cycle later. The bench judges the handshakes by their
bounds in ring periods, not by the cycle, and all its runs passed on every
level with the change (sign-off's bench in runs r23 to r25), as did the
gate-level runs, coverage (99.8% of lines and 99.5% of branches) and the
mutants, which are drawn anew from the changed RTL.

Revision 4
----------

Revision 4 is judged by revision 3's bench with one patch of its own
(``lp/bench.patch``), applied after revision 3's patches and revision 4's RTL
patch. ``REVISION`` stays 3, so the fusion, freeze and register rules are
revision 3's. The patch changes only the ``ID`` lines and the core reset's
edge counts, each count by one edge, because the core reset synchronizer
has a fourth flop (interface specification, sections Resets and Revision
4). The ring reset's counts stay as they are.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - revision 3
     - revision 4
     - section
   * - ``tb/vfu_model.sv``
     - ``ADDR_ID`` read data
     - ``8'(REVISION)``
     - ``8'h04``
     - Register ring, Revision 4
   * - ``tb/vfu_tb_tests.svh``
     - ``ID`` in the ring test, under traffic, and in the freeze test
     - ``8'(REVISION)``, ``8'(REVISION)``, ``8'h03``
     - ``8'h04``
     - Register ring, Revision 4
   * - ``tb/vfu_tb.sv``
     - start of judging after power-up (``core_low_edges``)
     - 4
     - 5
     - Resets
   * - ``tb/vfu_tb.sv``
     - ``core_judge`` with the pin low: normal, free, reset
     - up to 2, 3, from 4
     - up to 3, 4, from 5
     - Resets
   * - ``tb/vfu_tb.sv``
     - ``core_judge`` with the pin high: reset
     - up to 2
     - up to 3
     - Resets
   * - ``tb/vfu_tb.sv``
     - ``core_sample_class``: dropped, free, taken
     - up to 2, 3, from 4
     - up to 3, 4, from 5
     - Resets
   * - ``tb/vfu_tb.sv``
     - ``fill_ready`` low while the reset acts, after the fall and after the
       rise
     - from 3, up to 2
     - from 4, up to 3
     - Resets, Core reset alone
   * - ``tb/vfu_tb.sv``
     - end of the core reset (``core_high_edges``)
     - 3
     - 4
     - Resets
   * - ``tb/vfu_tb.sv``
     - the comment above ``core_judge``, which states the counts
     - second or third, third or fourth
     - third or fourth, fourth or fifth
     - Resets

The fall and release cycles that the bench hands to the model count back
from the onset and the end of the reset, so they move one edge later with
them, and so do the counters' clear window, the mirror's allowance after a
core reset and the landing deadline of the first copy after it. This is what
the fourth flop does inside the core. The drain checks take their level from
``core_judge`` and need no change.

With the ``ID`` lines alone changed, five of the twelve runs fail on
revision 4's RTL (the core reset, counter reset, resets and both random
runs), with records lost at the old reset end and ``fill_ready`` high while
the old counts say the reset acts. With the whole patch all twelve pass
(run r28). The bench bounds a reset from one side only: revision 3's RTL with
revision 4's counts also passes, so the bench does not show that the fourth
flop is there, and neither does the four-state reset check. The depth rests
on the RTL, on the equivalence of the netlists with it, and on
``make mtbf``, which reads it from the RTL (run r26).

The four-state reset check takes the core's depth from the level
(``+core_sync_stages``): on revision 4 the port handshakes must be known and
low from the fourth edge and the other outputs from the fifth, and revision
4's RTL fails the check with revision 3's counts.

The bench cannot see the SRAM clock gates, since a macro that gets an edge
with its enables low does nothing. Three of the mutants that survive on
revision 4 are of that kind: a read gate's enable held at 1, a lane's
``r2_read_bank`` held at 1, and an engine read enable inverted in one bank.
The bench was locked when revision 4 was made and could take no new test,
so a check of our own runs the
bench's fill and workload runs beside a probe (``make LEVEL=vfu_lp
macro-clock-check``). In every cycle outside shift it compares each of the
36 macro clock pins with its port enable at the rising edge of ``clk``, and
holds each lane to one bank a port. It fails a copy of the RTL with every
read gate open and a copy that reads every bank in every cycle. Sign-off
still counts the three as survivors, since it judges mutants by the bench
alone.

Derivative with 64 bricks a lane
--------------------------------

``vfu_x2`` is judged by revision 4's bench with one patch of its own
(``x2/bench.patch``), applied after revision 4's patches and the
derivative's RTL patch. It was written from the interface specification,
section Derivative with 64 bricks a lane, without the RTL patch, first
against the specification's first draft of the top
index bit (bit 5 of the three coordinates) and then brought to the final
one (bits 5 and 0), again without reading the RTL. The model changes where
the derivative changes: 64 bricks, the six-bit fold (``brick_index``, and
``coord_at_index``, which now sets ``x[5]`` after ``x[0]``), the header's
bit 8 on fill and drain, and ``ID`` revision 0x84. Eight fold self-tests
cover the new top bit, four of them with bit 0 deciding it. The 128-word
banks need no line of their own: 64 bricks of eight words are 128 words in
each bank. In the bench, the helpers that draw coordinates and install and
evict bricks (``random_coord``, ``install_words``, ``evict``) take six-bit
indices, the three ``ID`` checks expect 0x84, and the file list names the
128-word bank's model. Every other test runs unchanged.
The new tests join existing runs, since sign-off allows twelve.

.. list-table::
   :header-rows: 1

   * - test
     - run
     - what it checks
     - section
   * - ``x2_table``
     - ``fusion``
     - indices 0 to 63 of every lane installed, hit once and evicted; each
       drained header field by field (bit 8 included) and each word; exact
       miss counts after the evicts; a second evict drains the valid flag
       at 0
     - Derivative (Lookup, Header), Fill and drain
   * - ``x2_banks``
     - ``ring``
     - words 64 to 127 of every bank of every lane installed, hit twice in
       a row at a weight cap of 100, read back by evict; the lower half
       drains unchanged
     - Derivative (payload address), Fusion, Repeated voxels
   * - ``x2_collide``
     - ``directed``
     - in each lane two bricks whose indices differ only in the top bit,
       first by bit 5 and then by bit 0 of a coordinate; alternating
       updates to one voxel of each at distances 1 to 4 through the
       bypass; other tags miss; a third tag replaces one of the pair and
       the other keeps hitting; a brick installed at its index less 32
       (bit 8 left at 0) never hits and drains from there
     - Derivative (Lookup, Header), Repeated voxels
   * - ``x2_fill_traffic``
     - ``fill``
     - eight rounds of evict and install on one index a lane under
       back-pressure, while 160 updates a lane hit the brick at the index
       that differs only in the top bit and others in the other half; no
       miss, exact drains, new bricks hit
     - Derivative (updates and commands), Fill and drain
   * - ``workload``
     - ``workload``
     - spread over all 64 bricks of each lane at the same length (3,000
       cycles) and rate; fails if either table memory of a lane takes
       under a quarter of the hits (about 1,430 to 1,510 each)
     - Latency and throughput, Derivative (Power)

Each new test also checks records and drained beats against values that it
computes from the words it installed, beside the model. Each was seen to
fail on a broken copy of the RTL: index bit 5 forced to 0, fill header
bit 8 ignored, drain header bit 8 sent as 0, the payload address without
its seventh bit, and the engine writing both table memories fail all five;
a bypass that compares five index bits fails ``x2_collide`` and the
workload; a valid flag never cleared in the upper half fails ``x2_table``
and ``x2_collide``. The RTL with the first draft's top bit fails all twelve
runs, and revision 4's RTL fails all twelve.

Coverage on ``vfu_x2`` is 549 of 550 lines and 213 of 214 branches (the
case default of ``vfu_fill_drain.sv`` line 184, as on revision 3). Mutants:
29 of 30 in all and 17 of 20 in the control logic (sign-off's first draw);
a second draw (``--seed 2``) gave 29 of 30 and 20 of 20. Every mutant in the
derivative's new logic was caught in both draws (table address and write
enable, the engine's table select, ``r3_index``, ``match_r4``, the engine's
bank). The survivors of the first draw are kinds listed before: a read
gate's enable held at 1 (seen by ``macro-clock-check``), the reset of
``r4_valid`` held off, an engine read enable inverted in one bank, and
``counter_take`` held at 1 in the miss mirror.

``make LEVEL=vfu_x2 macro-clock-check`` runs with a probe of its own
(``tests/cases/macro_clock_check_x2.sv``), which watches 40 macro clock pins,
both table memories of each lane among them, and holds each lane to one
bank a port and one table memory a cycle. Beside revision 4's two bad
copies it fails a copy that enables both table memories for every update.

1,333 MHz grade
---------------

``vfu_1333`` is judged by revision 4's bench with one patch of its own
(``grade1333/bench.patch``). The model returns speed grade 2 in bits 3:2 of
``ID``, and the three tests that compare ``ID`` with a constant expect 0x48
in its low byte in place of 0x40. The latency constant stays at 10, since
the grade keeps the pipeline. The design description runs every one of
revision 4's runs with ``+period_ns=0.750`` added, so the ring runs at 13.3
core cycles a period, and the power workload is the same run.

The grade's handshake receivers on ``clk`` have four flops. The bench holds
the configuration landing window and the counter age in ring periods (12,
and 64 plus four core cycles), so it needed no change for them, and all
16 runs passed on the grade's RTL and netlists (runs r37, r38). The bench
cannot tell three receiver flops from four, as it cannot for the reset
synchronizer on revision 4 (section Revision 4). ``make LEVEL=vfu_1333
mtbf`` reads the depth from the RTL.

Coverage and mutants run on the grade's RTL in sign-off: 99.8% of lines and
99.5% of branches, and 28 of 30 and 17 of 20 mutants caught. The five
survivors are revision 4's five, the same mutants at the same lines
(section Revision 4). ``make LEVEL=vfu_1333 macro-clock-check`` passes with
revision 4's probe and fails both of its bad copies, and the reset check
runs with four core synchronizer stages. Laid out again in release 1.8
(run r40), the grade passed the same 24 gate-level items and 6 equivalence
items on its new netlist, and the scan shift check flushed its 17 chains,
now ordered by clock leaf (872 shifts).

Each stage reads ``flow/settings.tcl`` and the level's own file of
departures. ``make settings-check`` reads them for the level as a stage
does, and ``make settings-check-bad`` gives a misspelt level name, which
must stop them (design review RV-25). CI runs both on all seven levels,
each of which it now lays out to placement.


Running
-------

``tb/vfu_tb.f`` lists the RTL, the macro models and a behavioural model of
the kit's clock-gate cell (``tb/cells``), which the sign-off flow supplies
itself. From the project root, for example::

    verilator --binary --timing --top-module vfu_tb -f tb/vfu_tb.f
    obj_dir/Vvfu_tb +test=workload +period_ns=0.937

``+verbose`` prints the ring writes and each step of a configuration landing.
The simulator commands for four-state and random-start runs stand in
``tools/``.

Status
------

Against the first complete RTL, the landing run and two random runs failed
in all simulators, because the bench then read ``BAND`` two edges after
sampling. In the landing run's first copy (lane 0 disabled, ``BAND`` 100 to
20, ``CAP`` 200 to 40) the update sampled at edge 443 on lane 1 used the new
``CAP`` and the old ``BAND``, and the update sampled at edge 445 on lane 0
still used the old ``BAND``. No single landing edge gives both with reads at
0, 2 and 4 edges, while a ``BAND`` read one edge after sampling fits every
record. The clamp sits at R2 in the plan, so the specification was corrected
to one edge, and the bench follows it. All runs then pass in the testbench
simulator, in four-state simulation and from random starts.

After sign-off, random runs with other seeds failed on the base (seeds 21,
22 and 32, and 70, 103, 134 and 147 in a sweep to 160). Each failure came
from one of three faults of the model:

- A counter read after core resets closer together than one round of the
  counter copies returned a value from before the first reset. The model
  allowed a pre-reset value only for the last reset. The specification was
  silent on repeated resets, and now says that the allowance carries over,
  which is what the RTL does.
- A lost update's voxel became known again when the drain check took an
  install that had finished before the update was sampled.
- An install taken early by a miss set its tag before its last word had
  arrived, so later hits looked like misses to the model.

The same search found that the drain check compared known voxel words only
outside bits 54:10, as if each were a header, so the counts of entries 0 and
1 in a drained word were never checked. An RTL change that flipped bit 30 of
every drained word passed all twelve runs. Drained words are now compared
whole, and such a change fails six of the twelve runs and 47 of 53 in a
sweep. With the fixes, the twelve runs and random seeds 20 to 160 pass on
the base in both simulators, and the drop passes the twelve runs and seeds
21, 22, 32 and 70 in the testbench simulator.
