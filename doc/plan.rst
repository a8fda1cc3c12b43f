Tulameen-VFU plan
=================

Tulameen-VFU is one of the four fuser slices of the scene-understanding chip.
It keeps the 2x2x2-voxel bricks that lie near visible surfaces and fuses depth
and label samples into them. Four independent lanes each take one update per
cycle from the projection unit on the west edge, without stalls, and deliver
one record per update to the mesher on the east edge 10 cycles later. Each
lane looks its brick up in a 32-entry brick table, reads and rewrites the
voxel in one of four payload memories, and normalizes the result into the
output record. The brick manager installs and evicts bricks over the
fill and drain ports between depth frames, and a 100 MHz register ring sets the
configuration and reads the counters. We build it on ASAP7 at 1,067 MHz as one
flat level of about 48,000 cells and 20 SRAM macros.

What is seen at the ports and registers, including the fusion arithmetic, is
given in the Tulameen-VFU interface. These notes cover how the block is built.

==========================  ====================================================
item                        name
==========================  ====================================================
base level                  ``vfu``
final RTL drop              ``vfu_drop``, built from a patch in ``eco/``
clocks (SDC name = port)    ``clk`` (core), ``ring_clk`` (ring)
modes                       ``func``, ``shift``
resets                      ``rst_n``, ``ring_rst_n``, both active low
size parameter              ``LANES``, 4 (3 is allowed after trial synthesis)
wrappers                    ``vfu_brick_ram``, ``vfu_voxel_ram``, ``vfu_sync``,
                            ``vfu_reset_sync``, ``vfu_clock_gate``
==========================  ====================================================

The design is flat. At this size one layout takes minutes and one sign-off
run fits the machine, so a hierarchy would add views and budgets without
saving a run. Sign-off's timing of ``vfu`` is therefore the flat timing of the
block, and no separate flat-timing run is needed.


Lane pipeline
-------------

Registers are named by the clock edge that loads them, counting the input
register as R1.

=======  ====================================================================
stage    work
=======  ====================================================================
R1       input register at the west edge
R2       brick index hash, payload address ``{index, offset[2]}`` and bank
         select ``offset[1:0]``, distance clamp to the band
R3       R2 drives the read ports of the brick table and the four payload
         macros directly. R3 carries the rest of the update beside the
         macros. The products ``d*w`` and ``d*(w+1)`` are built across R2
         to R4.
R4       tag compare against the table entry and the brick's valid flop, 4:1
         read select, bypass match flags for the next cycle
R5       fusion: bypass select, sum and weight update with halving at the
         cap, class match or weakest replacement. R5 drives the payload write
         port.
R6       reciprocal of the weight from a 255-entry table, top class select,
         count total
R7, R8   distance product ``S' * R[W']`` and confidence product
         ``n_top * RC[T]``, each over two stages
R9       rounding, 18-bit saturation of the distance, record packing
R10      spare stage for the run to the east edge
R11      output register at the east edge
=======  ====================================================================

An update sampled at the edge that loads R1 leaves with ``out_valid`` from R11
ten edges later, which gives a latency of 10 cycles. The specification's limit
is 14, and we keep the four cycles between them free. They are the reserve for
wire stages if the west-to-east run of a lane or the final drop needs them.
Because every record, hit or miss, passes through the same registers, a stage
added later still gives one fixed latency. Nothing stalls, and no stage has a
hold condition.

The multiply is kept out of R2 because the clamp and an 8x8 product in one
cycle need 860 to 890 ps at the slow corner, against about 713 ps of logic
time. R5 is the first user of the product, so it is spread over three stages.
The second product ``d*(w+1)`` serves the odd-weight halving. When
``W + w`` is odd and the cap is passed, the clamped sample is added once more
before the shift. The loop then only selects between two prepared products by
the parity of ``W + w``.

A miss writes nothing. Its record keeps the coordinate and offset with the
miss bit set and all other fields at 0.


Repeated voxels
---------------

The payload macros return the old word when a read meets a write of the same
word at one edge. Take update A sampled at edge n. R2 presents its read
address at edge n+1, the macro reads at edge n+2, R5 holds the fused word
after edge n+4, and the macro writes it at edge n+5. A later update B of the
same voxel, sampled k cycles after A, reads the macro at edge n+k+2.

==========  ==================  ===============================================
distance k  B's macro read      source of A's word for B
==========  ==================  ===============================================
1           edge n+3            R5 itself (the one-cycle loop)
2           edge n+4            R5, taken into R4 with B one cycle early
3           edge n+5            R6, taken into R4 with B one cycle early,
                                because the read meets A's write and returns
                                the old word
4 or more   edge n+6 or later   the macro, since A's write has landed
==========  ==================  ===============================================

Distance 3 is the last case that needs the bypass. At distance 4 the read
comes one edge after the write, so the macro already holds A's word. While B
is in R3 it is compared against the valid hits in R4, R5 and R6 by payload
address and bank. A match in R5 or R6 replaces the memory word that R4 takes,
with R6 as the only delay register. A match in R4 sets a flag that makes R5
take its own output in the next cycle. The youngest match wins. The
loop therefore holds only a 2:1 select, the class compare, the weakest-entry
select, the count and sum update and the cap halving.

The fill and drain engine moves a word for a lane only in a cycle in which the
lane holds no valid update in R1 to R5. The bypass therefore does not have to
cover a fill write.


Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - per lane
     - macro
     - size (um)
     - wrapper
     - use
   * - brick table
     - 1
     - ``fakeram_32x46``
     - 6.08 x 11.2
     - ``vfu_brick_ram``
     - tag (33 bits) and DRAM handle (12 bits) of 32 bricks, read every cycle
       by R2, written only by fill
   * - payload
     - 4
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``vfu_voxel_ram``
     - bank ``offset[1:0]``, two voxels of each brick, read by R2 or drain,
       written by R5 or fill

The brick valid bits are 32 flops per lane rather than memory bits, and a
core reset empties all tables at one edge. The memory contents are kept
through both resets.

The kit ships no usable model of either macro, so we write models behind the
wrappers. Both follow the read-during-write rule above. Because the Liberty
views are typical only, all slacks through a macro are estimates, and the
constraints derate the macro arcs by 10% in place of the 5% used elsewhere.
Macro inputs need about 50 ps of hold at all corners (see Clock gating).


Fill and drain
--------------

The fill and drain ports run on ``clk`` and cross no clock boundary. Their
port registers sit in the north gap under the pins. ``fill_ready`` is driven
from a flop and falls one edge after the buffer behind it fills. The buffer
therefore has two entries, and the second takes the beat of that edge. The
drain side has a four-entry buffer, and the engine starts a macro read only
when an entry is free for it, counting the reads in flight. A fall of
``drain_ready`` then loses no word that is already read. Holding the read
instead would need a path from the pin to the macros of about 440 ps across
70 um.

The engine takes one command at a time. The beat framing (bit 0 marks a
header) and the rules for an update that meets a command are given in the
Tulameen-VFU interface, section Fill and drain.


Clocking
--------

=============  =================  ======================  =====================================
clock          period             source                  loads
=============  =================  ======================  =====================================
``clk``        0.937 ns           south edge, centre      lanes, memories, fill and drain,
                                                          core counters and configuration copy
``ring_clk``   10 ns, async       north edge              ring node, registers, counter mirror
=============  =================  ======================  =====================================

The ``clk`` tree is rooted at the die centre. In ``shift`` both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1.

The clocks are asynchronous to each other. The only crossings are two
four-phase level handshakes, the data that they qualify, and the two reset
synchronizers. Each handshake has a ``vfu_sync`` on its request and on its
acknowledge, three flops deep where ``clk`` receives and two where
``ring_clk`` receives (section Synchronizer MTBF). The first copies
``CONTROL``, ``BAND``, ``CAP`` and any pending counter clears from the ring
to the core. The second returns the
counters to the ring in a round robin, each with its counter number beside its
value. Both run continuously. The data of a handshake is loaded into a holding
register when the request rises and held until the acknowledge returns, and
it is sampled without a synchronizer. The constraints bound the request,
acknowledge and holding paths by one core period, with hold cut, because the
receiver takes the data at least two receiving edges after the request
(three on ``clk``).

The specification's bounds follow from the round trip of a handshake. A
change is acted on by the receiving logic at the second or third receiving
edge after it on ``ring_clk``, and at the third or fourth on ``clk``, the
later one when the first stage resolves late. The core answers a ring change
within five ``clk`` cycles (4.7 ns at 1,067 MHz, 4.2 ns at 1,200 MHz), which
is inside the ring period in which it arrives. One round trip is therefore
two ring-side synchronizations of at most 3 ring periods each, 6 ring
periods in all.

- A configuration write that is served at the edge on which a copy is loaded
  misses that copy. It waits for the copy's round trip (6 periods) and goes
  out with the next request, which the core takes within 4.7 ns, so it takes
  effect after at most 7 ring periods. The specification gives 12, two full
  round trips, which leaves 5 periods of margin.
- With four lanes there are 8 counters and each round trip carries one, so a
  counter is copied again at most 8 x 6 = 48 ring periods after its last copy
  was read in the core. A copy lands in the mirror within 3 periods of its
  read. A mirror value is at most 48 + 3 = 51 periods old, against the
  specification's 64. With three lanes the figure is 6 x 6 + 3 = 39.

After a reset each sender waits until it sees the partner's signal at 0
before it raises a request. Each receiver's acknowledge flop resets to 1, so
that a request held across the receiver's reset is never taken: the sender
drops it and makes a fresh copy once the acknowledge falls. A reset of one
side alone then cannot pair a new request with an old acknowledge.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The block has six synchronizers: the four handshake ``vfu_sync`` chains
(``SDFHx1``) and the two ``vfu_reset_sync`` chains (``DFFHQNx1``). Their bar
is set from the chip: four fuser slices on a chip, a fleet of 10 million
chips, 10 years of operation each, and at most 0.01 synchronizer failures
over the whole fleet's life. Each synchronizer therefore needs

    MTBF >= 4 x 6 x 10^7 x 10 years / 0.01 = 2.4 x 10^11 years

at SS, 0.63 V, 100 C, at 1,067 MHz and at 1,200 MHz. MTBF is
exp(t_r / tau) / (T_w x f_clk x f_data). Each stage of resolution time is the
sampling period less the flop's clock-to-output, the synchronous-reset gate
in front of the next flop, that flop's setup, 25 ps of skew and 10 ps of
wire. A four-phase handshake signal changes again only after the partner's
answer has come back through the sender's own synchronizer, so f_data is at
most one change per two ring periods (50 MHz) or three core periods. A
reset pin has no sending clock: its rate is bounded by two changes a
millisecond. A reset synchronizer's main output has two stages of
resolution time and its early output, taken from the second flop, one. The
kit gives no resolution time constant tau or window T_w, so both are
measured by simulating the kit's transistor netlist of each flop
(``make mtbf``).

Run r22 measured tau = 22.1 ps and T_w = 6.8 ps for ``SDFHx1``, and
tau = 20.8 ps and T_w = 4.4 ps for ``DFFHQNx1``. With two flops the handshake
receivers on ``clk`` had 630 to 734 ps of resolution time where the bar needs
about 1,250 ps, and reached only 12 years at 1,067 MHz and a month at
1,200 MHz. They therefore take three flops (design review S-11), which gives
1,254 to 1,469 ps and meets the bar at both grades, by 8 ps of resolution
time at 1,200 MHz. The receivers on ``ring_clk`` and the main reset outputs
meet it by far with two. The early output of ``u_rst_sync`` misses it
(7 x 10^7 years at 1,067 MHz); its depth is fixed by the reset edges that the
interface specification gives, so it stays open on revision 3 (design review
S-12). Revision 4 gives that synchronizer a fourth flop (section Reset
synchronizer).

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``vfu_clock_gate``, with their
test enable on ``scan_en``. The data registers of each lane past R1 are gated
by the valid bit of the stage before them. The valid, hit, write-enable and
bypass-tag flops run on free-running clocks, and each match and write enable
is qualified by valid. A gated register that holds a stale value is then not
used, and a random start state cannot leave a valid bit stuck.

The port registers (R1, R11 and the fill and drain port registers) also stay
on free-running branches. Sign-off counts port budgets from the mean clock
arrival and holds the registers on port paths to within 5% of the period or
30 ps of it, and a gate in front of them would move them away from the mean.

The macros are clocked about 50 ps ahead of the registers around them, from a
branch of the register tree. This covers most of their hold.
Without it, the 1,460 macro inputs would need three to five hold buffers
each (4,400 to 7,300 cells) at the fast corner. The early clock costs setup
only on the register-to-macro paths (R2 to the read ports, R5 and the engine
to the write ports), which have several hundred picoseconds of slack, and it
gives 50 ps back on the read paths into R4.


Resets
------

Each reset enters through ``vfu_reset_sync``, three flops on the clock of the
reset's domain. Both the assertion and the release pass through the chain, so
no flop sees an untimed reset edge, and all other flops use a synchronous
reset (no ASAP7 scan flop has an asynchronous one). The second flop gives the
early output and the third gives the main output, one edge later. The flops at
the transfer ports (``fill_ready``, ``drain_valid``, the valid bits of R1 and
R11, and ``ring_out_valid`` on the ring side) take the early output, and
everything else takes the main output. ``fill_ready`` therefore falls one
``clk`` edge before the skid buffer and the engine are reset, and no beat is
taken into logic that is in reset. In ``scan_mode`` both outputs follow the
reset pin, so that test controls the resets. The synchronizer flops are not
scanned.

What each reset clears, and what a reset of one domain alone does, is given in
the Tulameen-VFU interface, section Resets. Both minimum lengths are 4
``ring_clk`` periods (40 ns), derived as follows.

- ``rst_n``. The main output clears the core's handshake halves within four
  ``clk`` edges of the pin falling (3.75 ns). The ring side must see them at
  0 before the core leaves reset, which takes at most 3 ring periods more.
  3.75 + 30 = 33.75 ns fits in 40 ns. The early-to-main edge and the one edge
  of synchronous reset that clears all pipeline stages fall inside the same
  time.
- ``ring_rst_n``. Four ring periods give at least two ring edges at which the
  first stage captures the reset, so the main output asserts even when one
  capture resolves late. The core sees the ring's halves at 0 for far longer
  than the four core cycles that it needs.

After a core reset the core is unconfigured. It keeps all lanes enabled,
holds ``fill_ready`` low and returns a miss for each update until a copy with
``configured`` (``CONTROL`` bit 31) set lands. A ring reset alone clears
``configured``, so the core ignores the copies and keeps its last
configuration until software configures the node again. ``BAND`` and ``CAP``
reset to 127 and 255 and store 1 for a written 0, so a copy never carries an
illegal value.


Scan
----

Every flop except the reset synchronizers is swapped for a scan flop after the
floorplan and stitched after the first global placement. The chains cut the
core into strips of equal flop count from west to east, and inside a strip
the flops behind one clock gate follow one another, so that few scan links
join two branches of the clock tree (run r13). There are 17 chains:

- chains 0 to 15 on ``clk``, balanced to within one flop: 5,839 core flops in
  chains of 364 and 365 on the base, 6,415 in chains of 400 and 401 on the
  drop
- chain 16 on ``ring_clk``, all scanned ring-domain flops

A chain stays inside one clock domain, so shift needs no lockup latch.
Because ``SDFHx1`` has only an inverted output, a chain may invert, and the
shift simulation allows for it. No chain ends on the first stage of a
synchronizer, so that flop does not drive a long wire to a port and keeps its
settling time.

An ICG whose test enable is held at 1 passes no edge in the flow's timer.
The flow's constraints therefore leave ``scan_en`` and ``scan_mode`` free, and
only sign-off's ``shift`` mode sets them. The shift paths behind the clock
gates then get hold repair in the flow.


Floorplan
---------

Area
~~~~

=================================================  =============
item                                               area
=================================================  =============
standard cells and scan flops, 48,000 x 0.11       5,300 um2
payload macros, 16 x (8.36 x 28.0) = 16 x 234.1    3,746 um2
brick tables, 4 x (6.08 x 11.2) = 4 x 68.1         272 um2
macros in all                                      4,018 um2
core, 4,018 + 5,300 / 0.51                         14,400 um2
core outline at 1.5:1                              about 147 x 98 um
=================================================  =============

The core follows from the 51% utilization target: 5,300 / 0.51 = 10,390 um2
outside the macros. At 1.5:1 the height is sqrt(14,400 / 1.5) = 98 um and the
width 147 um, with the long side running west to east between the
neighbouring blocks.

Macro placement
~~~~~~~~~~~~~~~

A payload macro is 28 um tall and a quarter of the core height is 24.5 um, so
one row of macros per lane does not fit. The payload macros stand in two rows
flush with the north and south core edges. The north row serves lane 0 (west
half) and lane 1 (east half), and the south row lanes 2 and 3.

- In each lane's group of four, the macros stand in facing pairs (MY, channel,
  R0), so that the pin edges of a pair face one channel. The channel carries
  the read capture, the fusion logic and the write data.
- Each channel is sized from its contents at no more than 55% local density,
  hold buffers included, which gives about 12 um. The placed layouts fill
  the channels further, and the limit is now 80% (section Hold cells and
  channel density). A lane group then takes
  4 x 8.36 + 2 x 12 = 57.4 um, and two groups take 115 um of the row.
- The north row leaves a gap of about 14 um between its two groups. It holds
  the ring node and the fill and drain port registers under their pins. With
  the gap the north row uses 129 um of 147, leaving about 9 um at each end.
  The south row has about 32 um to spare.
- Each brick table stands in the central band just inside its own payload
  group, near the R2 registers that drive both. The band is
  98 - 2 x 28 = 42 um tall, and a north and a south table of 11.2 um each
  leave about 20 um between them.
- The central band and the west and east margins hold the rest of each lane
  (R1, R6 to R11 and the output logic).

Macros are mirrored but never rotated, because their pins lie on M4 along one
edge.

Pins
~~~~

=====  ========================================  =====
edge   ports                                     pins
=====  ========================================  =====
west   ``upd_``, lane 0 northmost                276
east   ``out_``, lane 0 northmost                388
north  ``fill_``, ``drain_``, ``ring_``          234
south  ``clk``, ``rst_n``, ``scan_``             38
=====  ========================================  =====

The east edge is the densest, with 388 pins on 98 um, one per 0.25 um or
about five M4 tracks per pin. The north pins are grouped over the gap and
spread over the macros on either side as far as needed. Their wires, and the
fill data from the gap to the macros, cross the macros on M5 and M7. Signals
route on M2 to M7, and M1 holds only the cells and rails.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps, which are the
block's supply pins. The macro supply pins are on M4 and are met by M5 straps
over the macros.

The static IR drop must stay within 3% of the supply on each rail, which is
21 mV at the typical 0.7 V at which sign-off computes it. The macros are
counted at 1.2 mW per payload macro and 0.3 mW per brick table, so
16 x 1.2 + 4 x 0.3 = 20.4 mW in all (estimate, from the typical-only SRAM
views).


Utilization
-----------

Our utilization is the area of the placed cells, taps included and spares,
fill and decap left out, over the core area outside the macros. The macros'
keep-outs count as free area. It is measured after placement repair and
before the clock tree. The clock tree and hold repair add several points on
top of it. Every level is sized and checked by this one measure.

Sign-off's ``utilisation_pct`` counts the macros too and will read about
(5,300 + 4,018) / 14,400 = 65%. A project script therefore measures our
figure, and the outline is locked as a die area. The outline is
recomputed from the first placement so that our figure reads 51%, and it is
fixed at RTL freeze.


Timing budgets
--------------

Budgets are at SS, 0.63 V, 100 C with 5% OCV, against the setup uncertainty
of 28 ps on ``clk`` and 300 ps on ``ring_clk``.

==========================  ===========================================  ===============
path                        arithmetic                                   budget
==========================  ===========================================  ===============
west pin to R1              937 - 28 - 330                               579 ps, less
                                                                         clock-path derate
R11 to east pin             937 - 28 - 375                               534 ps
fill and drain ports        937 - 28 - 420                               489 ps
macro read to R4            937 - 28 - 1.1 x 218 (access) - setup        about 600 ps
                                                                         (estimate)
fusion loop, R5 to R5       937 - 28 - 125 (clock to QN) - 35 (setup)    about 700 ps of
                            - 5% of 937                                  logic, base uses
                                                                         at most 600 ps
ring ports                  10 - 0.3 - 5                                 4.7 ns
==========================  ===========================================  ===============

The macro read figure rests on the typical-only views and includes no credit
for the early macro clock. The fusion loop is held to 600 ps in the base,
which leaves about 100 ps for the drop. The drop's extra logic is estimated at
100 to 130 ps, and the trial synthesis of its loop decides the question before
the floorplan is frozen. The select between the two prepared products for the
odd-weight halving is part of the base's 600 ps. Synthesis builds the loop
with about 250 ps in hand (``constraints/synthesis.sdc``), and R5 therefore
needed no flops of a chosen flavour. The loop placed at +97.6 ps in the frozen
build of run r11, and the drop's trial loop cost about 30 ps (run r10). The
drop as built is measured in the section Final RTL drop.

SLVT cells are at most 35% of all cells. RVT and LVT carry most of the logic,
and the multiply is spread over R2 to R4 so that it needs no SLVT.


Final RTL drop
--------------

The drop makes class counts rise by the update's confidence (up to 15 per
update), halves all three counts together when one would pass 31, and puts
the runner-up class and its confidence into the reserved field of the record.
The count field is already sized for it. We allowed about 4,000 cells,
which gives (48,000 + 4,000) x 0.11 / 10,390 = 55% in the same outline.

As built, the drop adds logic inside existing stages only, and the latency
stays at 10 with R10 spare:

- R4 registers the confidence and whether it is 0.
- R5 forms, beside the class compare, each entry's count plus the
  confidence, its half, and its half plus the confidence, with the test for
  passing 31. The matched entry takes its halving from its own sum, so only
  the other two entries wait for the joint decision.
- R6 selects the runner-up beside the top entry, R7 clears an empty
  runner-up's class and cuts its confidence product, and R8 sums it.

The drop's RTL is a patch in ``eco/`` that make applies to a copy of the
sources, and its flow reads the base's floorplan DEF for the outline, pins,
macros, taps and grid. Its sign-off configuration holds ports, pins, pin
order and outline to the base's final layout, and a project check holds the
macros and the supply wires and vias to it.

==============================  ==============  ==============
figure                          base            drop
==============================  ==============  ==============
cells after synthesis           27,742          30,317
loop slack at synthesis         +209.3 ps       +211.9 ps
utilization after placement     51.4%           55.9%
loop slack after placement      +96.9 ps        +177.5 ps
loop slack after routing, SS    +127.8 ps       +129.0 ps
==============================  ==============  ==============

The routed loop figures come from the flow's extraction of runs r13 and r14,
the others from the flow's reports of the same runs unless marked.


RTL freeze
----------

The base RTL is frozen at commit ``9563691`` with the outline below (run r11).
Later RTL changes need a reason from a report, a review or a failing test, and
the final RTL drop keeps this outline, the pins, the macro placement and the
power grid.

====================  ====================================================
item                  value
====================  ====================================================
die                   144.612 x 96.390 um (13,939 um2), 1.50:1
core                  142.452 x 94.230 um (13,423 um2), 1.08 um margin
macros                4,018 um2
placed cells          4,833 um2 with taps, after placement repair
utilization           51.4% by the definition above, 65.9% by sign-off's
                      ``utilisation_pct`` at placement, 68.7% after routing
====================  ====================================================

The measured cell area is about 9% below the estimate of the Floorplan
section. The full-size RTL maps to about 28,000 cells rather than 48,000,
but its cells average 0.17 um2 rather than 0.11. The outline was sized for 51%
from the placement of run r06 and fixed there, so the core is smaller than the
147 x 98 um that the estimate gave.

Counter freeze ECO
------------------

From release 1.9, revision 3 is laid out from its RTL like the drop
(section Revision 3 laid out anew). This section and the sections Revision 3
from spares and Wiring of the metal-only change describe the ECO that made
it in releases 1.1 to 1.8. Its make include (``eco/freeze_flow.mk``), its
scripts and its generated sign-off files stay in the tree, are no longer
read, and run at commit ``7c1e146``.

Revision 3 (level ``vfu_eco``) adds the counter freeze of the interface
specification to revision 2 as a functional ECO on the drop's routed and
signed-off database. The drop's RTL, patches and scripts stay as they are, so
make still rebuilds ``vfu_drop`` exactly. The RTL and bench changes are
patches in ``eco/freeze/`` that make applies after the drop's to a copy of the
sources.

The change is small in logic. The ring node gains a ``freeze`` flop and one
more bit of the configuration snapshot, the core gains its copy of
``freeze``, each counter's enable and clear term takes ``!freeze_q``, and the
ID read mux changes one constant bit.

We make the change where the new logic first differs from the layout's and
keep the layout's logic behind those points (rectification), so that the ECO
touches a few cells and nets and a later metal-only ECO could take a patch of
the same size. The patch finder (``flow/eco_rectify.py``) works as follows:

- The patched RTL is synthesized alone. The finder simulates the new netlist
  and the drop's final netlist with the same random register and port
  values, biased per bus so that long carry chains are driven both ways, and
  finds the register inputs whose function differs from the layout's. Bits
  of a changed bus are tried again with 16 times the patterns.
- Each net in the layout's cones of those inputs is a candidate point. Its
  loads that lead to changed inputs alone are forced to 0 and then to 1, and
  for each pattern we note which value gives the new function. A net is a
  point if one value does so on every pattern where the value matters. Loads
  that also reach an unchanged input never move.
- Points that serve the most changed inputs are taken first, then the
  cheapest fix, then the point nearest the cone inputs. No input is served by
  two points, so no two fixes meet.
- The function at a point is made by one gate over the point, a new register
  and up to two nets of the layout. A net that already carries the function
  is used as it is, and a missing complement costs an inverter, which is
  shared where it inverts a new register. A fix is found on the first
  patterns and must also hold on the wide ones, since a decoded select has
  few care patterns.
- A new register takes the logic of a layout register in the same module
  whose input differs only in a few leaves (the ring node's ``freeze`` beside
  ``configured_q``). Only the gates that see those leaves are copied. An
  input that neither method serves is copied from the new synthesis down to
  nets that the layout has with the same values.
- The layout with the patch applied is simulated against the new synthesis
  at every register input and output port on both pattern sets, and the
  finder refuses a patch that differs anywhere (``make eco-patch-check``).
  Random patterns are not a proof. Sign-off's equivalence check of the final
  netlist is.

For revision 3 the finder takes ten points and writes 18 gates:

.. list-table::
   :header-rows: 1

   * - change
     - fix
     - gates
   * - eight counters, 256 inputs
     - each event net gated with the core's ``freeze_q``: an AND2 after the
       event's inverter (five), or an OR2 on the event register's output
       with one shared inverter (three)
     - 9
   * - ``CONTROL`` bit 30 read-back
     - OA31 in the bit's read mux, with the ring node's ``freeze_q``, the
       ``CONTROL`` select and the reset
     - 1
   * - ``ID`` bit 8 (revision 0x03)
     - AND2 in the bit's read mux with a net of the ``ID`` select
     - 1
   * - ring node ``freeze_q``
     - ``configured_q``'s logic, with data bit 30
     - 2
   * - ``config_hold_q[28]``
     - the logic of ``config_hold_q[15]`` (the snapshot of enable bit 0,
       also written by ``CONTROL``), with ``freeze_next``; the inverter of
       data bit 30 is shared with the ring node's ``freeze_q``
     - 4
   * - core ``freeze_q``
     - copied from the new synthesis
     - 1

In releases 1.1 and 1.2 the ECO stage applied the patch with new cells.
Release 1.3 makes the same patch from the drop's spares instead (section
Revision 3 from spares), and that stage was retired with it:

- It reads the drop's database with the parasitics of its sign-off and
  creates the new registers before the constraints are read, so that their
  register patterns take them in. It adds the gates, moves the points' loads
  to them and sweeps gates that are left without a load.
- New cells start at the mean of their connected pins. A new register takes
  the clock leaf, scan enable and chain place of the nearest layout register
  on the same clock. It is inserted after that register, never at a chain's
  end.
- Every cell of the layout is locked while the new ones are legalized, and
  held from repair, so repair sizes and buffers new cells alone. The stage
  stops if a cell of the layout changed size. The margins (10 ps setup, 8 ps
  hold) stay below the slack of every untouched path at sign-off (+30.3 ps
  and +12.8 ps), so untouched paths are not repaired.
- Only the nets whose pins changed lose their wires, and incremental global
  and detailed routing route them again. Fill is restored.

The ECO's targets came from the patch before the layout run, in the sign-off
configuration written by ``flow/eco_frozen.py``. The router reroutes more
nets than the stage lists, because detailed routing rips up neighbours where
a new wire or pin meets them. In run r16 sign-off counted 2,196 rerouted nets
against 1,357 listed, 1.62 for each. A patch of a few gates has short nets
with proportionally more neighbours at their ends, so the limit allows twice
that ratio.

=================  ================================================  =====
figure             limit                                             value
=================  ================================================  =====
cells added        the patch's 18 gates and 3 registers              21
cells removed      gates that the patch leaves without a load        0
cells resized      none, repair sizes new cells only                 0
cells moved        none, the layout's cells are locked               0
nets rerouted      the patch's 51 touched nets, 3.24 for each        166
=================  ================================================  =====

Revision 3 laid out anew
~~~~~~~~~~~~~~~~~~~~~~~~

The handshake and marker mend of release 1.9 changes the shared RTL, so the
drop is laid out again and its masks change. The spare ECO on the drop's new
layout failed in run r42. The router shorted two branches on a spare AO21
whose ``B`` pin another net's M2 and M3 wiring boxes in. With that spare set
aside, the final layout kept six router faults. One was a short: the router
had left a branch's anchor landing, which the kept wiring still holds, and
routed another new net through its space. The others were spacing, end of
line and minimum-area faults at the cut ends of touched nets. Neither fault
of the wiring rule had shown on the drop's earlier layout.

Revision 3 is therefore synthesized from its RTL (the drop's with the
freeze patches) and laid out by the flow of every other level, with the
drop's level settings, on the base's floorplan. Its sign-off configuration
holds ports, pins, pin order and outline to the base's final layout, as the
drop's does, and the frozen floorplan check holds its macros and supply
grid to it. It now has a placement, scan chains and spare cells of its own,
and a later change to it can again be made from its spares.


1,200 MHz grade
---------------

Level ``vfu_1200`` is revision 3 closed at 0.833 ns for the chip variant with
LPDDR5X-9600 memory. It is a new implementation from RTL on the base's
floorplan (outline, pins, macros, taps and supply grid), not an ECO, and the
released levels keep their sources and layouts. Its RTL and bench are
revision 3's with the patches in ``grade/``, which set the speed grade field
of ``ID`` to 1. The clock is set once, in ``constraints/func_1200.sdc`` for
sign-off and ``constraints/flow_1200.sdc`` for the flow, each of which sets
``clk_period`` before it reads the common file.

Budgets at 0.833 ns keep the port delays in absolute terms, so every port
path loses the full 104 ps:

==========================  ===========================================  ===============
path                        arithmetic                                   budget
==========================  ===========================================  ===============
west pin to R1              833 - 28 - 330                               475 ps
R11 to east pin             833 - 28 - 375                               430 ps
fill and drain ports        833 - 28 - 420                               385 ps
fusion loop, R5 to R5       833 - 28 - 125 (clock to QN) - 35 (setup)    about 600 ps of
                            - 5% of 833                                  logic
==========================  ===========================================  ===============

The release 1.1 analysis of the R6 to R7 distance product found it 104 ps
short of 0.833 ns, but that was the netlist synthesized for 0.937 ns, which
synthesis had no reason to make faster. The trial (run r19) synthesized
revision 3 unchanged at 0.833 ns, with the loop bound of
``constraints/synthesis.sdc`` now taken 228 ps inside whichever period is
set, and placed it on the base's floorplan. It met timing at placement and
after routing, in every class of path, for 0.5% more cell area than the drop.
The fusion loop had +79.1 ps at placement, and +124.8 ps in the grade's
sign-off (run r20). We therefore keep the pipeline and the latency of 10
cycles. The four spare
cycles against the limit of 14 stay unused, and the chip needs no new latency
for the grade.

The grade's SRAM power for the IR drop is the specification's 1.2 and 0.3 mW
per macro scaled to 1,200 MHz (1.35 and 0.34 mW).


Spare cells and decoupling capacitance
--------------------------------------

From release 1.3 every laid-out level (``vfu``, ``vfu_drop``, ``vfu_1200``)
carries spare cells for metal-only changes and decap cells beside its
sharpest switching loads. Up to release 1.8 ``vfu_eco`` inherited both from
the drop and was made from the drop's spares (section Revision 3 from
spares); from release 1.9 it carries its own. The outline,
pins, macros, taps and supply grid stay as frozen.

Spare cells
~~~~~~~~~~~

What the spares must cover follows from the late changes this block has
already taken:

- The final RTL drop (revision 2) changed the lanes' datapath in R4 to R8:
  sums, compares and selects, about 2,600 cells in all. A change of that size
  needs new base layers whatever spares the layout holds. What a spare
  cluster can take in these stages is a one-bit fix of the same kind: an
  inverted select, a wrong carry-in, a missing qualifier. That takes an XOR2,
  a 2:1 select (AO22 or OAI22 with an inverter), and NAND2, NOR2, AND2 and
  OR2 gates.
- Revision 3 changed enables and read-back. It took 18 gates (4 INV,
  6 AND2, 3 OR2, one each of OA31, OAI22 and AO221, and 2 AO32) and three
  flops, one on ``clk`` and two on ``ring_clk``. Ten gates and the ``clk``
  flop sit within about 10 um of the core's counters, and the rest in the
  ring node. Control changes therefore bunch in the core registers and the
  ring node, and need more than one gate of a type in one place.

A spare cluster holds these cells:

==============================  =====  =========  ==================================
cell                            count  inputs     use
==============================  =====  =========  ==================================
``INVx2``                       2      low        complements, select inverters
``BUFx2``                       1      low        a repeater for a timing repair
``NAND2x1``, ``NOR2x1``         2, 2   high, low  any function, in two levels
``AND2x2``, ``OR2x2``           2, 2   high, low  enables and qualifiers
``AO21x1``, ``OA21x2``          1, 1   low, high  AND-OR terms; AND2 or OR2 with a tie
``AO22x1``, ``OAI22x1``         1, 1   low, high  2:1 selects, read-back mux bits
``XOR2x1``                      1      low        sum and parity bits
``SDFHx1`` on ``clk``           1      D low      a new register
``TIELOx1``, ``TIEHIx1``        1, 1   --         the cluster's constants
==============================  =====  =========  ==================================

The gates are LVT, so that a spare is no slower than the logic it joins; the
flops are the RVT scan flop of the rest of the design. Gates that no list
entry matches are decomposed into these: an OA31 is an OR2 into an OA21, an
AO32 an AND2 into an AO22, and an AO221 an AO21 into an AO21. With the
cluster's ties, an AO21 with its B input low is an AND2 and an OA21 with its B
input high an OR2, so a cluster can serve four AND2 or four OR2 terms.

Placement is a rule on the placed logic, applied by the stage after the first
global placement:

- The core is cut into a grid of 7 x 5 tiles of about 20 x 19 um. Each tile
  that holds at least 10 um2 of placed cells gets a cluster at the area
  centroid of those cells. All 35 tiles qualify on every level, so every
  lane's fusion and normalizer logic, the counters, the ring node and the
  fill and drain logic have a cluster in their own tile.
- A tile that holds 10 or more registers of the core registers or the ring
  node gets a second copy of the gates, since control changes bunch there.
- A tile that holds 10 or more ``ring_clk`` registers also gets an
  ``SDFHx1`` on ``ring_clk``.
- A cluster is legalized within 12 um of its centroid. Cluster centres lie
  6 to 25 um apart, and every logic cell has each spare type within 35 um
  (Manhattan) of it; the cells farthest away are the port buffers in the
  core's corners, up to 32.7 um away on the base (run r23). 35 um of M2 and
  M3 adds about 7 fF, 10 to 15 ps at SS for these drives. A spare moves both the net into a gate and the net
  out of it, and a decomposed gate adds a level, so a path through the
  change can lose 20 to 40 ps; the revision 3 paths had +30 ps at the
  drop's sign-off, and the change's own run measures them.
- The ring node's 375 registers fill four tiles above the count on every
  level, so each level has four ``ring_clk`` spare flops. The floorplan
  check holds every scanned ``ring_clk`` register to one within 35 um. The
  reset synchronizer's flops are not held to it, since a change adds no
  register there.

Each cluster has its own ``TIELOx1`` and ``TIEHIx1``, and every gate input
is tied to one of them, never to a rail, so that a metal change cuts a short
tie wire and no rail. Gates rest at a constant and their outputs stay open.
A tie drives 21 inputs, or 41 where the gates are doubled. The kit's tie
cells carry no load limit, and the constraints set no fanout limit.
The gates, the ties and the tie nets are ``dont_touch``, so repair neither
removes nor sizes them.

A spare flop is connected before the clock tree is built: clock to the clock
port net, scan enable to ``scan_en``, data to the tie-low net. The tree builder
makes it a sink on a free-running branch, and the stitch stage chains it
with the flops around it. A change that uses it moves only its data input and
adds loads to its output, so the clock tree, its sinks and the scan chains
stay as they are. The flops are not ``dont_touch``, since the tree builder
stops on a ``dont_touch`` sink. Repair may size them, which is harmless.

The spare flops have no reset, as no scan flop of the kit has one. The
design's resets are synchronous, so a new register takes its reset as
gates in front of D. A new register that the RTL puts behind a clock gate
is made on a free-running spare flop with its enable as a hold select in
front of D (an AO22 or OAI22 and an inverter of the same cluster), as
synthesis maps an enable register, so the frozen clock tree needs no new
branch. Revision 3's new registers are all of that kind.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty has no view of its decap cells, so their capacitance was
measured on the kit's transistor netlists (run r22). A ``DECAPx10`` gives
about 5.4 fF at TT, about 17 fF/um2. Each decap cell lies within the radius
of its load, measured from the cell's nearest edge.

The charge switched each cycle follows from release 1.2's power at TT
(run r21, an estimate): 26.0 mW of logic switching at 0.7 V and 1,067 MHz is
C = P / (V^2 f) = 50 pF a cycle, 11.2 pF of it in the clock network. The
SRAMs, counted at the specification's 1.2 and 0.3 mW a macro, switch about
2.3 pF and 0.6 pF each. Explicit decap is not meant to hold a whole cycle's
charge: the grid, the package and the idle cells' own capacitance carry
most of it, and a droop analysis is not part of sign-off here (only static
IR drop is). It goes where the current steps are sharpest, in these shares:

=====================  ===================================  =============  ========  ========
load                   share                                sites within   per load  in all
=====================  ===================================  =============  ========  ========
clock tree drivers     the tree's switched capacitance       4 um           15 fF     11.0 pF
                       (11.2 pF over 700 to 760 drivers)
SRAM clock and data    10% of each macro's switched          6 um           15 fF     3.2 pF
pins                   capacitance (3.9 pF in all), over
                       its clock pins and every 8th data
                       pin, as far as the free sites reach
fusion loops (R5)      10 fF a register, as far as the       6 um           10 fF     1.4 pF
                       free sites beside the R5 registers
                       reach on the densest level
=====================  ===================================  =============  ========  ========

The decap stage runs after global routing and before detailed routing, so
the router sees the cells and no wire has to give way to them later. It
takes the free sites nearest each load, largest cell first, and gives each
cell the threshold flavour of its neighbour, so that the implant layers run
on. The totals in the last column are the targets that the floorplan check
holds each level to. The clock total allows for the drop's tree, which has
the fewest drivers (11.1 pF placed, run r23). The SRAM and loop totals are
below what the shares
would give, because the channels beside the macro pins and the R5
registers are the densest parts of the core and have few free sites left
at 51 to 57%; they are what the densest levels hold there (3.26 pF of SRAM
decap on the 1,200 MHz grade and 1.46 pF of loop decap on the drop, run
r23). Decap, like fill, stays out of our utilization.

Utilization
~~~~~~~~~~~

The spares would add about 0.8 points to our utilization on every level,
so the measure (section Utilization) leaves them out. The floorplan check
holds the base and the derivative to 51% and the drop, the grade and
revision 4 to 55%, each within 3 points. The figures after placement
repair, with and without spares, are given in run r23 for each level.

Revision 3 from spares
~~~~~~~~~~~~~~~~~~~~~~

``vfu_eco`` is made again on the drop's routed layout, now with spares, as a
metal-only change. The patch finder is unchanged, so the patch's function is
the same as in section Counter freeze ECO. A second step maps it onto spares:

- Each gate of the patch becomes a free spare of its type, or the
  decomposition above, at the nearest free spare to the centroid of the
  pins it joins. Inputs that the mapping leaves over go to the cluster's tie
  of the value that gives the patch's function.
- Each new register becomes the nearest free spare flop of its clock.
- Nets that the patch touches keep their wiring and are changed by the
  rule of section Wiring of the metal-only change, on M2 to M4, while every
  other net is held as it is. The sign-off configuration holds
  ``base_layers``, the clock tree, ports, pins and outline, and in
  ``layers`` M5 to M7 and V4 to V6. Until release 1.3 the touched nets lost
  their whole wiring and were routed again, which changed every layer that
  they ran on (run r24).
- The targets are 0 cells added, removed, resized and moved, and the nets
  that the patch touches rerouted: the spares' tie nets, the patch's own
  nets and the nets whose loads it moves.
- A timing repair after the change may use spares (a free buffer or an
  inverter pair) or a new route only.

If a part of the patch can't be made from spares within reach, the run
record says which part and why, and the spare rule changes, never the patch.


Revision 4
----------

``vfu_lp`` is revision 4: revision 3's function (the drop and the counter
freeze) with the SRAM clocks gated, power and area recovered, and the early
reset output of the core made to meet the MTBF bar. It runs at 1,067 MHz
(``clk`` 0.937 ns) and is synthesized and laid out anew on the base's
floorplan, with the base's outline, pins, pin order, macro placement and
supply grid held as the 1,200 MHz grade holds them. Its RTL is a patch of
revision 3's. ``vfu_eco`` stays the tapeout revision, and ``vfu_lp`` is the
stepping after it. Its power bound is 95.0 mW at TT on the workload, against
155.2 mW for revision 3 (run r25, an estimate).

SRAM clock gating
~~~~~~~~~~~~~~~~~

The macro views charge 1.345 pJ on every rising and every falling edge of
each clock pin, with no condition on the enables. At 1,067 MHz a clock pin
therefore costs 2 x 1.345 pJ x 1.067 GHz = 2.87 mW whether its port is used
or not, 5.74 mW for a payload macro (read and write clocks) and 2.87 mW for
a brick table. In revision 3 that is 103.5 of the 106.5 mW that the 20
macros draw on the workload, and sign-off adds the specification's 1.2 and
0.3 mW for each instance (20.4 mW), which gives the 126.9 mW of macro power
in run r25.

Each of the 36 macro clock pins gets its own gate behind ``vfu_clock_gate``:

- ``u_read_gate`` and ``u_write_gate`` in ``vfu_voxel_ram``, enabled by the
  bank's ``read_enable`` and ``write_enable``, and ``u_gate`` in
  ``vfu_brick_ram``, enabled by the table's ``enable``. These are the
  macro's own port enables, which already take the fill and drain engine's
  accesses (``engine_voxel_read``, ``engine_voxel_write``,
  ``engine_table_read``, ``engine_table_write``), so a gated port misses no
  access. A macro that sees no edge does what it does with its enable low,
  which is nothing, so the function is unchanged.
- The test enable is ``scan_en``, as on the lane gates. In shift every
  macro clock runs, as in revision 3, and in capture the macros are clocked
  by their enables as in function. The macros are not in the chains, so
  neither mode needs more.
- The RTL instantiates the small gate of the wrapper. A 25 fF macro clock
  pin is too much for it (about 200 ps of slew at TT against sign-off's
  60 ps), so the layout flow gives the 36 gates that drive a macro pin
  alone the kit's strongest one, ``ICGx8DC_ASAP7_75t_SL``, at the scan swap.
  Its tables give 74 ps of slew and 46 ps of delay into 28 fF at SS, while
  the extracted layout of the trial reads 30 ps at every gated pin at SS,
  within the tree's 50 ps target. The clock tree check holds every SRAM
  clock pin to that target at each corner.
- The enable is launched by a reset register on a free-running branch
  (``r2_read_bank``, ``r5_write_bank``, ``r2_valid`` or the engine's
  request registers) through one or two gates. It must set up at the gate's
  clock pin, which the tree reaches about 95 ps ahead of the register mean
  (the 50 ps lead and the gate's delay). The lane's own enables therefore
  have 937 ps less that 95 ps, the 28 ps of uncertainty, the launching
  register's 50 ps and the gate's setup of about 35 ps, or about 730 ps.
  The engine's enables come from the fill and drain engine across the
  core and are the tightest. The enables are timed as their own path class.
- Each gate has one net to its macro pin, so the placer puts it beside the
  macro's pin edge (within 4.2 um of the pin in the trial).
- The macro lead of 50 ps (section Clock gating) stays on the macro pin. The
  tree builder sees the gate's clock pin as a sink and builds the lead there,
  the gate's own delay included, so the gated pins keep the lead and its
  tolerance at SS.

The workload reads each payload bank in 24.7% of its cycles and writes it in
24.3% (a simulation of the RTL workload: 742 reads and 728 writes a bank
over the 3,000 cycles of the stretch, on average), and each brick table is
enabled in every cycle, because R2 looks it up for every update. Gated, the
payload clocks cost 16 x 2.87 mW x (0.247 + 0.243) = 22.5 mW in place of
92.0 mW, and the brick tables stay at 11.5 mW. With the macros' leakage
(2.6 mW) and the specification's 20.4 mW, macro power falls from 126.9 to
about 57.0 mW. The gates themselves add a few tenths of a milliwatt, so
revision 4 should come to about 86 mW against the bound of 95.0 mW.

These figures rest on the abstract views and their typical corner, so they
are estimates. A compiled SRAM that gates its own clock by its enable would
draw less than its view says in revision 3, and the saving from our gates
would then be smaller than the 69.5 mW given here.

Logic power
~~~~~~~~~~~

Revision 3's power outside the macros is 28.3 mW (run r25, TT, workload,
an estimate). By sign-off's groups it is 13.0 mW sequential, 9.4 mW
combinational and 5.8 mW clock network. By kind of instance
(``power/instances.tsv``):

===========================  ========  ========  ======================================
kind                         cells     mW        recovery in revision 4
===========================  ========  ========  ======================================
registers                    6,798     12.95     none (see below)
combinational logic          23,622    7.38      none
clock tree buffers           663       5.76      none
repair buffers               1,238     0.88      follows the hold classes
port buffers                 934       0.60      none
hold cells                   1,754     0.57      classes fixed at their cause
clock gates                  36        0.09      36 more, about +0.3 mW
spares                       782       0.05      none
===========================  ========  ========  ======================================

The largest consumers are the lane pipeline registers (R7 with 916 flops
draws 1.9 mW, R6 1.6 mW and R4 1.4 mW) and the clock tree that drives them.
The data registers from R2 to R10 are already gated by the valid of the
stage before, but the workload keeps every stage valid in every cycle, so
their gates save nothing on it. The other candidates bring little:

- Registers that no gate covers are the valid, hit and tag flops, the port
  registers and the fill and drain entries (about 2,100 clock pins). The
  port registers must stay on free-running branches (section Clock gating).
  The largest other group, the 384 fill and drain entries (0.5 mW), could
  be gated by their write enables for about 0.4 mW. That is an RTL change
  for a gain inside the error of the estimate, so it is left out.
- The tree's 5.8 mW is mostly the register clock pins that it drives. A
  shallower tree with larger clusters would save a few percent of it and
  raise the leaf slew toward the 50 ps target, so the tree is kept.
- Sign-off takes power at TT, where the logic's leakage is 0.04 mW in all.
  Moving cells with slack to a slower threshold flavour would not show in
  the figure, although it matters at SS (about seven times TT).
- The hold cells draw 0.3 uW each. Their classes are fixed at the cause
  below for their area, and the power follows.

The logic therefore stays near 28.5 mW, and the bound is met by the SRAM
clocks.

Hold cells and channel density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hold cell of revision 3's layouts was traced (``make hold-trace``) to
its start and end, its mode, the corners where its path missed the margin
and the slack that the repair saw. The drop's layout of release 1.7 (run
r38) held 1,754 hold cells (145.3 um2): 1,229 from the repair after the tree
and 525 from the repair at global routing. They fall into four causes.

- Input ports into R1 and the fill port registers (802 and 193 cells after
  the tree, median -32.3 and -24.9 ps before repair, at FF and SS). The
  minimum input delay of 0 ps counts from the early, derated arrival of the
  reference register and is captured at R1's late arrival. The derate
  spread (24 ps at FF, 43 ps at SS), the 8 ps of uncertainty, the flop's
  hold time and the 12 ps margin exceed the 10 to 19 ps through the input
  buffer, although R1 sits within 5 ps of the mean. Revision 4 clocks these
  341 registers 20 ps ahead of the mean (``port_register_lead``), which the
  port register window of 46.9 ps allows.
- Ends that already met the margin (about 90% of the cells at global
  routing, 343 of 390 on register-to-register ends). The repair pads ends
  with up to twice the margin. Revision 4's repairs act only on ends that
  miss the margin, in both stages. The global-route estimate is not
  pessimistic: against the final extraction its median error is +0.1 ps and
  its worst -7.5 ps, so the margin of 12 ps stays.
- One cell per end where the repair could only add buffers. Revision 4
  opens the kit's delay cells ``HB1xp67`` to ``HB4xp67`` to the hold repair
  alone, so that one cell gives the delay of several buffers.
- Shift paths between neighbouring scan flops (100 to 156 cells a repair),
  where QN drives SI directly and the two flops sit on branches that part
  near the root, and scan-in ports into chain heads (28 to 45 cells, the
  port effect above). Neither is fixed in revision 4. Stitching by clock
  leaf after the tree would take the first to about 30 cells.

On the drop's own database the first three fixes took the hold cells from
1,754 to 191 (12.4 um2) with hold and setup unchanged at global routing.
Revision 4 itself holds 224 hold cells (14.5 um2), 155 from the repair
after the tree and 69 at global routing, and none on the update ports
(run r28).

The channels between facing payload macros are not filled by hold cells.
The placer packs them to 54 to 74% before the tree, because the channel
logic sits between the macro pins that it serves and the placement target
is 70%, and the tree and the repairs add 1 to 5 points. The 55% of section
Macro placement was the sizing assumption for a 12 um channel, not a
routing limit. Every level routes with no global-route overflow and no
router violation at up to 79.5% (the drop's lane 0 banks 2 and 3), so we
set the limit anew at 80%, the placement target and 10 points of tree and
repair. A partial placement blockage of 55% over the channels was tried on
revision 4. The placer treated it as a full blockage (8% in the channels)
and setup at global routing fell to -178 ps, so it was dropped.

Each level's hold design, with its hold cells in the final layout by the
classes of ``make hold-report`` (scan shift, port to register, SRAM
inputs, other). Every level clocks its SRAM pins 50 ps ahead of the
registers (``macro_lead``). A fixed port cell is the ``HB4xp67`` of
section Hold at the update and fill ports, on the update, fill and
scan-in ports; a resized port buffer is one that the repair may turn
into a delay cell.

.. list-table::
   :header-rows: 1
   :widths: 10 12 9 12 14 11 10 22

   * - level
     - SRAM clocks
     - port register lead
     - port inputs
     - hold repair cells
     - repair acts on
     - scan chains
     - hold cells (run)
   * - ``vfu``
     - free-running
     - 0 ps
     - buffer
     - buffers
     - ends within twice the margin
     - by location
     - 1,817: 224 / 1,050 / 4 / 539 (r42); 1,287 in r38
   * - ``vfu_drop``
     - free-running
     - 0 ps
     - buffer
     - buffers
     - ends within twice the margin
     - by location
     - 1,357: 206 / 819 / 11 / 321 (r42); 1,754 in r38
   * - ``vfu_eco``
     - free-running
     - 0 ps
     - buffer
     - buffers
     - ends within twice the margin
     - by location
     - 1,702: 302 / 837 / 10 / 553 (r42); the drop's 1,754 in r38
   * - ``vfu_1200``
     - free-running (revision 3's RTL)
     - 20 ps
     - fixed delay cell
     - delay cells, in setup repair too
     - missed ends only
     - by clock leaf
     - 118: 49 / 6 / 3 / 60 (r42); 89 in r40
   * - ``vfu_lp``
     - gated in the RTL
     - 20 ps
     - buffer, resized by the repair
     - delay cells
     - missed ends only
     - by location
     - 234: 133 / 42 / 0 / 59 (r42); 224 in r38
   * - ``vfu_x2``
     - gated in the RTL
     - 20 ps
     - fixed delay cell
     - delay cells, in setup repair too
     - missed ends only
     - by clock leaf
     - 332: 45 / 6 / 0 / 281 (r42); 143 in r38
   * - ``vfu_1333``
     - gated in the RTL
     - 20 ps
     - fixed delay cell
     - delay cells, in setup repair too
     - missed ends only
     - by clock leaf
     - 151: 101 / 6 / 1 / 43 (r42); 197 in r40

The speed grades take these layout settings in release 1.8 (design review
RV-23). The 1,200 MHz grade has revision 3's RTL and so no SRAM clock
gates; every other line of its design is a layout setting and applies to
it. The port to register class counts every input port; in the grades it
holds the ring inputs, ``drain_ready`` and ``scan_mode``. In release
1.8's layouts the scan-in ports into the chain heads took 8 cells on the
1,333 MHz grade and 2 on the 1,200 MHz grade (scan shift class): the heads
are not port registers and have no lead, so the fixed cell leaves them a
few picoseconds under the margin at FF (run r39). Release 1.9's layouts
were counted by class only (run r42). The derivative's other class moved
from 72 to 281 cells with its new placement, as its register classes have
before.

Reset synchronizer
~~~~~~~~~~~~~~~~~~

The early output of ``u_rst_sync`` has one stage of resolution time
(782 ps at 1,067 MHz) where the bar needs 950 ps (section Synchronizer
MTBF). In revision 4 the core's synchronizer has four flops
(``vfu_reset_sync`` with ``STAGES`` at 4). The early output is taken from
the third flop and the main output from the fourth, so the early output has
two stages (1,564 ps) and the main output three. The ring's synchronizer
keeps three flops, since its early output is not used and its main output
meets the bar by far.

The core's reset edges move by one. The port handshakes are cleared at the
fourth edge after the pin falls and all other logic at the fifth, and the
first update or fill beat after the pin rises is taken at the fifth edge.
The interface specification gives these counts for revision 4, and the
minimum low time of 40 ns (about 42 core periods) is unchanged. Revision 4's
``ID`` reads revision 0x04 with the speed grade field at 0.

Wiring of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 revision 3 took off the whole wiring of each of its 56
touched nets and routed them again on M2 to M5. That wiring reached M7, so
the change altered every metal and via mask from M1 to M7 (13 masks), which
is what a change from spares exists to avoid (design review RV-13). From
release 1.4 the change keeps each touched net's wiring:

- A net that gains a load (a spare's input) gets a new branch from its
  existing wiring, at the net's kept pin nearest to the new load. The
  branch starts from that pin's own landing.
- A load that moves to a spare's output is cut from its old net at the
  lowest layers next to its pin: the via onto the pin, the M2 landing that
  then ends free, and any via or short M3 jog that would then stand alone,
  to avoid minimum-area and access faults. An M3 run goes too where its via
  above sits inside a kept M4 wire. The rest of that branch stays on the
  old net as an open-ended stub, and the extracted parasitics carry it.
- Nets that the change makes (spare outputs and the nets between spares)
  are routed whole. So are the clusters' tie nets, which lie on M2 to M4
  only and whose M2 trunks cross the spare pins that the change takes.
- New wiring goes on M2 to M4, with V1 to V3, while every other net and the
  kept wiring are held as they are.

The change then alters M1 to M4 and V1 to V3 at most. M1 changes because
the V1 vias on the pins carry M1 enclosures. The held layers V4, M5, V5, M6,
V6 and M7 stand in the committed sign-off configuration's ``layers``. Before
sign-off, ``make eco-frozen-config`` compares the final wiring with the
drop's and fails if the layers on which a touched net's wiring differs are
not exactly the complement of that list, and a check of our own (``eco-wiring-check``) fails on any new wiring
off M1 to M4 and V1 to V3 and on any untouched net whose wiring moved. The
cells stay under ``base_layers``, and the changed nets are held to the
patch's by the ``nets_rerouted`` goal.


Derivative with 64 bricks a lane
---------------------------------

``vfu_x2`` is revision 4 with twice the brick capacity: 64 bricks a lane in a
direct-mapped table of two ``fakeram_32x46`` macros, and four
``fakeregfile_128x64`` payload banks a lane (512 voxel words). It keeps
revision 4's function, clocking, resets, SRAM clock gating, latency, ports,
port timing and power bound (95.0 mW at TT on the workload), at 1,067 MHz.
The interface specification, section Derivative with 64 bricks a lane, gives
what the chip sees. The RTL is a patch of revision 4's, and the layout is
made anew on an outline of its own.

Memories
~~~~~~~~

- Table: the index's top bit picks the macro, the low five bits address it.
  Each macro keeps revision 4's wrapper and clock gate, and only the picked
  one is enabled, for an update's lookup at R2 and for the engine's table
  accesses. A 2:1 mux by R3's copy of the top bit chooses the read word
  ahead of the tag compare at R4, and the engine's read data is chosen by
  the engine's own registered bit.
- Payload: the bank address grows to seven bits, ``{index, offset[2]}``.
  The 128-word view has the 64-word one's pins with one more address bit,
  the same clock-to-output (218 ps at its only corner, typical) and the
  same energy per clock edge (1.345 pJ). Both are estimates, and so is
  every slack and power figure that rests on them. Hold at FF on the read
  outputs uses the typical clock-to-output with the 10% derate.
- Valid flops: 64 a lane. The engine's index has six bits; the header's
  bit 8 carries the top one.
- 24 macros: 16 payload banks and 8 tables.

Outline
~~~~~~~

The outline is a 1.5:1 rectangle with the long side running west to east,
sized for 51% by the measure of section Utilization, as the base's was. The
derivative's RTL is frozen, so the cells are those placed in run r31:

================================================================  ======================
item                                                              value
================================================================  ======================
placed cells after placement repair, taps in, spares out (r31)    5,472 um2
core outside the macros at 51%, 5,472 / 0.51                       10,729 um2
macros, 16 x (8.36 x 33.6) + 8 x (6.08 x 11.2)                     5,039 um2
core                                                              15,768 um2
core at 1.5:1 with the 1.08 um margin, whole rows and sites       154.170 x 102.060 um
die                                                               156.330 x 104.220 um
die area                                                          16,292.7 um2
================================================================  ======================

The core has 378 rows and 2,855 sites (15,734.6 um2), so the measure reads
5,472 / 10,695.6 = 51.2% if placement repair gives the cells of run r31
again. The trial before routing measures it on this outline, and the
outline is refined once from that placement only if the figure misses 51%
by more than a point. It is then fixed and joins the sign-off goals as a
die area.

Release 1.5's outline (core 160.272 x 106.110 um, die 17,586.5 um2) was
sized at 51% of the rows, with the keep-outs taken out as well, which reads
45.7% by our measure. The new die is 7.4% smaller. The keep-outs stay free
area in the measure, so the cells fill about 57% of the rows, as revision
4's do on the base's outline.

Macro placement
~~~~~~~~~~~~~~~

The data flow is the base's (updates in from the west, records out to the
east, the fill and drain engine and the ring at the north edge), so the
base's arrangement is kept:

- Payload rows flush with the north and south core edges, lanes 0 and 1 in
  the north row (west, east), lanes 2 and 3 in the south row. Each lane's
  four banks stand in two facing pairs (MY, channel, R0), back to back.
- Channels stay 12 um wide. A pair's channel holds the read capture, the
  fusion logic and the write data of two banks, whose pin sets are the
  64-word macros' with one more address bit, so its contents barely change.
  The 128-word view spreads its pins over 31.8 um of its 33.6 um edge
  (25.7 of 28 um for the 64-word one), so the cells at the pins spread over
  a channel a fifth longer (33.6 against 28 um), and the density there
  should fall by about a sixth against revision 4, whose channels read 60 to 74% after the tree's
  repair (run r28), while the fusion loop's wires grow by up to 6 um. The
  trial reports both. The limit stays revision 4's 80% (section Hold cells
  and channel density).
- A group takes 4 x 8.36 + 2 x 12 = 57.4 um and a row with the 14 um north
  gap 129 um of 154.2, leaving about 12.6 um at each end (15.7 um on
  release 1.5's outline) for the update and record registers of the outer
  lanes and the taps.
- The two tables of a lane stand side by side in the central band under the
  back-to-back pair of the lane's group, abutting, next to the R2 registers
  that drive them. The first table in name order (top index bit 0) stands
  west with its pins on its west edge, the other mirrored with its pins
  east, so that their pins face away from each other towards the group's
  channels. They abut because a strip of rows between two keep-outs that is
  narrower than the 5.4 um strap pitch can miss every M5 strap and be left
  without supply. Each stands 2 um off its payload row. With 33.6 um rows
  the band is 102.06 - 67.2 = 34.9 um tall (38.9 um on release 1.5's
  outline and 38.2 um in the base), and the north and south tables leave
  34.9 - 2 x (11.2 + 2) = 8.5 um between them (12.5 um on release 1.5's
  outline, 15.8 um between the base's single tables). Only the two table
  columns narrow the band, one under lanes 0 and 2 and one under lanes 1
  and 3, each two tables wide (12.3 um). Elsewhere it keeps its full
  height for the lanes' middle stages, and the west-to-east wiring of lanes
  1 and 3's updates and lanes 0 and 2's records runs on M5 to M7, over the
  tables as well, since the macros block M1 to M4 only.
- The arrangement stays the base's because the data flow has not changed:
  the smaller outline takes 4 um from the band and 3 um from each row end,
  while the channels, whose width the pin sets fix, and the north gap keep
  their sizes. The north gap, 14 um, holds the fill, drain and ring pins'
  registers and the engine, as before.
- Macros are mirrored but never rotated, as in the base.

Pins, supply grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Pins: each port on the base's edge and in the base's order along it, by
  the base's rules (section Pins): updates and records spread over the
  west and east edges (the short ones, 102 um of core), one band a
  lane; the fill, drain and ring pins at 0.144 um on M5 centred on the
  north gap between the two payload groups and spread over the back edges
  of the payload macros beside it, as in the base, where the engine and
  ring node are placed; clock,
  reset and scan on the south edge. Sign-off holds ``ports`` and
  ``pin_order`` against the base's final layout.
- Supply grid: the base's rules (section Power grid): M1 and M2 rails, M5
  and M6 straps at 5.4 um, M7 straps at 10.8 um as the block's supply pins,
  M5 straps at 2.16 um over each macro across its M4 bars. The macros count
  16 x 1.2 + 8 x 0.3 = 21.6 mW in the static drop (20.4 mW in the base), on
  a core 17% larger than the base's (15,734.6 against 13,423 um2). The
  drop depends on the local current under the M7 supply pins more than
  on the core's size; the trial's static analysis gives it.
- Clock: 40 SRAM clock pins (32 payload, 8 table), each behind its own gate
  with the strong gate master from the scan swap, with the 50 ps macro lead
  through the gate and the 50 ps slew bound at each corner, as revision 4.
  Revision 4's port register lead (20 ps) and hold repair settings hold,
  and the update and fill inputs are buffered with delay cells (section
  Hold at the update and fill ports below).
- Scan: the base's chain rules, and the chains are ordered again after the
  tree by clock leaf (design review RV-15; section Scan chains after the
  tree below).

Timing of the table read
~~~~~~~~~~~~~~~~~~~~~~~~

The table read is the one path class that the derivative lengthens. The
picked macro is clocked 50 ps ahead of the registers, its word comes out
218 ps later (240 ps with the 10% derate on the typical view), and passes a
2:1 mux selected by R3's copy of the top index bit. That register is
launched by the same edge, but its output settles well before the word, so
it fans out to the 46 mux selects off the critical input. The tag compare (33 bits) and the valid flop,
now chosen from 64 by R3's index, then meet at ``r4_hit``:

===================================  ===========
step                                 SS, ps
===================================  ===========
macro lead                           -50
clock to output, derated             240
wire from the table to the mux       about 20
2:1 mux                              about 20
33-bit compare and the hit AND       about 90
setup and uncertainty                about 50
sum                                  about 370
period                               937
===================================  ===========

The path keeps more than half the period, so the table needs no stage of
its own and the latency stays 10 edges. Each table's clock gate is enabled
by a register of its own at R2 (the decoded top bit of the update's index,
as the payload banks' read enables), or by the engine's request decoded by
the index's top bit, so the gate enables keep revision 4's budget of about
730 ps. The figures rest on the typical-only views and are estimates. The valid flop choice (a 64:1 mux
from R3's index, a flop launched at the edge) runs beside it with about one
level more than in revision 4. The payload read is unchanged apart from the
seventh address bit. The trial reports setup by path class, the table read
and the SRAM clock gate enables among them.

Power
~~~~~

The views charge 1.345 pJ on each clock edge of every macro, as the 64-word
ones. Gated, a payload bank is clocked in the cycles that read or write it
(24.7% and 24.3% on revision 4's workload), which does not change with the
depth. A table macro is clocked only for the lookups and engine accesses of
its half, so the two macros of a lane together see what revision 4's one
did, whichever way the workload spreads over them. The four macros more add
their leakage (4 x 0.129 mW) and the specification's 4 x 0.3 mW in the
sign-off sum. From revision 4's 57.8 mW of macro power (run r28) that gives
about 59.5 mW, and with about 0.5 mW more logic (32 more valid flops a
lane, 128 in all, and the table mux) about 89 mW in all, against 95.0 mW.
The clock tree reaches four more gates on a larger core, and the wires
between the west and east edges grow with the outline, so the logic share
may grow by more; the trial's power figure settles it. The
workload is spread over all 64 bricks of each lane, so both tables of each
lane are clocked. The figures rest on the abstract views (estimate).

Scan chains after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after placement, before the tree
exists, so neighbours in a chain often hang on branches that part near the
root, and their shift paths take hold cells (design review RV-15). On this
level the chains are ordered again once the tree is built
(``flow/scan_order.tcl``, run at the start of the repair after the tree):

- Each chain keeps its own flops, its scan-in and scan-out ports and its
  length; the ``ring_clk`` chain stays separate, and a synchronizer's flops
  stay together in their order, so that no chain ends on a first stage.
- The chain walks the built ``clk`` tree depth first, starting from its
  scan input, so that every branch is passed once, and takes at each step
  the nearest branch, then the nearest leaf, and within a leaf the nearest
  flop.
- Only the SI pins and the net to the scan-out port move. Each link runs
  from a flop's QN to the next flop's SI, as the stitch makes them;
  repeaters left without loads are removed, and the stitch record is
  written again for the shift check, which reads each chain's polarity
  from the final netlist.

On the derivative's final layout this cut the links between two clock
leaves from 2,293 to 806 and its shift hold cells from 226 to 68 (run r31).

Hold repair at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup repair on global routes repairs hold as well, after its own cell
moves, to the margin that the repair after the tree stored (12 ps), and
with the delay cells barred. On revision 4 it made all 69 hold cells of that
stage, as two-input buffers, and the hold repair that followed found
nothing; the stage counted none. The trace of those cells then routed the
whole block again and read up to 3.4 ps more slack than the repair saw,
because the gated branches' clock nets took other routes (design review
RV-16). The derivative counts the setup repair's cells in the stage's hold
cells and opens the delay cells to it, and the trace keeps the stage's
routes and routes again only the nets that lose a hold cell. On revision 4
that puts every traced cell under the margin (38 read above it before) and
makes them delay cells (4.02 um2 against 5.03).

Hold at the update and fill ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's budget counts from the clock arrival of a reference register
near the register mean, and its hold check sets that register's early,
derated arrival against the port register's late one (section Hold cells
and channel density). The timer gives no reconvergence credit between the
two, so the on-chip variation of the whole tree lies between launch and
capture. On run r31's global routes at FF the reference register's clock
arrives between 146.0 ps (early) and 169.9 ps (late), while the port
registers' lead, 20 ps asked at SS and 22 ps built there, comes to 7.5 ps
at FF. With the 8 ps hold uncertainty and the 12 ps margin of the repair,
a port path therefore needs about 30 ps of data delay, and a port buffer
gives about 10.

The repair closes that gap either by resizing the port buffer to a delay
cell or by putting a delay cell behind it, whichever its order reaches
first. That is why the class moves from run to run: 88 new cells at global
routing in run r31, and in another run of the same function only resized
buffers (design review RV-21). The port registers do not arrive late. The
9 ps of skew that the hold trace gave the class is the tree's spread less
the lead. A lead that covered the spread would be about 45 ps at SS, and
the tree check bounds the register spread at 40 ps (a 35 ps lead read
47.8 ps in release 1.5).

The derivative's flow therefore buffers the update and fill inputs
(``upd_valid``, ``upd_data``, ``fill_valid`` and ``fill_data``, 341 ports)
with a delay cell, ``HB4xp67``, when it buffers the ports after placement,
and marks these cells so that no repair resizes or removes them. The cell
is set on the port buffers directly, so the bar on the delay cells outside
hold repair does not apply to it, and the stage stops if a port does not
drive exactly one buffer. A repair may still buffer the net behind a
marked cell. The floorplan check counts the marked cells on these ports on
every layout it reads.

The need is the spread less the lead plus the uncertainty, the margin and
the flop's hold time (-0.2 ps at FF): 23.9 - 7.5 + 8 + 12 - 0.2 = 36.2 ps
for the register of run r31's worst update path, and about 41 ps for a
port register 5 ps later than that one. ``HB4xp67`` gives about 42 ps at
FF with a register input as its load, and the port pin and its wire add
about 5 ps. At SS it costs about 85 ps, against a worst setup slack of
+336.7 ps on the update inputs in run r31, and the fill inputs have about
470 ps of budget on a short path.

The scan inputs into the chain heads see the same spread without a lead
(design review D-20) and get the same cell, 17 ports more. ``drain_ready``
feeds no port register and keeps a plain buffer. The trial gives the hold
slack of every port path at FF before each repair and the hold trace's
count of the class at both stages, which should be none. In run r33 the
worst update or fill path held +19.6 ps before the repair after the tree
and +20.2 ps before the one at global routing, and neither repair touched
the class. One chain head still took a one-stage delay cell.

Spares and decap
~~~~~~~~~~~~~~~~

The base's rules (section Spare cells and decoupling capacitance) with two
values of the derivative's own:

- A tile with five ring registers, not ten, gets a ``ring_clk`` spare flop.
  On the derivative the placer puts some of the ring node's configuration
  hold registers, which the lanes read, beside the lanes' west ends, in
  tiles of seven and nine ring registers, which the
  threshold of ten left 45 to 48 um from a ``ring_clk`` spare against the
  rule's reach of 35 um. With five, 7 tiles hold one and the worst reach is
  28.0 um (run r31).
- The SRAM decap target is the rule's 10% of the macros' switched
  capacitance, 16 x 0.23 + 8 x 0.06 = 4.1 pF (the base's 3.2 pF was what
  the densest levels could hold beside their pins). The derivative holds
  4.78 pF there.

Derivative RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL and the bench were frozen with release 1.5. Release 1.6 fixed the
outline of section Outline from the trial placement on it (run r33), which
read within a point of 51%, so the outline was not refined:

====================  ====================================================
item                  value
====================  ====================================================
die                   156.330 x 104.220 um (16,292.7 um2), 1.50:1
core                  154.170 x 102.060 um (15,734.6 um2), 1.08 um margin
macros                5,039.1 um2 (24)
placed cells          5,488.8 um2 with taps, without spares, after
                      placement repair
utilization           51.3% of the core outside the macros (placement
                      report), 51.4% in the floorplan check
rows                  9,452.4 um2, 58.1% of it taken by the cells
====================  ====================================================

Release 1.5's outline (die 162.432 x 108.270 um) had been fixed at 51.0% of
the rows from run r30. A later drop of RTL into the new outline would fill
it as the drop filled the base's, to about 55%.


1,333 MHz grade
---------------

Level ``vfu_1333`` is revision 4 closed at 0.750 ns for the chip variant
with LPDDR5X-10667 memory, whose memory fabric's command clock drives
``clk``. It is a new implementation from RTL on revision 4's floorplan
(outline, pins, macros, taps and supply grid, which are the base's), and the
released levels keep their sources and layouts. Its RTL and bench are
revision 4's with the patches in ``grade1333/``: the speed grade field of
``ID`` reads 2, and the core's two handshake synchronizers have four flops
(section Synchronizers at 1,333 MHz). The period is set in
``constraints/func_1333.sdc`` for sign-off and ``constraints/flow_1333.sdc``
for the flow, each of which then reads the common file. Scan shift uses the
common ``constraints/shift.sdc`` (10 ns on both clocks, as on every level),
and sign-off times both modes at SS, TT and FF against the grade's limits
(``signoff/vfu_1333.limits.toml``). The layout settings are revision 4's
with the grade's departures in ``flow/levels/vfu_1333.tcl``.

Budgets and path classes
~~~~~~~~~~~~~~~~~~~~~~~~

The period is 83 ps shorter than the 1,200 MHz grade's and 187 ps shorter
than the base's. The port delays stay in absolute terms, so each port path
loses the full amount. Budgets are at SS with 5% OCV and 28 ps of setup
uncertainty:

==========================  ===========================================  ===============
path                        arithmetic                                   budget
==========================  ===========================================  ===============
west pin to R1              750 - 28 - 330                               392 ps
R11 to east pin             750 - 28 - 375                               347 ps
fill and drain ports        750 - 28 - 420                               302 ps
fusion loop, R5 to R5       750 - 28 - 125 (clock to QN) - 35 (setup)    about 525 ps of
                            - 5% of 750                                  logic
register to register        750 - 28                                     722 ps
scan controls to counters   750 - 28 - 330                               392 ps (flow
                                                                         only)
==========================  ===========================================  ===============

The port and register rows still contain the registers' own clock-to-QN
and setup (about 125 and 35 ps at SS), while the fusion loop row gives the
logic alone. The scan controls class exists only in the flow, which leaves
``scan_en`` and ``scan_mode`` free (section Scan). Sign-off holds both at 0
in the functional mode, where the path from ``scan_mode`` through the reset
bypass to the counters is not timed. The path classes count it under core
registers.

The need of each class comes from the 1,200 MHz grade's placed slack (run
r20), which would fall by 83 ps if the netlist stayed as it was, and from
a trial synthesis of revision 4 at 0.750 ns. The synthesis estimate (ideal
clocks, wires by fan-out, a late derate of 1.10) was -144.9 ps, on
``scan_mode`` into the counters. Its 31,057 cells are 2.3% more than
revision 4's 30,357 at 0.937 ns. The trial placement and global route of
that netlist (run r36) then gave:

==================  ============  ============  ============  ============  =====================
class               r20 placed    same netlist  r36 placed    r36 global    how the need is met
                    at 0.833 ns   at 0.750 ns   at 0.750 ns   route
==================  ============  ============  ============  ============  =====================
fusion loop         +101.9 ps     +18.9 ps      +93.6 ps      +109.2 ps     synthesis
R6 to R7 products   +25.4 ps      -57.6 ps      +42.9 ps      +28.6 ps      synthesis
SRAM reads          +150.1 ps     +67.1 ps      +134.2 ps     +132.8 ps     synthesis
table read to hit   n/a           n/a           +135.1 ps     +146.1 ps     synthesis
SRAM writes         +202.0 ps     +119.0 ps     +123.2 ps     +89.2 ps      synthesis
SRAM clock gates    n/a           n/a           +221.2 ps     +61.1 ps      synthesis
west inputs         +359.5 ps     +276.5 ps     +231.7 ps     +161.5 ps     synthesis
east outputs        +201.7 ps     +118.7 ps     +151.7 ps     +126.0 ps     synthesis
fill and drain      +37.2 ps      -45.8 ps      +19.2 ps      +23.1 ps      synthesis and
                                                                            placement repair
core registers      +92.7 ps      +9.7 ps       +68.2 ps      +33.4 ps      synthesis
==================  ============  ============  ============  ============  =====================

Every class meets 0.750 ns at placement and on global routes with the
pipeline and latency unchanged, so no RTL change is made for timing. The
two classes that would miss if their paths stayed as they were, the R6 to
R7 products and the fill and drain ports, are rebuilt by synthesis at the
tighter clock (the worst product path has 16 logic levels at placement,
against 17 in the 1,200 MHz trial of run r19). The flavours stay well under the 35% bar: 8.6% of the placed
cells are SLVT (7.7% with fill, taps and decap). The tree is built by revision 4's rules. The project's clock tree check
holds the register spread to 40 ps and the port registers to 5% of the
period (37.5 ps) at every corner. The latency stays at 10 cycles, 7.5 ns at
1,333 MHz, so the four spare cycles against the limit of 14 stay unused
and the chip needs no new latency for the grade.

Layout
~~~~~~

- Spares, hold recovery and the port register lead follow revision 4's
  settings. Placed utilization is 57.2% by the plan's measure (section
  Utilization), against revision 4's 56.5%.
- Decap follows revision 4's rule with one departure. With the clock loads
  served first, the grade's SRAM loads got 2.9 pF of their 3.2 pF. The
  grade serves the SRAM loads first, which gave 5.1 pF there and left the
  clock loads 12.8 pF against 11.0 pF.
- IR drop uses the specification's macro power scaled to 1,333 MHz
  (1.5 mW a payload macro, 0.375 mW a brick table). The grid is frozen.
  Revision 4's worst rail read 1.65% (run r35), and current scaled by
  1,333/1,067 gives about 2.06% against 3%. The trial's sign-off read
  2.04% (run r36). Both rest on the macros' typical-only views and are
  estimates. Power has no goal and is recorded.

Synchronizers at 1,333 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bar of section Synchronizer MTBF holds for the grade with its clock
term at 1,333 MHz. With three flops the core's two handshake receivers
have two stages of resolution time, 2 x (750 - 203) = 1,095 ps, where the
bar needs 1,248 ps, and they reach about 2 x 10^8 years. Two ways close the
gap:

- A fourth flop on each receiver adds a third stage, 1,632 to 1,642 ps.
- A faster first flop lengthens only the first of the two stages. The
  rising-edge scan flops are the ``SDFH`` cells (``SDFL`` captures on the
  falling edge). From the SS tables, the fastest, ``SDFHx4`` in SLVT
  (49.7 ps clock-to-QN against 110.2 ps), gives 1,155 ps, 93 ps short with
  ``SDFHx1``'s tau and T_w, which have not been measured for that cell.
  Two such flops would give about 1,216 ps, still short.

The grade therefore gives both receivers a fourth flop (``grade1333/sync.patch``).
The receivers on ``ring_clk`` keep two flops, and the reset synchronizers are
revision 4's. ``make LEVEL=vfu_1333 mtbf`` reads every depth from the
grade's RTL and judges it at 1,333 MHz:

==================================  ========  =======  ======  ========  ===================
synchronizer                        clock     f_data   t_r ps  needs ps  MTBF
==================================  ========  =======  ======  ========  ===================
``u_core_regs.u_config_req_sync``   clk       50 MHz   1,642   1,248     4.2 x 10^26 s
``u_core_regs.u_counter_ack_sync``  clk       50 MHz   1,632   1,248     2.7 x 10^26 s
``u_ring_node.u_config_ack_sync``   ring_clk  333 MHz  9,794   1,233     1.6 x 10^187 s
``u_ring_node.u_counter_req_sync``  ring_clk  333 MHz  9,797   1,233     1.9 x 10^187 s
``u_rst_sync``, early output        clk       2 kHz    1,190   955       6.2 x 10^23 s
``u_rst_sync``, main output         clk       2 kHz    1,785   955       1.7 x 10^36 s
``u_ring_rst_sync``                 ring_clk  2 kHz    19,690  901       above 10^300 s
==================================  ========  =======  ======  ========  ===================

The bar is 7.6 x 10^18 s. The tightest line is now the core's early reset
output, 235 ps above its need. Each stage allows 25 ps of skew between the
two flops, while the clock tree check bounds the register spread at 40 ps.
At 40 ps the early reset output keeps 1,160 ps and the handshake receivers
1,587 ps, both still above their needs.

The fourth flop moves the core's side of each handshake by one ``clk``
edge. The core answers a change from the ring within six ``clk`` cycles
(4.50 ns) against five (3.75 ns) with three flops, which still lies inside
the ring period in which the change arrives. Every bound of the interface
specification keeps the margin that it has at 1,067 MHz: a configuration
write or a counter clear takes effect within 7 ring periods against 12, and
a counter copy is at most 51 ring periods old against 64. The reset edge
counts do not change. The handshake crossings and the ``rst_n`` input are
bounded by one core period, 750 ps in the grade (``crossing_bound`` in
``constraints/func_1333.sdc``).
