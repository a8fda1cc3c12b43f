Tulameen-VFU releases
=====================

Tulameen-VFU is a four-lane TSDF and label voxel fuser, built flat on ASAP7
at 1,067 MHz in seven levels that share the base's ports. A release is one
commit of the sources. Every level is rebuilt from it in a clean clone with
an empty build folder, signed off with ``make signoff`` and handed off with
``make handoff``. From release 1.1 on, sign-off runs with the release bars
(``SIGNOFF_FLAGS=--release``, design review RV-8) and compares the locked
limits. Each release has a run record, and its figures are those of that
run.


Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - what it is
     - first signed off
   * - ``vfu``
     - the base
     - release 1.0 (run r15)
   * - ``vfu_drop``
     - the final RTL drop on the base's floorplan, which weights the class
       counts by the update's confidence and reports the runner-up class
     - release 1.0 (run r15)
   * - ``vfu_eco``
     - revision 3, the tapeout revision: the drop with a counter freeze,
       made as a change on the drop's routed layout up to release 1.8 and
       laid out anew on the base's floorplan from release 1.9
     - release 1.1 (run r17)
   * - ``vfu_1200``
     - revision 3 at 1,200 MHz for the chip variant with LPDDR5X-9600
       memory, laid out anew on the base's floorplan
     - release 1.2 (run r21)
   * - ``vfu_lp``
     - revision 4, the stepping after tapeout: revision 3's function with
       each SRAM clock gated by its port's enable, fewer hold cells and a
       four-flop core reset synchronizer, laid out anew on the base's
       floorplan
     - release 1.4 (run r29)
   * - ``vfu_x2``
     - the derivative of revision 4 for chips with larger scenes: 64 bricks
       a lane in two gated table SRAMs, 128-word payload banks and 24 SRAM
       macros, on an outline of its own with the base's ports in the base's
       order
     - release 1.5 (run r32)
   * - ``vfu_1333``
     - revision 4 at 1,333 MHz for the chip variant with LPDDR5X-10667
       memory, with four-flop handshake receivers on ``clk``, laid out anew
       on revision 4's floorplan
     - release 1.7 (run r38)

Since release 1.3 every layout carries spare cells and decap.


Release runs
------------

=======  ===========  ===  ======  ==============  ==============
release  commit       run  levels  make signoff    make handoff
=======  ===========  ===  ======  ==============  ==============
1.0      ``9000c49``  r15  2       25 min 49 s     11 min 41 s
1.1      ``08bef64``  r17  3       56 min 4 s      25 min 16 s
1.2      ``3d0dd14``  r21  4       67 min 52 s     30 min 14 s
1.3      ``d8a543a``  r25  4       66 min 21 s     14 min 17 s
1.4      ``b1190e5``  r29  5       85 min 55 s     30 min 44 s
1.5      ``761892a``  r32  6       112 min 44 s    37 min 5 s
1.6      ``9376c5d``  r35  6       126 min 41 s    42 min 14 s
1.7      ``4fe6b3d``  r38  7       147 min 58 s    44 min 9 s
1.8      ``7c1e146``  r41  7       146 min 24 s    49 min 47 s
1.9      ``aba4776``  r43  7       189 min 15 s    9 min 39 s
=======  ===========  ===  ======  ==============  ==============

Release 1.9's hand-off time is the last level's; the other six ran beside
the later levels' sign-off. Release 1.3's sign-off ran on ``880ac32``. Its hand-off needed two fixes,
and the time given is that of the last hand-off run, on ``d8a543a``.


Release 1.9
-----------

Release 1.9 is commit ``aba4776`` of the sources. The commits after it add
only notes, the README, pictures and the records of its runs r42 and r43.
It mends three faults at the ports in the RTL of every level and lays every
level out again, revision 3 now from its RTL.

``make signoff`` took 189 min 15 s for the seven levels with the release bars,
and ``signoff run --release`` gave SIGNOFF PASS on ``vfu``, ``vfu_drop``,
``vfu_eco``, ``vfu_1200``, ``vfu_lp``, ``vfu_x2`` and ``vfu_1333``. Every
project check passed on each level and failed on its bad input. The final
layouts are byte for byte those of run r42. The hand-off read back all seven
levels (six of them beside the later levels' sign-off, 8 to 10 min each,
and the last in 9 min 39 s), and ``make handoff-bad`` refused every damaged view
(42). CI passed on a clean clone of the release in 23 min 22 s beside the
release run.

Closed in release 1.9
~~~~~~~~~~~~~~~~~~~~~

- The handshake receivers reset their acknowledge to 1, so a request held
  across a receiver's own reset is never taken: after a long core reset the
  core no longer takes a configuration copy replaced long before, and after
  a long ring reset a counter read no longer returns a stale copy marked
  fresh. A drained voxel word carries marker 0, also for an index never
  written. The bench has a case for each, which fails on every level before
  the mend and passes after it (run r42); the payload SRAM models power up
  random.
- Revision 3 is laid out from its RTL on the base's floorplan, since the
  change from spares failed on the drop's new layout (design review RV-26).
- The interface specification states seven rules that it left open or
  stated wrongly (counters during a core reset, the stored sum of the
  normalized output, the landing edge, the cut install, the drain hold and
  the engine's times).

Limits of release 1.9
~~~~~~~~~~~~~~~~~~~~~

Revision 3 is no longer a metal-only change of the drop; the scripts of
that change stay in the tree and run at ``7c1e146``, and a later metal-only
change needs the fixes that RV-26 lists. The new layouts moved in ways that
were not looked into: the derivative's setup fell from +81.4 to +27.5 ps
and its hold cells rose from 143 to 332, the base's hold cells from 1,287
to 1,817, and the 1,333 MHz grade's setup is +15.7 ps. The drop and the
1,333 MHz grade needed decap and spare settings of their own to pass the
floorplan check. CI took 23 min 22 s beside the release, over the 20-minute
aim. ``make LEVEL=vfu_1200 mtbf`` still fails on revision 3's early reset
output.


Release 1.8
-----------

Release 1.8 is commit ``7c1e146`` of the sources. The commits after it add
only notes, the README and the records of its run r41. It lays out both
speed grades again with their hold designed in, bounds the 1,200 MHz
grade's crossings by its own period, and stops the flow on a level name
without a settings file.

``make signoff`` took 146 min 24 s for the seven levels with the release bars,
and ``signoff run --release`` gave SIGNOFF PASS on ``vfu``, ``vfu_drop``,
``vfu_eco``, ``vfu_1200``, ``vfu_lp``, ``vfu_x2`` and ``vfu_1333``. Every
project check passed on each level and failed on its bad input. The final
layouts of ``vfu``, ``vfu_drop``, ``vfu_eco``, ``vfu_lp`` and ``vfu_x2``
are byte for byte those of release 1.7, and the grades' are those of run
r40. ``make handoff`` read back all seven levels in 49 min 47 s, and ``make
handoff-bad`` refused every damaged view (42) in 2 min 46 s. CI passed on a
clean clone of the release in 10 min 40 s beside the release run and in
12 min 38 s alone on the machine afterwards.

Closed in release 1.8
~~~~~~~~~~~~~~~~~~~~~

- RV-23. The grades' port hold class has a stated cause: the hold check
  sets the reference register's early, derated clock against the port
  register's late one, 23 to 25 ps apart at FF, and a 20 ps lead at SS is
  8 ps there, so a port path needs about 39 ps of data delay at FF and has
  15 to 19 ps. Revision 4's repair happened to turn its port buffers into
  delay cells; the grade's padded instead (run r39). Both grades now take
  the derivative's fixed delay cell on the update, fill and scan-in ports
  and its chain order by clock leaf, and the 1,200 MHz grade revision 4's
  lead, delay cells and missed-only repair. Hold cells: 89 against 1,648
  on ``vfu_1200`` and 197 against 546 on ``vfu_1333``; no fill port cell
  and one update port cell (on the margin) in the two (run r40).
- RV-24. The 1,200 MHz grade bounds its crossings and ``rst_n`` by
  833 ps.
- RV-25. A level other than the base with no settings file stops the
  flow; ``make settings-check-bad`` sees a misspelt name refused in CI.
- The plan's section Hold cells and channel density gives each level's
  hold design and count in one table.

Limits of release 1.8
~~~~~~~~~~~~~~~~~~~~~

The grades' scan-in ports still take 8 and 2 hold cells, since the chain
heads have no lead; leading them at the tree took 460 cells after the tree
in a scratch build and was not adopted (run r39). Both grades' trees came
out with more buffers (748 against 722 and 701 against 663) and 0.6 mW
more clock power, so total power did not fall (108.2 against 107.7 mW,
and 174.8 mW as before); why the tree builder made them so was not looked
into. The 1,333 MHz grade's setup fell from +24.1 to +19.9 ps (R6 to R7
products) and its west inputs keep +81.3 ps after the delay cells. ``make
LEVEL=vfu_1200 mtbf`` still fails on revision 3's early reset output
(4.4 x 10^5 years at 1,200 MHz), which only an RTL change can mend.


Release 1.7
-----------

Release 1.7 is commit ``4fe6b3d`` of the sources. The commits after it add
only notes, the README and the records of its run r38. It adds the 1,333 MHz
grade ``vfu_1333`` of revision 4 with its hand-off views, moves each level's
layout settings into a file of its own, and runs CI's seven levels side by
side.

``make signoff`` took 147 min 58 s for the seven levels with the release bars,
and ``signoff run --release`` gave SIGNOFF PASS on ``vfu``, ``vfu_drop``,
``vfu_eco``, ``vfu_1200``, ``vfu_lp``, ``vfu_x2`` and ``vfu_1333``. Every
project check passed on each level and failed on its bad input. The final
layouts of the six earlier levels are byte for byte those of release 1.6,
and the grade's is that of run r37. ``make handoff`` read back all seven
levels in 44 min 9 s, and ``make handoff-bad`` refused every damaged view
(42) in 2 min 26 s. CI passed on a clean clone of the release in 10 min
51 s alone on the machine, and on a clean clone of ``fef25dd``, which
differs from the release in two constraint files, in 15 min 7 s beside the
first release run.

Closed in release 1.7
~~~~~~~~~~~~~~~~~~~~~

- The 1,333 MHz grade ``vfu_1333`` (runs r36 and r37). Synthesized at
  0.750 ns, revision 4 met every class of path at placement and on global
  routes, so the pipeline and the latency of 10 cycles (7.5 ns) stay. Its
  two handshake receivers on ``clk`` take a fourth flop for the MTBF bar at
  1,333 MHz, which the ring does not see. It reads speed grade 2 in
  ``ID``, signs off at +24.1 ps of setup and +10.1 ps of hold, and draws
  107.7 mW on the workload (an estimate). ``make LEVEL=vfu_1333 mtbf``
  passes every line.
- RV-22. ``flow/settings.tcl`` holds the base's settings and reads
  ``flow/levels/LEVEL.tcl`` last, with only that level's departures. A dump
  of every setting matched the old file for the seven levels, and the six
  earlier layouts came out byte for byte as before.
- The derivative's die area is a locked limit, and its sign-off
  configuration no longer repeats it as a goal.
- The review of the grade's plan sections (D-25 to D-31) added the IR
  estimate, the skew allowance of the MTBF figures and the grade's shift
  constraints and limits before its sign-off build.

Limits of release 1.7
~~~~~~~~~~~~~~~~~~~~~

The grade has 546 hold cells, 290 of them between the update ports and R1
where revision 4 has 15. Before the repair after the tree its update port
paths missed by up to 8.5 ps at both FF and SS, which revision 4's 20 ps
port register lead prevents. The cause was not found, and the derivative's
fixed port delay cells were not adopted for it. A scratch build with them
took no cell in the port classes and 354 hold cells at the two repairs
against 546 (run r37). Its worst
setup path, ``drain_ready`` into the fill and drain slot count, has
+24.1 ps in sign-off.

The 1,200 MHz grade keeps 937 ps as the bound of its handshake crossings
and reset input, longer than its 833 ps period, so that its layout stays
as released. The 1,333 MHz grade bounds them by its own period.


Release 1.6
-----------

Release 1.6 is commit ``9376c5d`` of the sources. The commits after it add
only notes, the README and the records of its run r35. It lays the
derivative ``vfu_x2`` out again on an outline sized at 51% by the base's
measure of utilization, now the one measure of every level (plan, section
Utilization), buffers the derivative's update, fill and scan inputs with
fixed delay cells, and runs CI's six levels side by side.

``make signoff`` took 126 min 41 s for the six levels with the release bars, and
``signoff run --release`` gave SIGNOFF PASS on ``vfu``, ``vfu_drop``,
``vfu_eco``, ``vfu_1200``, ``vfu_lp`` and ``vfu_x2``. Every project check
passed on each level and failed on its bad input. The final layouts of the
five earlier levels are byte for byte those of release 1.5, and the
derivative's is that of run r34. ``make handoff`` read back all six levels
in 42 min 14 s, and ``make handoff-bad`` refused every damaged view (36) in
2 min 17 s. CI passed on a clean clone of the release's sources in 10 min 30 s
alone on the machine and in 13 min 0 s beside the release run.

Closed in release 1.6
~~~~~~~~~~~~~~~~~~~~~

- RV-18. The derivative's outline is sized at 51% of the core outside the
  macros, spares out, as the base's: die 156.330 x 104.220 um (16,292.7
  um2, 7.4% less than release 1.5), 51.3% after placement repair (run
  r33). Setup rose from +35.6 to +81.4 ps, hold at FF from +7.7 to
  +9.2 ps, power stayed at 88.8 mW against 95.0 mW (estimate), and hold
  cells fell from 239 to 143 (run r34).
- RV-19. ``make ci`` runs the six levels side by side, each on its share
  of the cores at as many threads, after the base's floorplan that three of
  them read.
- RV-20. The README is short; the release history and the spares picture
  are here.
- RV-21. The derivative's update-port hold class moved because the repair
  either resized the port buffers or padded behind them. Its cause is the
  tree's derate spread between the port budget's reference register and the
  port registers, not a late clock. The flow now puts a fixed ``HB4xp67``
  on each update, fill and scan input, and the class took no cell and no
  resize at either stage in runs r33 and r34 and on a core one row taller.
- The review of the changed plan sections (D-18 to D-24) corrected the need
  of the port paths, added the scan inputs, and fixed figures of the band,
  the table gap and the north pins before the flow changed.

Limits of release 1.6
~~~~~~~~~~~~~~~~~~~~~

The derivative's register spread at SS is 38.6 ps against the tree check's
40 ps (release 1.5: 35.0 ps). Its functional register hold classes still
move with placement: 143 hold cells on the fixed outline and 272 on a core
one row taller, in a scratch run (run r34). One scan input still takes a
one-stage delay cell after the tree. CI's thread count for each level is
smaller than the release's eight, which gave byte-identical netlists and
layouts through the decap stage for the base, the drop and the derivative,
but was not compared after detailed routing, which CI does not run.


Release 1.5
-----------

Release 1.5 is commit ``761892a`` of the sources. The commits after it add
only notes, the README and the records of its run r32. It adds the
derivative ``vfu_x2`` with its hand-off views, the scan chains ordered by
clock leaf on the derivative, and ``make handoff-bad`` in the release run.

``make signoff`` took 112 min 44 s for the six levels with the release bars,
and ``signoff run --release`` gave SIGNOFF PASS on ``vfu``, ``vfu_drop``,
``vfu_eco``, ``vfu_1200``, ``vfu_lp`` and ``vfu_x2``. Every project check
passed on each level and failed on its bad input. The final layouts of the
five earlier levels are byte for byte those of release 1.4, and the
derivative's is that of run r31. ``make handoff`` read back all six levels
in 37 min 5 s, and ``make handoff-bad`` refused every damaged view (36) in
1 min 45 s. Every figure equals the README's table of targets against
results, which is taken from this run.

For each level the hand-off holds the merged GDS, a LEF abstract, Liberty
models of ``func`` at SS, TT and FF and of ``shift`` at SS and FF, the final
netlist with and without supply pins, SPEF for each corner, a standalone SDC
for each mode and the spare map. The open tools read back every view. The
Tulameen-VFU integration describes how the block sits in the chip, what
revision 4 and the derivative change for it and how a metal-only change uses
the spares. The Tulameen-VFU interface holds the ring register map, revision
4's reset edges and the derivative's table and header.

Closed in release 1.5
~~~~~~~~~~~~~~~~~~~~~

- The derivative ``vfu_x2`` (runs r30 and r31). It keeps 64 bricks a lane
  in two gated 32-entry table SRAMs, picked by the index's top bit, which
  folds bits 5 and 0 of the coordinates. It has 128-word payload banks and
  24 macros, sends the index's top bit in header bit 8 and reads ``ID``
  revision 0x84. Its outline was fixed at its RTL freeze at 51.0% of the
  rows (die 162.432 x 108.270 um), and its ports keep the base's edges and
  order. It draws 88.7 mW on the workload against 95.0 mW (estimate).
- The derivative's bench patch was written from the specification without
  the RTL patch. It adds four tests and spreads
  the workload over all 64 bricks of each lane. A check of our own watches
  the derivative's 40 SRAM clock pins.
- RV-15. On the derivative the scan chains are ordered again after the tree
  by clock leaf, which took its shift hold cells from 226 to 68.
- RV-16. The hold repair's cells at global routing come from the setup
  repair's own hold pass, and the trace read more slack than the repair saw
  because it routed the block again. The derivative counts those cells, lets
  that pass use the delay cells and traces on the stage's own routes.
- RV-17. The release runs ``make handoff-bad``.
- The derivative's design review (D-1 to D-17) changed its specification
  before the RTL landed. The manager sends the whole six-bit index, and the
  engine waits for the lane whichever table it uses.

Limits of release 1.5
~~~~~~~~~~~~~~~~~~~~~

CI passed alone on a clean clone of the release's sources in 24 min 7 s
(run r32), about four minutes a level and four minutes over the 20 minutes
that CI was kept near. Its six levels ran one after another. Release 1.4's
CI took 1,138 to 1,247 s for five levels. Release 1.6 closed this.

The derivative's sign-off configuration loads the views of the 64-word
payload macro, which no instance of the derivative uses. Its frozen check
reads the base's final layout for the ports and their order, and without
those views it stopped on the base's macros.

The specification's cell figure is locked for sign-off as 96,000 cells for
the base and 104,000 for the later levels. These are twice the statement of
work's figures (about 48,000, and about 4,000 more after the drop), so
sign-off's size check allows more cells than the requirement implies.


Release 1.4
-----------

Release 1.4 was commit ``b1190e5``, with revision 4 and revision 3 on seven
masks (run r29). It closed revision 4 (``vfu_lp``) with SRAM clock gating,
its hold fixes and a four-flop core reset synchronizer, the metal-only
change on seven masks, and the channel limit at 80% (runs r26 to r29). CI
passed in 1,247 s beside the release run.


Earlier releases
----------------

Release 1.3 was commit ``d8a543a``, with spares and decap in every layout
and revision 3 made from the drop's spares (run r25). CI passed in
18 min 17 s beside the release run.

Release 1.2 was commit ``3d0dd14``, with the 1,200 MHz grade and revision 3
by the rectification ECO (run r21).

Release 1.1 was commit ``08bef64``, with three levels and revision 3 by the
cone-copy ECO (run r17).

Release 1.0 was commit ``9000c49``, with the base and the drop (run r15).


Spares, decap, hold cells and the metal-only change
---------------------------------------------------

These figures sit beside the targets in release 1.9 (run r43). Their rules
are the plan's, or came from the change's patch, rather than from the
specification. Every layout was made again in run r42.

.. list-table::
   :header-rows: 1

   * - figure
     - rule
     - ``vfu``
     - ``vfu_drop``
     - ``vfu_eco``
     - ``vfu_1200``
     - ``vfu_lp``
     - ``vfu_x2``
     - ``vfu_1333``
   * - spare cells
     - by the plan's rule
     - 797 in 35 clusters
     - 782
     - 783, none used
     - 783
     - 783
     - 892 in 40 clusters
     - 799 in 35 clusters
   * - decap (clock, SRAM, loop)
     - 11.0, 3.2, 1.4 pF
     - 12.76, 3.41, 1.76 pF
     - 11.95, 3.70, 1.45 pF (17 fF a driver, loop within 7 um)
     - 13.99, 3.21, 1.49 pF
     - 14.59, 3.28, 1.44 pF
     - 12.82, 3.65, 1.61 pF
     - 13.31, 4.79, 1.54 pF (SRAM target 4.1 pF)
     - 11.09, 3.99, 2.84 pF (loop loads first, clock within 5 um)
   * - hold cells in the final layout
     - none; the plan's hold design for each level
     - 1,817 (1,287 in release 1.8)
     - 1,357 (1,754)
     - 1,702 (the drop's 1,754)
     - 118 (89)
     - 234 (224)
     - 332 (143)
     - 151 (197)
   * - synchronizer MTBF at SS
     - 2.4 x 10^11 years each (plan)
     - handshakes and main resets meet it at 1,067 and 1,200 MHz; the
       early reset output misses (7 x 10^7 years)
     - same RTL
     - same
     - same
     - every synchronizer meets it; the early reset output 1.6 x 10^24
       years
     - as revision 4
     - every synchronizer meets it at 1,333 MHz with four-flop handshake
       receivers; the early reset output 2.0 x 10^16 years
   * - ECO: cells added, removed, resized, moved; nets rerouted; layers
       held
     - targets from the patch: 0, 0, 0, 0; 56
     -
     -
     - none from release 1.9, laid out anew; in release 1.8 0, 0, 0, 0;
       56; V4 to M7 (7 masks changed, 13 before)
     -
     -
     -
     -

.. image:: images/spares.png
   :width: 600

The base's final layout with its 35 spare clusters (green) and decap (cyan)
(``make spare-picture``, run r23). The clusters sit in the channels and the
central band with the logic, and the decap lines the channels beside the
SRAM pins and the clock drivers.


Run records
-----------

The run records behind the figures, besides the release runs:

=====================  ==================================================
runs                   what they give
=====================  ==================================================
r39, r40               the speed grades' hold causes, trial and layouts
                       against release 1.7
r36, r37               the 1,333 MHz grade's trial and layout against
                       revision 4 and the 1,200 MHz grade
r33, r34               the derivative on its outline at 51%, its port hold
                       class and its layout against release 1.5
r30, r31               the derivative's trial and layout against revision 4
r26, r28               revision 4's trial and layout
r27                    the metal-only change on fewer masks
r23, r24               the spare and decap stage and the first change from
                       spares
r22                    the MTBF and decap measurements
r13, r14, r16, r20     the worst paths of earlier layouts
=====================  ==================================================


Layout pictures
---------------

The routed layouts are drawn with cells, macros and the signal wires of M6
and M7.

============  ================================
level         picture
============  ================================
``vfu``       ``doc/images/final.png``
``vfu_drop``  ``doc/images/final_drop.png``
``vfu_eco``   ``doc/images/final_eco.png``
``vfu_1200``  ``doc/images/final_1200.png``
``vfu_lp``    ``doc/images/final_lp.png``
``vfu_x2``    ``doc/images/final_x2.png``
``vfu_1333``  ``doc/images/final_1333.png``
============  ================================

``doc/images/eco_change.png`` and ``doc/images/eco_cells.png`` draw the
wiring that the metal-only change of release 1.8 added and cut, and the
spares that it used.
