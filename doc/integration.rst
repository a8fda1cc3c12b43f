Tulameen-VFU integration
========================

Tulameen-VFU is placed in the chip as one flat hard macro, top module ``vfu``,
with a die of 144.612 x 96.390 um. It stands between the projection unit on
its west edge and the mesher on its east edge. The brick manager and the
register ring connect on the north edge, and the core clock, the core reset
and the scan ports on the south edge. Two revisions are delivered with the
same outline, pins, SRAM macros and power grid, and revision 3 comes in two
speed grades.

========  ============  =====================================================
revision  level         state
========  ============  =====================================================
1         ``vfu``       base level, signed off
2         ``vfu_drop``  final RTL drop on the floorplan of revision 1, signed off
3         ``vfu_eco``   counter freeze, laid out anew on the floorplan of
                        revision 1, signed off; the revision that goes to
                        tapeout
3         ``vfu_1200``  revision 3 in the 1,200 MHz grade, laid out anew on
                        the floorplan of revision 1, signed off
========  ============  =====================================================

The figures in these notes come from run r15, the release run of 1.0, which
rebuilt and signed off both revisions from a clean checkout, unless a table
names another run. Release 1.9 laid every level out again with the
handshake and marker mend; its figures are in the README and in
Tulameen-VFU releases, and a table here keeps those of the run that it
names. They are those
of revision 1 unless a table gives both. Revision 2 has a sign-off
configuration of its own with the same port budgets and IR limit. The
behaviour at the ports and the register map are given in the Tulameen-VFU
interface.


Neighbours and budgets
----------------------

Each of the four lanes takes one update per ``clk`` cycle from the projection
unit and hands its record to the mesher exactly 10 cycles later, for hits and
misses alike. Nothing stalls and neither edge has a ready signal. The mesher
needs no skid buffer, but it must take a record from each valid lane in each
cycle. The
specification allows 14 cycles, and both revisions keep the latency at 10.

.. list-table::
   :header-rows: 1

   * - neighbour
     - ports
     - clock
     - budget outside the block
     - left inside the block
   * - projection unit
     - ``upd_valid``, ``upd_data`` (in)
     - ``clk``
     - 330 ps
     - 579 ps, less clock-path derate
   * - mesher
     - ``out_valid``, ``out_data`` (out)
     - ``clk``
     - 375 ps
     - 534 ps
   * - brick manager
     - ``fill_*``, ``drain_*`` (in and out)
     - ``clk``
     - 420 ps each way
     - 489 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``ring_clk``
     - 5 ns each way
     - 4.7 ns
   * - tester
     - ``scan_in`` (in), ``scan_out`` (out)
     - clock of the chain
     - 330 ps in, 375 ps out
     -
   * - reset sources
     - ``rst_n``, ``ring_rst_n`` (in)
     - ``clk``, ``ring_clk``
     - 330 ps, 5 ns
     - one period of the reset's clock

The budget outside the block is the input or output delay of the block's
constraints. It holds the neighbour's launch and wire for an input, and the
wire and the neighbour's setup for an output. The budgets are met at SS,
0.63 V, 100 C with 5% OCV, against a setup uncertainty of 28 ps on ``clk`` and
300 ps on ``ring_clk`` and a hold uncertainty of 8 ps. Run r15 gave a worst
setup slack of +31.8 ps (``func``, SS) and a worst hold slack of +12.9 ps
(FF) on revision 1, and +30.3 ps and +12.8 ps on revision 2.

Note that every delay counts from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's tree must therefore bring the
neighbours' port registers to that same arrival (see Clocks). Every minimum
delay is 0, so a neighbour must hold its data at the pins until the edge has
reached the block's port registers, and the block does the same for its
outputs. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and
every port is loaded with 5 fF. In ``shift`` every port has 3 ns each way at
the 10 ns shift period.


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - sinks
   * - ``clk``
     - south edge, M5, x = 72.156 um
     - 0.937 ns (1,067 MHz)
     - 5,842 registers and 36 SRAM clock pins
   * - ``ring_clk``
     - north edge, M5, x = 65.052 um
     - 10 ns (100 MHz)
     - 378 registers

The two clocks are asynchronous, and the chip must treat them so. Their only
crossings are inside the block, in two four-phase handshakes and the two
reset synchronizers, and no port of one domain is timed against the other.
In ``shift`` both clocks run at 10 ns.

The tree figures below come from the clock tree check of run r15 on the
extracted final layout of revision 1. The insertion delay is the mean arrival
at the register clock pins, halfway between the early and late arrival. The
port register window is the spread of the port registers around that mean.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay
     - 254.0
     - 182.6
     - 142.8
   * - ``clk`` register arrivals
     - 242.7 to 259.7
     - 174.5 to 186.9
     - 136.3 to 146.8
   * - ``clk`` port registers (723), from the mean
     - -11.3 to +1.9
     - -8.1 to +2.5
     - -6.5 to +2.8
   * - SRAM clock pins ahead of the register mean
     - 49.6 (42.4 to 52.8)
     - 34.3 (29.2 to 36.6)
     - 25.8 (21.8 to 27.7)
   * - ``ring_clk`` insertion delay
     - 110.0
     - 78.4
     - 61.3
   * - ``ring_clk`` register arrivals
     - 108.8 to 111.8
     - 77.5 to 79.8
     - 60.4 to 62.5
   * - ``ring_clk`` port registers (105), from the mean
     - -0.9 to +1.2
     - -0.6 to +1.1
     - -0.5 to +1.0

The port registers stay on free-running branches of the tree, and they are
held within 5% of the period of the mean (46.85 ps on ``clk``, 500 ps on
``ring_clk``). Sign-off measured the same window at 9.8 ps at worst (SS), and
at 5.8 ps on revision 2. For
the chip's tree, the clock pin is a sink that reaches the block's registers
after the insertion delay of the corner.

The 36 SRAM clock pins (read and write clocks of the 16 payload macros, and
the clocks of the 4 brick tables) are clocked about 50 ps ahead of the
registers at SS, to cover most of the 50 ps of hold that the macro inputs
need. This needs nothing from the chip. Note only that the earliest sink of
the ``clk`` tree is then an SRAM clock pin, not a register.


Synchronizer MTBF
-----------------

The block's six synchronizers are listed here for the chip's failure budget.
Each must reach 2.4 x 10^11 years, the bar that the Tulameen-VFU plan derives
in section Synchronizer MTBF from four slices a chip. The figures are from
run r22, at SS, 0.63 V, 100 C, with tau and T_w measured by simulating the
kit's transistor netlists of ``SDFHx1`` (tau 22.1 ps, T_w 6.8 ps) and
``DFFHQNx1`` (tau 20.8 ps, T_w 4.4 ps), and with the three-flop
synchronizers on ``clk`` of release 1.3. ``make mtbf`` repeats the check
and fails while any line is below the bar.

==================================  =====  ========  ========  =====================  =====================  ======
synchronizer                        flops  clock     f_data    MTBF at 1,067 MHz      MTBF at 1,200 MHz      result
==================================  =====  ========  ========  =====================  =====================  ======
``u_core_regs.u_config_req_sync``   3      clk       50 MHz    2.1e23 s               1.5e19 s (4.7e11 y)    meets
``u_core_regs.u_counter_ack_sync``  3      clk       50 MHz    1.5e23 s               1.1e19 s (3.5e11 y)    meets
``u_ring_node.u_config_ack_sync``   2      ring_clk  f(clk)/3  1.5e187 s              1.3e187 s              meets
``u_ring_node.u_counter_req_sync``  2      ring_clk  f(clk)/3  1.8e187 s              1.6e187 s              meets
``u_rst_sync``, early output        3      clk       2 kHz     2.3e15 s (7.4e7 y)     1.4e13 s (4.4e5 y)     misses
``u_rst_sync``, main output         3      clk       2 kHz     5.1e31 s               2.0e27 s               meets
``u_ring_rst_sync``                 3      ring_clk  2 kHz     above 1e300 s          above 1e300 s          meets
==================================  =====  ========  ========  =====================  =====================  ======

f_data bounds a handshake signal by one change per two ring periods or three
core periods, since it changes again only after the partner's answer, and a
reset pin by two edges a millisecond. The early reset output of
``u_rst_sync`` (one stage of resolution, from its second flop) misses the
bar and is open: its depth is fixed by the reset edges of the interface
specification. A chip whose reset controller releases ``rst_n`` on ``clk``
removes that crossing.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized on
     - minimum low time
     - first transfer after release
   * - ``rst_n``
     - ``clk``
     - 4 ``ring_clk`` periods (40 ns)
     - update at the fourth ``clk`` edge, fill beats once configured
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` periods (40 ns)
     - ring frame at the fourth ``ring_clk`` edge

Both resets are asynchronous and active low. Each passes three flops on its
own clock for both its assertion and its release, so both clocks must run
while either reset is low. The core reset's minimum includes the time that
the ring side needs to see the core's handshake halves cleared. Neither
release has to come first, because each handshake sender waits for its
partner's signal to be low after its own reset, and each receiver takes no
request raised before its own reset ended. At power-up we hold both
resets low for at least 40 ns with both clocks running, and then release them
in either order.

- **Core reset alone.** The brick tables are emptied and the counters
  restart from 0. The core is then unconfigured until a configuration copy
  with ``configured`` set lands, within 12 ``ring_clk`` periods. The first
  copy after the reset is made after it ends, from the ring registers as they
  are then, so a write served during the reset is the one that counts. Meanwhile
  every lane is enabled, ``fill_ready`` stays low and every update returns a
  miss record at the fixed latency.
- **Ring reset alone.** The core keeps its configuration and its traffic. The
  ring registers return to their reset values with ``configured`` at 0, so
  the core ignores the copies until software configures the node again.

Neither reset clears the SRAM contents. The exact edges, and what each reset
clears, are given in the Tulameen-VFU interface, section Resets.


Register ring
-------------

``ring_node_id`` is a strap. It must be tied to the node address of this
slice (0 to 3), different on each slice of the ring, and held constant. The
node reads it back in ``ID`` bits 1:0. A frame passes the node in one
``ring_clk`` cycle and is never held, which adds one cycle per node to the
ring.

Software configures the block by writing ``CONTROL`` (lane enables), ``BAND``
and ``CAP``, and then setting ``configured`` (``CONTROL`` bit 31). A write
takes effect in the core within 12 ``ring_clk`` periods, and a counter read
is at most 64 periods old. The register map is given in the Tulameen-VFU
interface, section Register ring, and the copy rules in section
Configuration.


Fill and drain
--------------

The brick manager installs and evicts bricks in the gaps between depth
frames. The engine moves a word for a lane only in a cycle in which that lane
holds no valid update in its first five stages, so a lane under full traffic
holds a command back until the traffic stops. It takes one command at a time.

- An install is a header followed by 8 voxel words, 9 fill beats in all.
- An evict is one header on the fill port, and it returns a header and the 8
  stored words, 9 drain beats in all.
- Updates to the index of an install in progress are misses until the
  install completes.
- A command cut by a core reset must be sent again from its header.

``fill_ready`` is driven from a flop and can fall one edge after the buffer
behind it fills. It stays low during a core reset and while the core is
unconfigured. ``drain_ready`` may fall at any edge without loss, and once
``drain_valid`` is high, it and ``drain_data`` hold until the beat is taken. The beat
framing is given in the Tulameen-VFU interface, section Fill and drain.


Scan
----

Every flop except the six of the two reset synchronizers is a scan flop. The
17 chains are stitched after placement, by location and by clock-gate
branch, and each stays inside one clock domain, so shift needs no lockup
latch. The lengths are those of the stitch record of run r15.

=========  ============  ==============
chains     clock         flops in each
=========  ============  ==============
0 to 14    ``clk``       365
15         ``clk``       364
16         ``ring_clk``  375
=========  ============  ==============

From release 1.3 the chains also hold the spare flops (35 on ``clk`` and 4
to 6 on ``ring_clk``), whose data inputs are tied low until a metal-only
change uses them. The core chains then hold 367 to 368 flops on the base
and 403 to 404 on the drop, revision 3 and the grade, and the ring chain
379, 380 and 383 (run r23). Up to release 1.8 revision 3's chains were the
drop's; from release 1.9 it is stitched by its own placement (403 to 404
flops a core chain, run r42). The stitch record of each level goes with its
hand-off.

``scan_en`` and ``scan_mode`` must be held at 0 in functional operation, and
``scan_out`` has no defined value there. For shift both are held at 1 and
both clocks run at 10 ns (100 MHz), and a full load of the longest chain
takes 375 cycles. With ``scan_mode`` at 1 the reset synchronizers pass the reset
pins straight through, so the tester controls the resets and must hold them
steady while it shifts. A chain may invert, because the scan flop has only
an inverted output. In run r15 shift had +489 ps of setup slack at SS and
+12.9 ps of hold slack at FF on revision 1.


Power
-----

The block's supply pins are its M7 straps. They run north to south over the
full core height, from y = 1.071 to 95.319 um, and VSS and VDD alternate
5.4 um apart. The centre of the first strap (VSS) is placed 2.0 um from the
west core edge, which lies 1.08 um inside the die edge.

=====  ======  ========  ========  ======================================
net    straps  width     pitch     strap centres (um)
=====  ======  ========  ========  ======================================
VSS    14      0.544 um  10.8 um   x = 3.080 + 10.8 k, k = 0 to 13
VDD    13      0.544 um  10.8 um   x = 8.480 + 10.8 k, k = 0 to 12
=====  ======  ========  ========  ======================================

The easternmost straps are VDD at x = 138.080 um and VSS at x = 143.480 um.
Below M7 the grid has M5 and M6 straps at a 5.4 um pitch and M1 and M2
rails. The SRAM supply pins are M4 bars, met by M5 straps at a 2.16 um pitch
over each macro. The chip's grid meets the M7 straps from M8.

.. list-table::
   :header-rows: 1

   * - figure (run r15, revision 1)
     - value
   * - static drop on VDD
     - 1.65% (11.5 mV), at the lane 0 brick table
   * - static drop on VSS
     - 1.40% (9.81 mV), at a lane 0 payload macro
   * - limit
     - 3% of 0.7 V on each rail (21 mV)
   * - power at TT on the workload
     - 153.0 mW (estimate), 155.9 mW on revision 2
   * - of which in the SRAM macros
     - 126.9 mW (estimate)
   * - macro power added to the SRAM views
     - 1.2 mW per payload macro and 0.3 mW per brick table, 20.4 mW in all

The drop is static, at TT and 0.7 V, with an ideal supply at each of the 27
M7 straps. The chip's grid must therefore reach every strap, and its own drop
down to the straps comes on top. Power is taken over the sustained stretch of
the workload (1,413 to 4,224 ns), in which every lane takes an update in
every cycle. The SRAM views are typical only, and the macro power is their
Liberty power with the configured figures added, so the power and the drop
are estimates.


Spare cells and decap
---------------------

Every level carries spare cells for metal-only changes and decap cells
(the Tulameen-VFU plan, section Spare cells and decoupling capacitance).
Each level's hand-off has a spare map, ``spare_map.csv``, generated by
``flow/spare_map.py`` from the signed-off DEF: one row per spare cell with
its cluster, cell, type, place (centre, um) and state, free or used, and the
net that a used one drives.

A metal-only change uses the map as revision 3 did from release 1.3 to
1.8 (run r24); from release 1.9 revision 3 is laid out anew, since the
change from spares failed on the drop's new layout (run r42, the
Tulameen-VFU plan, section Revision 3 laid out anew):

- Each gate of the change goes to a free spare of its type, or to two or
  three spares where the clusters hold no such type, chosen nearest the
  logic that it joins. The patch finder and ``flow/eco_spares.py`` do this
  for a patch, and a gate more than 35 um from its spare is refused.
- A new register goes to a free spare flop on its clock. The spare flops
  are already on the clock tree, on a free-running leaf, and in a scan
  chain, so the tree, its sinks and the chains stay as they are. An enable
  or a synchronous reset is made in front of D, as synthesis maps it.
- The spare's inputs leave the cluster's tie cell; unused inputs stay on
  the tie of the value that gives the gate's function.
- The touched nets keep their wiring, with a cut at each pin that leaves a
  net and a branch to each new load, on M2 to M4, and every other net is
  held. A timing repair uses spares or routing only. Revision 3 so changes
  the masks M1 to M4 and V1 to V3 and keeps V4 to M7, with every cell, fill
  and decap in place (run r27). Until release 1.3 its touched nets were
  routed again whole, which changed M1 to M7 and V1 to V6.
- A spare flop keeps its own name. The constraints and crossing entries
  that name the register it becomes are repeated for the spare
  (``constraints/eco_spares.sdc``, generated), and the chip's constraints
  must do the same.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - pitch
     - extent (um)
   * - west
     - ``upd_valid``, ``upd_data``
     - 276
     - M4
     - 0.336 or 0.384 um
     - y = 1.260 to 95.148
   * - east
     - ``out_valid``, ``out_data``
     - 388
     - M4
     - 0.240 or 0.288 um
     - y = 1.212 to 95.196
   * - north
     - ``fill_*``, ``ring_*``, ``drain_*``
     - 234
     - M5
     - 0.144 um
     - x = 55.548 to 89.100
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - 38
     - M5
     - 0.144 um in groups
     - x = 5.388 to 139.212

Pins sit on the die edge, 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5.
On the west and east edges each lane has a band of 23.5575 um, a quarter of
the core height, with lane 0 northmost. In each band the valid bit comes
first from the north, followed by the lane's data bits from bit 0 southward.
The pins are spread evenly over the band and placed on the nearest M4 track
(0.048 um), which is why the pitch alternates. The neighbours' facing pins
must stand at the same heights for the lanes to connect straight across the
edge.

The north pins are centred on the die, over the gap between the two north
SRAM groups, where the fill, drain and ring port registers are placed. From
west to east they are ``fill_valid``, ``fill_ready``, ``fill_data[0]`` to
``[63]``, ``ring_clk``, ``ring_rst_n``, ``ring_node_id[0]`` and ``[1]``,
``ring_in_valid``, ``ring_in_data[0]`` to ``[47]``, ``ring_out_valid``,
``ring_out_data[0]`` to ``[47]``, ``drain_valid``, ``drain_ready`` and
``drain_data[0]`` to ``[63]``.

On the south edge ``rst_n`` (x = 72.012 um) and ``clk`` (72.156 um) enter at
the centre, followed after one free pin position by ``scan_en``, ``scan_mode``,
``scan_in[16]`` and ``scan_out[16]`` from x = 72.444 um. The pins of core
chain c stand under the strip of the core that the chain covers. The strips
are 8.903 um wide (the core width over 16). ``scan_in[c]`` is on the M5
track nearest to x = 1.08 + 8.903 (c + 0.5) - 0.144 um, and ``scan_out[c]``
is 0.288 um east of it.

The block uses every layer from M1 to M7 over its whole outline. Cells and
rails are on M1 and M2, signals are routed on M2 to M7 and the supply straps
are on M5, M6 and M7. Nothing of the block lies above M7, so the chip may use
M8 and M9 over it for its grid and for routes across. Below M8 the chip keeps
its cells and wires out of the outline. The core sits 1.08 um inside the die
edge on every side, and that margin holds only the pins and their wires. The
M7 straps end 1.071 um from the north and south edges, and the easternmost
VSS strap ends 0.860 um from the east edge, so a neighbour with M7 at its
west edge must keep the layer's spacing to it.


Revisions at the ports
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - bits of lane L
     - revision 1 (``vfu``)
     - revision 2 (``vfu_drop``)
     - revision 3 (``vfu_eco``)
   * - update confidence ``q``
     - ``upd_data[68*L+3:68*L]``
     - not read
     - weights the class counts
     - as revision 2
   * - reserved field of the output record
     - ``out_data[96*L+15:96*L]``
     - 0
     - runner-up class (15:8) and its confidence (7:0)
     - as revision 2
   * - revision field of ``ID``
     - ``ID`` bits 15:8
     - 0x01
     - 0x02
     - 0x03
   * - counter freeze, ``CONTROL`` bit 30
     - ring register
     - reads 0
     - reads 0
     - freezes all eight counters

Every other port, field, pin and budget is the same in every revision, and
so is the latency. The values of the top class and its confidence follow the
count rules of each revision, given in the Tulameen-VFU interface, section
Revision 2. In revision 2 an update with ``q`` at 0 leaves every class entry
unchanged. The projection unit must therefore drive the real confidence into
both revisions, because a tie-off to 0 would stop class fusion in revision 2.
Software tells the revisions apart by ``ID``. In revision 1 the 16 confidence
inputs are unread and the 64 reserved outputs are constant 0, which the
chip's structural checks can report.

Revision 3 is revision 2 with the counter freeze of the interface
specification, section Counter freeze, made as an ECO on revision 2's layout,
and it is the revision that goes to tapeout. Its ports, pins, outline, macros, grid, latency and port timing are
revision 2's. Debug software that wants the eight counters as one instant
sets ``freeze`` with ``configured`` at 1, waits 76 ``ring_clk`` periods, reads
the counters and clears ``freeze`` again. A ring reset alone leaves the core
frozen until software writes ``CONTROL`` again.


1,200 MHz grade
---------------

The chip variant with LPDDR5X-9600 memory takes ``vfu_1200`` in the same slot.
It has revision 3's function, ports, pins, outline, SRAM macros and power
grid, and its own layout. What changes for the chip is given below, from
sign-off run r40 (its layout of release 1.8). Its figures for power and IR
drop are estimates, since the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - item
     - ``vfu_eco``
     - ``vfu_1200``
   * - ``clk`` period
     - 0.937 ns (1,067 MHz)
     - 0.833 ns (1,200 MHz)
   * - latency
     - 10 cycles, 9.4 ns
     - 10 cycles, 8.3 ns
   * - port budgets of the neighbours
     - west 330, east 375, fill and drain 420 ps
     - the same in ps, so each neighbour's own side is 104 ps shorter
   * - ``clk`` insertion delay at SS (register arrivals)
     - see section Clocks
     - 237.8 to 268.4 ps
   * - port registers from the mean clock
     - within 46.85 ps (5% of the period)
     - within 41.65 ps, 22.5 ps at worst, input port registers 20 ps
       early as on revision 4
   * - update, fill and scan-in inputs
     - a port buffer
     - each drives one fixed delay cell (``HB4xp67``), whose pin load the
       Liberty models give
   * - handshake crossings and ``rst_n``, bound
     - 937 ps
     - 833 ps, one core period
   * - power at TT on the workload
     - 155.9 mW
     - 174.8 mW, 142.5 mW of it in the SRAMs
   * - SRAM power in the IR analysis
     - 1.2 and 0.3 mW a macro
     - 1.35 and 0.34 mW a macro
   * - static IR drop, VDD / VSS
     - 1.65% / 1.40%
     - 1.85% / 1.58%
   * - speed grade field, ``ID`` bits 3:2
     - 0
     - 1
   * - scan chains
     - revision 3's stitch record
     - the grade's own record (17 chains ordered by clock leaf, 872
       shifts)

The ring clock, scan shift at 10 ns, the resets and every register rule are
the same. Software tells the grades apart by the speed grade field, and
should compare ``ID`` field by field rather than as one word, since bits 3:2
differ between the grades. At 1,200 MHz a 32-bit counter, which rises by at
most one each cycle, saturates after 3.6 s at the earliest. The chip's scan
patterns for the grade must come from its own netlist and chain record.


Revision 4
----------

``vfu_lp`` is the stepping after the tapeout revision. It takes the same slot
with revision 3's ports, pins, outline, SRAM macros, power grid, function,
latency, register map and port timing, and its own layout. What changes for
the chip is given below, from sign-off run r28 (power and IR drop are
estimates, since the SRAM views are typical only).

.. list-table::
   :header-rows: 1

   * - item
     - ``vfu_eco``
     - ``vfu_lp``
   * - power at TT on the workload
     - 155.2 mW, 126.9 mW of it in the SRAMs
     - 86.5 mW, 57.8 mW of it in the SRAMs
   * - static IR drop, VDD / VSS
     - 1.65% / 1.40%
     - 1.65% / 1.00%
   * - revision field, ``ID`` bits 15:8
     - 0x03
     - 0x04
   * - core reset: port handshakes cleared, other logic cleared, first
       transfer taken (edges of ``clk`` after the pin changes)
     - third, fourth, fourth
     - fourth, fifth, fifth
   * - ring reset
     - unchanged
     - unchanged
   * - port registers from the mean clock at SS
     - within 10.0 ps
     - within 22.7 ps (the input port registers run 20 ps early), inside
       the 46.85 ps window
   * - scan chains
     - revision 3's stitch record
     - its own record (17 chains)

The chip's reset sequencer and the projection unit must allow for the later
edges of revision 4: an update or fill beat offered at the fourth edge after
``rst_n`` rises is dropped, and the first one taken is at the fifth. A
neighbour that was timed to revision 3's counts loses one transfer after
each core reset. The ring side is unchanged. The SRAM power falls because
each macro clock pin runs only in the cycles that use its port, which the
views charge on every edge. A compiled SRAM that gates its own clock would
show less of this saving. The chip's scan patterns for revision 4 must come
from its own netlist and chain record.


Derivative with 64 bricks a lane
--------------------------------

``vfu_x2`` keeps twice as many bricks a lane on chip, for chips with larger
scenes. It has revision 4's ports (names, widths, edges and order along each
edge), function, latency, register map, resets and port timing, and a
larger outline of its own. What changes for the chip is given below, from
sign-off run r34 (power and IR drop are estimates, since the SRAM views are
typical only). Release 1.6 laid it out again on a smaller outline, sized
at the base's utilization, so the pin positions below replace release
1.5's.

.. list-table::
   :header-rows: 1

   * - item
     - ``vfu_lp``
     - ``vfu_x2``
   * - die
     - 144.612 x 96.390 um
     - 156.330 x 104.220 um (16,292.7 um2)
   * - ``upd_`` pins, west edge (x = 0.042 um)
     - y 1.260 to 95.148 um
     - y 1.260 to 102.972 um
   * - ``out_`` pins, east edge
     - x 144.570, y 1.212 to 95.196 um
     - x 156.288, y 1.212 to 103.020 um
   * - ``fill_``, ``ring_``, ``drain_`` pins, north edge
     - y 96.348, x 55.548 to 89.100 um
     - y 104.178, x 61.404 to 94.956 um
   * - ``clk``, ``rst_n``, ``scan_`` pins, south edge (y = 0.042 um)
     - ``clk`` at x 72.156, chains from 5.388 to 139.212 um
     - ``clk`` at x 78.012, chains from 5.772 to 150.588 um
   * - bricks a lane, table index
     - 32, five bits
     - 64, six bits (interface specification, section Derivative with 64
       bricks a lane)
   * - fill and drain header bit 8
     - 0
     - index bit 5; the manager must send the whole index
   * - revision field, ``ID`` bits 15:8
     - 0x04
     - 0x84
   * - SRAM macros
     - 16 x ``fakeregfile_64x64``, 4 x ``fakeram_32x46``
     - 16 x ``fakeregfile_128x64``, 8 x ``fakeram_32x46``
   * - power at TT on the workload
     - 86.5 mW, 57.8 mW of it in the SRAMs
     - 88.8 mW, 59.5 mW of it in the SRAMs
   * - static IR drop, VDD / VSS
     - 1.65% / 1.00%
     - 0.99% / 0.93%
   * - supply pins
     - M7 straps at 10.8 um
     - M7 straps at 10.8 um over the larger core (14 for VDD, 15 for
       VSS)
   * - scan chains
     - 17, its own record
     - 17 of 413 to 414 flops, ordered by clock leaf, its own record

Pins keep their edges and their order along each edge, and spread with the
edges as the base's rule places them: each lane's band on the west and east
edges is 25.5 um tall rather than 23.6 um, and the north and south pin
groups stay centred. The neighbouring blocks' channels must follow these
positions. A brick manager written for revision 4 must be changed: it must
put the index's top bit into bit 8 of every header, or the bricks whose hash
has that bit set are installed where no update looks. Software tells the
derivative apart by bit 15 of the revision field. The reset edges are
revision 4's. The chip's scan patterns must come from the derivative's own
netlist and chain record.


1,333 MHz grade
---------------

The chip variant with LPDDR5X-10667 memory takes ``vfu_1333`` in revision
4's slot. It has revision 4's ports, pins, outline, SRAM macros, power grid,
function, latency in cycles, register map, reset edges and port timing in
absolute terms, and its own layout. What changes for the chip is given
below, from sign-off run r40, its layout of release 1.8 (power and IR drop
are estimates, since the SRAM views are typical only).

.. list-table::
   :header-rows: 1

   * - item
     - ``vfu_lp``
     - ``vfu_1333``
   * - ``clk`` period
     - 0.937 ns (1,067 MHz)
     - 0.750 ns (1,333 MHz)
   * - latency
     - 10 cycles, 9.4 ns
     - 10 cycles, 7.5 ns
   * - port budgets of the neighbours
     - west 330, east 375, fill and drain 420 ps
     - the same in ps, so each neighbour's own side is 187 ps shorter
   * - ``clk`` insertion delay at SS (register arrivals)
     - see section Clocks
     - 251.2 to 283.0 ps
   * - port registers from the mean clock
     - within 46.85 ps (5% of the period)
     - within 37.5 ps, 25.0 ps at worst, input port registers 20 ps
       early as on revision 4
   * - update, fill and scan-in inputs
     - a port buffer
     - each drives one fixed delay cell (``HB4xp67``), whose pin load the
       Liberty models give
   * - power at TT on the workload
     - 86.5 mW, 57.8 mW of it in the SRAMs
     - 108.2 mW, 71.5 mW of it in the SRAMs
   * - SRAM power in the IR analysis
     - 1.2 and 0.3 mW a macro
     - 1.5 and 0.375 mW a macro
   * - static IR drop, VDD / VSS
     - 1.65% / 1.00%
     - 2.04% / 1.24%
   * - ``ID``, revision and speed grade fields
     - 0x04, 0
     - 0x04, 2
   * - core's handshake receivers on ``clk``
     - three flops, the core answers a ring change within 5 cycles
     - four flops, within 6 cycles (4.5 ns)
   * - scan chains
     - 17, its own record
     - 17, core chains of 403 to 404 flops ordered by clock leaf, its own
       record

The ring clock, scan shift at 10 ns, the resets and every register rule are
revision 4's. The extra synchronizer flop is not seen at the ring: the core's
answer still falls inside the ring period in which the request arrives, so
every ring-side bound of the interface specification holds (section Speed
grades). At 1,333 MHz a 32-bit counter saturates after 3.2 s at the
earliest. The chip's scan patterns for the grade must come from its own
netlist and chain record.


Views
-----

``make handoff`` builds the views of every level into
``build/handoff/LEVEL/`` (``vfu``, ``vfu_drop``, ``vfu_eco``,
``vfu_1200``, ``vfu_lp``, ``vfu_x2`` and ``vfu_1333``), each from that
level's own signed-off layout.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - use
   * - GDS
     - final layout
     - chip assembly
   * - LEF abstract
     -
     - chip floorplan and routing
   * - Liberty
     - ``func`` at SS, TT and FF, ``shift`` at SS and FF
     - chip timing
   * - netlist with supply pins
     -
     - LVS and power-aware simulation
   * - netlist without supply pins
     -
     - timing and gate-level simulation
   * - SPEF
     - SS, TT and FF
     - timing of the block from its netlist
   * - SDC
     - ``func`` and ``shift``, each standalone
     - timing of the block from its netlist

The SRAM views are typical only, so every timing figure through a macro is an
estimate, and the constraints derate the macro arcs by 10% each way in place
of the 5% used elsewhere. The kit has one set of extraction rules, so the
parasitics are the same at every corner (47.36 pF of wire capacitance at SS,
TT and FF on revision 1 in run r15).


Timing model accuracy
---------------------

Each Liberty model was read as the block's cell in a timer session with the
port constraints of the delivered SDC, and a few port paths were compared
with the same paths in the block's own timing at that corner (the delivered
netlist, its SPEF and the delivered SDC without driving cells). Setup and hold
of an input count against the clock at the block's pin, and an output's time
is its late or early arrival after the clock edge at the pin. The figures are
from ``make handoff`` on revision 1 in run r15, in ps, as model / block.

=========================  =======  ===============  ===============  ===============
port                       check    SS               TT               FF
=========================  =======  ===============  ===============  ===============
``upd_data[4]``, lane 0    setup    -56.4 / -56.4    -53.2 / -53.3    -47.2 / -47.2
``upd_data[4]``, lane 0    hold     131.1 / 131.1    106.1 / 106.1    92.5 / 92.5
``fill_valid``             setup    26.7 / 26.5      2.3 / 2.3        -9.5 / -9.6
``out_valid[0]``           late     400.2 / 399.9    283.3 / 283.2    217.4 / 217.2
``out_valid[0]``           early    335.8 / 335.7    240.3 / 240.3    186.2 / 186.2
``ring_out_data[0]``       late     292.3 / 292.0    198.4 / 198.2    145.9 / 145.8
``ring_out_data[0]``       early    249.4 / 249.4    170.2 / 170.2    125.9 / 125.8
=========================  =======  ===============  ===============  ===============

The models of ``shift`` give the same figures at SS and FF, and the scan
ports agree to the same 0.4 ps. The models of revision 2 agree with its block
to within 0.4 ps on the same ports. In release run r21 the models of revision 3 and of
the 1,200 MHz grade agreed with their blocks to within 0.5 ps and 0.3 ps, and
the models of the 1,333 MHz grade agreed with its block to within 0.5 ps at SS,
TT and FF (``build/handoff/vfu_1333/accuracy.txt``, run r38). On the grades'
layouts of release 1.8 the models agree with the blocks to within 0.5, 0.4
and 0.4 ps at SS, TT and FF on the 1,200 MHz grade and 0.6, 0.5 and 0.4 ps
on the 1,333 MHz grade, in both modes (hand-off of run r40). The remaining
difference is the model's table interpolation.

The model writer leaves the block's 5% derates out of the delay arcs while it
keeps them in the setup and hold checks. The figures above match only because
the chip session sets the same 5% early and late derates on cells and nets
that the block's constraints set. A chip session without them reads each
clock-to-output 5% short, which was 18 ps on ``out_valid[0]`` at SS. Leaving
out the driving cell when the models were written changed nothing in them.
