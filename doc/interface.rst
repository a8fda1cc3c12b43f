Tulameen-VFU interface
======================

Tulameen-VFU fuses depth and label samples into a cache of 2x2x2-voxel bricks.
Each of its lanes takes one update per cycle from the projection unit and
returns one output record per update to the mesher, a fixed number of cycles
later. The brick manager installs and evicts bricks over the fill and drain
ports between depth frames. A register ring node on its own clock configures
the block and reads its counters.

This document gives what is seen at the ports and in the registers, in enough
detail to verify the block from it. Bit fields are written MSB first. ``LANES``
is 4 unless the parameter is overridden (3 is the only other legal value).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1,067 MHz (0.937 ns), or 1,200 MHz (0.833 ns) and
       1,333 MHz (0.750 ns) in the grades of those rates
   * - ``rst_n``
     - in
     - 1
     - (async)
     - south
     - core reset, active low
   * - ``upd_valid``
     - in
     - ``LANES``
     - ``clk``
     - west
     - one update valid per lane
   * - ``upd_data``
     - in
     - ``68*LANES``
     - ``clk``
     - west
     - update records, lane L in bits ``68*L+67:68*L``
   * - ``out_valid``
     - out
     - ``LANES``
     - ``clk``
     - east
     - one output record valid per lane
   * - ``out_data``
     - out
     - ``96*LANES``
     - ``clk``
     - east
     - output records, lane L in bits ``96*L+95:96*L``
   * - ``fill_valid``, ``fill_data[63:0]``
     - in
     - 1, 64
     - ``clk``
     - north
     - fill beats from the brick manager
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - north
     - fill beat accepted at an edge where both are high
   * - ``drain_valid``, ``drain_data[63:0]``
     - out
     - 1, 64
     - ``clk``
     - north
     - drain beats to the brick manager
   * - ``drain_ready``
     - in
     - 1
     - ``clk``
     - north
     - drain beat taken at an edge where both are high
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - (async)
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - 1, 48
     - ``ring_clk``
     - north
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - 1, 48
     - ``ring_clk``
     - north
     - ring frame to the next node
   * - ``ring_node_id``
     - in
     - 2
     - static
     - north
     - strap, the node address of this slice
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - static in function
     - south
     - shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - both
     - south
     - scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

Lane 0 is the northmost lane on both the west and the east edge. Every output
that is not valid is driven to zero: ``out_data`` lane L while ``out_valid[L]``
is low, ``drain_data`` while ``drain_valid`` is low and ``ring_out_data``
while ``ring_out_valid`` is low. ``scan_out`` carries the chains only in shift
mode and has no defined value in functional operation.

Records
-------

Update record (68 bits, one per lane and cycle, valid only, never stalled):

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
67:57      11     brick x, signed
56:46      11     brick y, signed
45:35      11     brick z, signed
34:32      3      voxel offset inside the brick
31:20      12     distance sample ``d``, signed
19:12      8      sample weight ``w``, unsigned, 0 allowed
11:4       8      class ``k``
3:0        4      confidence ``q``, 0 to 15 (read by revision 2 only)
=========  =====  ==========================================================

The brick coordinate ``{x, y, z}`` (33 bits) is the brick's tag.

Voxel word (64 bits, one per voxel in the payload memories and on the fill and
drain ports):

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
63:48      16     weighted distance sum ``S``, signed
47:40      8      weight ``W``
39:32      8      class entry 0, class ``c0``
31:27      5      class entry 0, count ``n0``
26:19      8      class entry 1, class ``c1``
18:14      5      class entry 1, count ``n1``
13:6       8      class entry 2, class ``c2``
5:1        5      class entry 2, count ``n2``
0          1      marker, always 0 in a voxel word
=========  =====  ==========================================================

An entry with a count of 0 is empty. A freshly installed voxel is usually all
zeros.

Output record (96 bits, one per lane and cycle):

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
95:63      33     brick coordinate ``{x, y, z}`` of the update
62:60      3      voxel offset of the update
59:42      18     normalized distance, signed, 10 fraction bits
41:34      8      weight after the update
33:26      8      top class
25:18      8      top confidence, 255 means 1.0
17         1      miss
16         1      halved
15:0       16     reserved, 0 in revision 1, runner-up in revision 2
=========  =====  ==========================================================

A miss record carries the coordinate and offset, the miss bit set, and zeros
in all other fields.

Latency and throughput
----------------------

Each enabled lane takes one update at every rising edge of ``clk`` at which its
``upd_valid`` bit is high. The record for that update leaves with
``out_valid`` at exactly the tenth edge after the one that sampled the update.
The latency is the same for hits, misses and repeated voxels, and nothing
stalls, so ``out_valid[L]`` repeats ``upd_valid[L]`` ten cycles later for every
update that the lane accepts. A lane drops an update, and returns no record
for it, only when the lane is disabled or the core is in reset.

Lanes are independent. A brick installed in one lane is never seen by another.

Lookup
------

The brick table of a lane holds 32 bricks. An update's table index is a fold of
the low five bits of each coordinate:

``index = x[4:0] ^ {y[2:0], y[4:3]} ^ {z[0], z[4:1]}``

The update hits when the brick at that index is valid and its tag equals the
update's coordinate. The voxel's payload address inside the lane is
``{index, offset[2]}`` in bank ``offset[1:0]``. A miss writes nothing.

Fusion
------

A hit updates the voxel word ``(S, W, entries)`` with the update ``(d, w, k)``,
using the truncation band ``B`` and the weight cap ``C`` from the
configuration:

1. The sample is clamped, ``dc = min(max(d, -B), B)``.
2. ``S1 = S + dc*w`` and ``W1 = W + w`` are formed without overflow.
3. If ``W1 <= C`` the new word has ``S' = S1`` and ``W' = W1``.
4. If ``W1 > C`` the voxel is halved once. For an even ``W1``,
   ``S' = S1 >>> 1`` and ``W' = W1 / 2``. For an odd ``W1``,
   ``S' = (S1 + dc) >>> 1`` and ``W' = (W1 + 1) / 2``. The shift is
   arithmetic and rounds toward minus infinity. The halved bit of the record is
   set.
5. ``S'`` is stored as its low 16 bits.

The odd case adds the clamped sample once more, so that the sum matches the
weight rounded up. A run of equal samples therefore keeps its distance through
any number of halvings. Halving happens at most once per update, so after the
cap is lowered below a stored weight the weight can stay above the cap for
several updates, and it is halved again by each of them. Every voxel word
written by the block keeps ``|S| <= 127*W`` and ``W <= 255``. A word installed
through the fill port that breaks this rule is fused by the same steps, and
its sum then wraps in step 5.

Class entries are updated on every hit, whatever the weight:

- The update matches the lowest-numbered entry with ``c == k`` and a count
  above 0. A matching count rises by 1 and stays at 31 once there.
- Without a match, the entry with the smallest count is replaced by
  ``(k, 1)``. Ties go to the lowest-numbered entry.

A saturation event is a halving, or a matching count that was already 31. An
update with either, or both, counts once in the lane's saturation counter.

Normalized output
-----------------

The record of a hit is formed from the new word as stored (``S'`` as its low
16 bits, ``W'``, entries):

- ``weight = W'``.
- ``distance = 0`` when ``W' = 0``. Otherwise
  ``distance = sat18((S' * R[W'] + 512) >>> 10)``, where
  ``R[W] = floor((2^20 + floor(W/2)) / W)`` for ``W`` from 1 to 255 and
  ``sat18`` clamps to the range -131072 to 131071.
- The top entry has the largest count, ties to the lowest-numbered entry.
  ``top class`` is its class. With ``T = n0 + n1 + n2``, ``top confidence = 0``
  when ``T = 0`` and otherwise ``(n_top * RC[T] + 2^15) >> 16`` with
  ``RC[T] = floor((255 * 2^16 + floor(T/2)) / T)`` for ``T`` from 1 to 93.
  A single entry holding all counts gives 255.

Revision 2
----------

The block exists in three revisions with the same ports, timing and layout
outline. Revision 1 is the base level ``vfu``. Revision 2 is the final RTL
drop, level ``vfu_drop``, which weights the class counts by the update's
confidence and reports the runner-up class. Revision 3, level ``vfu_eco``, is
revision 2 with the counter freeze of the section Counter freeze, made as an
ECO on revision 2's layout. Everything in this document holds for every
revision, apart from the rules in this section and in that one. The revision
field of ``ID`` reads 0x01, 0x02 and 0x03.

Class entries in revision 2, on every hit and whatever the weight:

- The update matches the lowest-numbered entry with ``c == k`` and a count
  above 0, as in revision 1. The matching count rises by ``q``.
- When the match's ``n + q`` would pass 31, all three counts are halved first,
  ``n_i = floor(n_i / 2)``, and the match then adds ``q`` to its halved count.
  The result is at most 30, so one halving always suffices. A count of 1 is
  halved to 0, which empties that entry and keeps its class field.
- Without a match and with ``q > 0``, the entry with the smallest count is
  replaced by ``(k, q)``, ties to the lowest-numbered entry. The other entries
  keep their counts, and nothing is halved.
- An update with ``q = 0`` leaves all entries unchanged.

The count halving and the weight halving of the fusion steps are decided
independently, so one update can halve both. The halved bit of the record
reports the weight halving alone. A saturation event in revision 2 is a weight
halving, a count halving, or both, and counts once in ``SAT_L``.

The reserved field of a hit's record carries the runner-up entry, formed from
the new word like the top entry:

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
15:8       8      runner-up class
7:0        8      runner-up confidence, 255 means 1.0
=========  =====  ==========================================================

- The runner-up is the entry with the largest count of the two that are not
  the top entry, ties to the lower-numbered one. When the top and another
  entry have equal counts, the lower-numbered is the top and the other is the
  runner-up, with an equal confidence.
- Its confidence is ``(n_ru * RC[T] + 2^15) >> 16``, with ``RC`` and ``T`` as
  for the top confidence.
- When the runner-up's count is 0, so that the word has fewer than two
  non-empty entries, both fields are 0.
- A miss record has the field at 0, like its other fields.

Repeated voxels
---------------

Every update sees the result of all earlier updates of its lane, in the order
of their sampling edges, whatever their spacing. Two updates of one voxel at
distance 1, 2, 3 or 4 cycles give the same records and the same stored word as
the same updates far apart. The payload memories return the old word when a
read meets a write of the same word on one edge, and the pipeline bypass hides
this at the ports. In revision 2 each update applies the count rules to the
word that the previous update of the voxel left, so halvings and replacements
of close updates follow one another exactly as they would far apart.

Fill and drain
--------------

Fill and drain run on ``clk`` and are meant for the gaps between depth frames.
A beat moves at a rising edge at which the port's valid and ready are both
high. ``fill_ready`` is driven from a flop, so it can fall one edge after the
buffer behind it fills. ``drain_data`` is registered, and ``drain_ready`` may
fall at any edge without loss. Once ``drain_valid`` is high, it and
``drain_data`` hold until the beat is taken.

Fill beats are headers or voxel words. Bit 0 is the marker, 1 in a header and
0 in a voxel word.

Header (fill and drain):

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
63:62      2      opcode: 01 install, 10 evict, 00 and 11 ignored
61:60      2      lane
59:55      5      brick table index
54:22      33     brick coordinate ``{x, y, z}``
21:10      12     DRAM handle
9          1      valid flag (drain header only, 0 in a fill header)
8:1        8      0
0          1      marker, 1
=========  =====  ==========================================================

Commands:

- **Install.** The header is followed by eight voxel words for offsets 0 to 7
  in order. The engine clears the index's valid flop when it takes the header,
  writes the tag and handle into the brick table and the words into the
  payload banks, and sets the valid flop after the eighth word is written. The
  index is used as given. A brick installed at an index other than the hash of
  its coordinate is never hit.
- **Evict.** The header's coordinate and handle are ignored. The engine clears
  the valid flop when it takes the header, then sends on the drain port one
  header (opcode 10, the lane, the index, the stored tag and handle, and the
  valid flag as it was before the clear) followed by the eight stored voxel
  words for offsets 0 to 7.
- A header with the opcode 00 or 11, or for a lane at or above ``LANES``, is
  dropped.

One command completes its memory accesses before the next header is taken.
Counting only cycles in which its lane holds no valid update in the stages
before the payload write, the engine takes a header within 16 cycles of its
beat and of the end of the previous command, and completes an install within
32 cycles of its last word. With its lane idle and ``drain_ready`` high, an
evict's nine drain beats leave within 32 cycles of its header. A
voxel word (marker 0) that arrives while the engine waits for a header is
dropped, so a stream that was cut by a reset finds its framing again at the
next header. A header (marker 1) that arrives in place of an install's voxel
word ends that install with the brick left invalid, after writing the words
taken before it and the new tag and handle, and starts the new command. The manager must send again, from its header, any command that was
cut by a core reset.

The updates own the memory ports of their lane. The engine moves a word into or
out of a lane's memories only in a cycle in which that lane holds no valid
update in the stages before the payload write (five cycles after sampling), so
a fill or drain that meets traffic is slowed but never corrupts a voxel. While
the core is unconfigured (see Resets), ``fill_ready`` stays low.

Update against install or evict on one lane:

- An update to the index of a command in progress is a hit when it compared
  its tag before the engine took the header, and a miss from then until the
  install sets the valid flop. Which updates near the header fall on which side
  is free. A hit's write always lands before the command touches the memories,
  so an evict drains all hits that were recorded, and an install overwrites
  them.
- Updates to other indices of the lane are unaffected, apart from the delay
  that they cause to the command.

Register ring
-------------

The node runs on ``ring_clk``. A frame on ``ring_in_*`` is sampled at a rising
edge and driven on ``ring_out_*`` from that same edge, so the next node samples
it one ``ring_clk`` cycle later. A frame is served when its node field equals
``ring_node_id`` and its done bit is 0. The node then sets done, error and
fresh, and for a read replaces the data field. Every other frame leaves
unchanged. A node never holds or creates a frame.

Frame (48 bits):

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
47:46      2      node address
45         1      write (1) or read (0)
44         1      done, set by the node that served the frame
43         1      error, set for a reserved address or a write to a
                  read-only register
42         1      fresh, set on a read whose data is valid (see counters)
41:40      2      0, passed through unchanged
39:32      8      register address
31:0       32     write data, or read data in a served read
=========  =====  ==========================================================

A served write returns its data field unchanged with fresh at 0.

Register map:

=======  ===========  ======  ==============  ===================================
address  name         access  reset           fields
=======  ===========  ======  ==============  ===================================
0x00     ``ID``       RO      n/a             31:16 0x5646, 15:8 revision,
                                              7:4 ``LANES``, 3:2 speed grade,
                                              1:0 ``ring_node_id``
0x01     ``CONTROL``  RW      ``LANES`` ones  ``LANES-1:0`` lane enable,
                                              30 freeze (revision 3),
                                              31 configured
0x02     ``BAND``     RW      127             6:0 truncation band
0x03     ``CAP``      RW      255             7:0 weight cap
0x10+L   ``MISS_L``   RC      0 (core)        31:0 misses of lane L, saturating
0x18+L   ``SAT_L``    RC      0 (core)        31:0 saturation events of lane
                                              L, saturating
=======  ===========  ======  ==============  ===================================

- Every other address, and ``MISS_L`` and ``SAT_L`` for L at or above
  ``LANES``, is reserved. A read returns 0 with fresh at 0 and a write changes
  nothing, and both set error. No address aliases another.
- Unused bits of a RW register read 0 and ignore writes.
- A write of 0 to ``BAND`` or ``CAP`` stores 1, so both stay in their ranges
  of 1 to 127 and 1 to 255.
- A write to ``ID`` changes nothing and sets error.
- RC registers are read-only counters. A write with any data clears the
  counter in the core, and does not set error.
- Reads of ``ID``, ``CONTROL``, ``BAND`` and ``CAP`` return fresh at 1. A
  counter read returns fresh at 1 once a copy of that counter has arrived since
  the last ring reset, and fresh at 0 with data 0 before.

Configuration
-------------

The core runs on its own copy of ``CONTROL``, ``BAND`` and ``CAP``. The ring
node copies all three, and any pending counter clears, to the core in a
continuous handshake. The core takes a copy only while ``configured`` is 1,
and keeps its last configuration otherwise. Counter clears are taken in either
case. Software sets ``configured`` after it has written the other registers.

- A configuration write takes effect in the core within 12 ``ring_clk``
  periods of the ring edge that served it. All fields of one copy take effect
  at one ``clk`` edge. A copy that takes effect at edge M is used from the
  cycle after M, so an update sampled at M reads the old lane enable and an
  event applied at M the old freeze.
- A lane's enable is read when an update is sampled. A disabled lane drops new
  updates, and finishes those already taken.
- ``BAND`` is used in the first cycle after an update's sampling edge and
  ``CAP`` in its fourth. Updates sampled within the copy's landing window use
  the old or the new value, and which one is free.

Counters
--------

Each lane has a miss counter and a saturation counter in the core. Both are 32
bits wide and stop at 0xFFFFFFFF. The core sends the counters to the ring node
one at a time, in a continuous round robin, with the counter's number beside
its value.

- A counter read from the ring is at most 64 ``ring_clk`` periods old. Its value
  lies between the count at that age and the count at the read.
- A core reset restarts the round robin at the first counter. A read during a
  core reset, or within 64 ``ring_clk`` periods after it ends, can still return
  the value mirrored before that reset, and where core resets follow one another closer
  than that, the value from before the first of them.
- A clear takes effect in the core within 12 ``ring_clk`` periods. A clear
  that has not taken effect when a core reset begins, or that is served during
  the reset, either has no effect after the reset or takes effect within 12
  ``ring_clk`` periods after the reset ends, and which one is free. The event
  of the cycle in which it takes effect is counted after the clear, so no event
  is lost.
- The mirror of a cleared counter shows the old value until the next copy of
  that counter arrives.

Counter freeze
--------------

Revision 3 adds a freeze, so that software can read all eight counters as one
instant although it reads them one frame at a time. ``CONTROL`` bit 30 is
``freeze`` (RW, reset 0). In revisions 1 and 2 the bit reads 0 and ignores
writes. The bit is copied to the core with the rest of the configuration and
under the same rules: it is taken only while ``configured`` is 1, it takes
effect within 12 ``ring_clk`` periods of the ring edge that served the write,
and it takes effect at the same ``clk`` edge as every other field of its copy.

Counting is defined by the edges of ``clk``. The miss or saturation event of
an update is applied to its counter at the fifth edge after the update's
sampling edge. Let ``F`` be the edge at which a copy with ``freeze`` at 1 takes
effect while the core's copy is 0, and ``U`` the edge at which a later copy
with ``freeze`` at 0 takes effect.

- An event applied at ``F`` or earlier is counted. An event applied after ``F``
  and up to ``U`` is dropped and never counted later.
- Counting resumes with events applied after ``U``. The eight counters stop at
  the same edge and resume at the same edge, so events of all lanes applied at
  one edge are either all counted or all dropped.
- The round robin of counter copies goes on during a freeze. A read served 76
  ``ring_clk`` periods or more after the ring edge that served the write of
  ``freeze`` returns the value that the counter held at ``F``, for all eight
  counters, until the freeze is lifted or the counter is cleared. The bound is
  the 12 periods of the configuration copy and the 64 of the counter age.
  Earlier reads return a value between the count at the read's age and the
  frozen value.
- A clear is taken during a freeze, as at any time. The counter becomes 0 at
  the edge at which the clear takes effect and stays 0 until the freeze is
  lifted, because the event of that edge is dropped too. Its mirror reads 0
  from the next copy of that counter on.
- A counter at 0xFFFFFFFF keeps that value through a freeze and after it. The
  freeze neither wraps nor clears it.
- A write that sets ``freeze`` while the core already runs frozen, or clears it
  while the core runs free, changes nothing in the core.

Resets with the freeze set:

- **Ring reset alone.** ``CONTROL`` returns to its reset value, with
  ``freeze`` and ``configured`` at 0. The core ignores the copies while
  ``configured`` is 0, so it keeps its copy of ``freeze`` at 1 and its counters
  stay frozen. Counter reads return fresh at 0 until the next copy of each
  counter arrives, and then the frozen value. Counting resumes only once
  software writes ``CONTROL`` with ``configured`` at 1 and ``freeze`` at 0 and
  that copy takes effect.
- **Core reset alone.** The core's copy of ``freeze`` is cleared with the rest
  of its configuration, and the counters restart from 0 and count. ``CONTROL``
  still holds ``freeze`` at 1, so the next copy, within 12 ``ring_clk``
  periods after the reset ends, freezes the counters again at the edge at
  which it takes effect. An event applied at or before that edge is counted,
  by the counting rule above, so the counters can stay at 0 when the copy
  lands before the first update after the reset reaches its counter.
- **Both.** The freeze is off, as after power-up.

Speed grades
------------

Revision 3 is built in two speed grades with the same ports, function,
latency and layout outline. The 1,067 MHz grade is level ``vfu_eco``. The
1,200 MHz grade, level ``vfu_1200``, runs ``clk`` at 0.833 ns for the chip
variant with LPDDR5X-9600 memory. The latency is 10 edges of ``clk`` in both
grades, which is 9.4 ns at 1,067 MHz and 8.3 ns at 1,200 MHz. The ring clock,
the port timing in absolute terms, the scan shift rate and every register
rule are the same in both.

Software tells the grades apart by the speed grade field of ``ID`` (bits 3:2).
It reads 0 at 1,067 MHz, as in every earlier revision, 1 at 1,200 MHz and 2
at 1,333 MHz. Value 3 is reserved. The field gives the clock that the block
was built for, not the clock that it runs at. The revision field reads 0x03
in both grades of revision 3.

Revision 4 is also built as a 1,333 MHz grade, level ``vfu_1333``, which
runs ``clk`` at 0.750 ns for the chip variant with LPDDR5X-10667 memory. It
has revision 4's ports, function, register map, reset edges, port timing in
absolute terms and layout outline. The revision field reads 0x04 and the
speed grade field 2. The latency stays at 10 edges of ``clk``, 7.5 ns.

The grade's two handshake receivers on ``clk`` have four flops where
revision 4 has three, so the core acts on a change from the ring one
``clk`` edge later and answers it within six ``clk`` cycles (4.5 ns). The
answer still falls inside the ring period in which the change arrives, so
the ring sees no change: a configuration write or a counter clear takes
effect within 7 ring periods and a counter copy is at most 51 ring periods
old, inside the bounds of sections Register ring and Counters.

Revision 4
----------

Revision 4, level ``vfu_lp``, is the stepping after revision 3 at 1,067 MHz.
Its ports, function, latency, register map and port timing are revision 3's.
It differs in three ways that the chip sees:

- The revision field of ``ID`` reads 0x04, with the speed grade field at 0.
- The core's reset synchronizer has four flops, so every core reset edge
  count in section Resets is one edge later (table below). The ring reset is
  unchanged.
- The SRAM clocks run only in the cycles that use them, which lowers the
  block's power on the workload from about 155 to about 87 mW (an estimate
  from the macros' abstract views).

.. list-table::
   :header-rows: 1

   * - core reset, edges of ``clk`` after the pin changes
     - revision 3 and earlier
     - revision 4
   * - ``fill_ready`` and the drain port cleared
     - third after the pin falls
     - fourth
   * - all other core logic cleared
     - fourth
     - fifth
   * - first update or fill beat taken after the pin rises
     - fourth
     - fifth
   * - a synchronizer that resolves late
     - adds one edge to each count
     - adds one edge to each count

An update or fill beat offered before the first edge that takes it is
dropped as in section Resets, without a record or a counter event. The
minimum low time of ``rst_n`` stays at 40 ns.


Derivative with 64 bricks a lane
--------------------------------

Level ``vfu_x2`` is a derivative of revision 4 for chips with larger scenes.
Each lane keeps twice as many bricks, 64, so that the brick manager swaps
fewer with memory between depth frames. Everything in this document for
revision 4 holds for it, including its reset edges, latency, port timing,
register map and scan, apart from the rules below. Its ports have the same
names, widths and edges; the outline and the pin positions along each edge
are its own (see the integration notes, section Derivative with 64 bricks a
lane).

Lookup. An update's table index has six bits. The low five are revision 4's
fold, and the top bit folds bits 5 and 0 of the three coordinates:

``index = {x[5] ^ y[5] ^ z[5] ^ x[0] ^ y[0] ^ z[0], x[4:0] ^ {y[2:0], y[4:3]} ^ {z[0], z[4:1]}}``

Bit 0 enters the top bit so that bricks inside one cube of 32 bricks a
side, where bit 5 is the same for all, still spread over both halves of the
table: of two such bricks that share the low five bits, about half land in
different halves.

The table is direct-mapped: an update hits when the brick at its index is
valid and its tag equals its coordinate, and a miss writes nothing and is not
retried. The voxel's payload address inside the lane is ``{index, offset[2]}``
(seven bits, 128 words) in bank ``offset[1:0]``, so a lane holds 512 voxel
words. Two bricks whose indices differ only in the top bit are both held, and
neither disturbs the other.

Header. The index's top bit takes bit 8 of the fill and drain header, which
is 0 in the earlier revisions; the other fields keep their places.

=========  =====  ==========================================================
bits       width  field
=========  =====  ==========================================================
63:62      2      opcode: 01 install, 10 evict, 00 and 11 ignored
61:60      2      lane
59:55      5      brick table index, bits 4:0
54:22      33     brick coordinate ``{x, y, z}``
21:10      12     DRAM handle
9          1      valid flag (drain header only, 0 in a fill header)
8          1      brick table index, bit 5
7:1        7      0
0          1      marker, 1
=========  =====  ==========================================================

The manager must send the whole six-bit index. A brick's index is the hash
of its coordinate above, and a brick installed at any other index, for
example by a manager that leaves bit 8 at 0 for a brick whose hash has the
top bit set, is never hit, as in section Fill and drain. Install, evict, the
drain header and the rules for updates that meet a command hold as there,
for the six-bit index:

- The updates own the memory ports of their lane, both table memories
  included. The engine waits, as in revision 4, for a cycle in which the
  lane holds no valid update in the stages before the payload write,
  whichever table memory the update or the command uses; an update is never
  delayed and its latency never changes.
- An update to the index of a command in progress is a hit or a miss as in
  section Fill and drain. An update to any other index, including the index
  that differs from the command's only in its top bit, sees the table as if
  the command were not there; only the command is delayed.
- The core reset clears all 64 valid flops of every lane at once, so a
  brick is lost from either half by a reset, and the minimum low time is
  revision 4's.

``ID``. The revision field (bits 15:8) reads 0x84: bit 15 marks the 64-brick
derivative, and bits 14:8 give the stepping that it derives from, 4. The
speed grade field reads 0. Revisions 1 to 4 read 0x01 to 0x04, so software
that compares the whole field tells all of them apart.

Power. The derivative's SRAMs are larger and it has 24 of them (16 payload
banks of 128 words and two 32-entry table memories a lane). Each is clocked
only in cycles that use it, as in revision 4. Its power on the workload is
held to 95 mW at the typical corner; the figure comes from the macros'
abstract views and is an estimate.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block on both
edges by three flops. Counting the edges of the reset's own clock after the
pin changes, the port handshakes (``fill_ready``, the drain port) are cleared
at the third edge after the pin falls and all other logic at the fourth. The
first update, fill beat or ring frame after the pin rises is taken at the
fourth edge. A synchronizer that resolves late adds one edge to each count.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - ports during reset
     - minimum low time
   * - ``rst_n``
     - lanes, brick valid flops, fill and drain engine and buffers, counters,
       the core's configuration copy (unconfigured), core handshake halves
     - ``out_valid``, ``fill_ready`` and ``drain_valid`` low, updates dropped
     - 4 ``ring_clk`` periods (40 ns)
   * - ``ring_rst_n``
     - ring node, ``CONTROL``, ``BAND``, ``CAP``, pending clears, counter
       mirror and fresh bits, ring handshake halves
     - ``ring_out_valid`` low, frames lost
     - 4 ``ring_clk`` periods (40 ns)

The memory contents are not cleared by either reset. A brick is lost from the
table by a core reset because its valid flop is cleared.

- **Core reset alone.** ``fill_ready`` falls one ``clk`` edge before the
  buffers behind it are cleared, so no fill beat is taken into logic in reset.
  After the reset the core is unconfigured until the next configuration copy
  with ``configured`` set lands, within 12 ``ring_clk`` periods. The first
  copy after the reset is made after the reset ends, from the ring registers
  as they are then. While
  unconfigured, all lanes are enabled, ``fill_ready`` is low and each update
  returns a miss record at the fixed latency. An update sampled at the first
  edge after the reset ends is taken. The counters restart from 0 and the ring
  mirror shows the old values until the next copies arrive.
- **Ring reset alone.** The core keeps its configuration and its traffic. The
  ring registers return to their reset values with ``configured`` at 0, so the
  core ignores the copies until software has configured the node again. A
  counter read before the counter's next copy returns fresh at 0. A frame that
  arrives at the first edge after the reset ends is served.
- **Both.** The block returns to its state after power-up.

Each handshake sender waits, after its own reset, until it sees the partner's
signal low before it raises a request, and each receiver takes no request
raised before its own reset ended, so a reset of one side never pairs a new
request with an old acknowledge.

Scan
----

Scan is for test only. With ``scan_mode`` at 1 the reset synchronizers pass
their inputs through, and with ``scan_en`` at 1 every chain shifts by one bit
at each edge of its clock. Both clocks run at 10 ns in shift. A chain may
invert, because the scan flip-flop has only an inverted output.
