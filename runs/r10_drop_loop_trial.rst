r10: trial synthesis of the final RTL drop's fusion loop
========================================================

Review finding DR-4 asks for the drop's fusion loop to be synthesized before
the outline is frozen. The scratch patch ``eco/trial/drop_fusion_loop.patch``
makes the counts rise by the update's confidence, halves all three counts
together when a matching count would pass 31, starts a replaced entry at the
confidence, and fills the reserved field with the runner-up class and its
confidence from R6 on. ``make drop-loop-trial`` synthesizes the base and the
patched RTL in one run at the flow's settings and times the loop from R5 and
the bypass registers (``r4_use_r5``, ``r4_word``) to ``r5_word``.

======  ======  =========  ==========  ======================  ======================
design  cells   registers  area (um2)  slack at the 709 bound  slack at the clock
======  ======  =========  ==========  ======================  ======================
base    27,742  6,220      7,958.4     -18.7 ps                 +209.3 ps
drop    30,259  6,792      8,340.8     -18.2 ps                 +209.8 ps
======  ======  =========  ==========  ======================  ======================

Synthesis builds both loops up to the reserve bound of
``constraints/synthesis.sdc`` and spends area rather than slack, so the two
land at the same slack. Built for speed alone, with an unreachable bound,
the fastest loops were 368 ps (base) and 400 ps (drop) in the synthesis
layout estimate, so the drop costs about 30 ps of loop delay, well under the
plan's 100 to 130 ps. The worst drop path runs from ``r5_word[0]`` (a count)
through the bypass select, the count plus confidence add and the overflow
test that halves all three counts, to ``r5_word[28]``, in 12 cells.

The base loop lost about 75 ps from synthesis to placement (r06, +135.4 ps
placed). If the drop loses as much it places at about +135 ps and needs no
new stage. That is an extrapolation, because at this run the drop had been
neither placed nor simulated against a reference model of the drop.

The scratch patch was later replaced by the drop's RTL patch
(``eco/drop/rtl.patch``), and ``make drop-loop-trial`` now synthesizes that
beside the base. Run r14 records its figures.
