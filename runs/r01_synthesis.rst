r01 and r02: first synthesis and the lane count
===============================================

The first synthesis of the full RTL at ``LANES`` = 4 gave 25,351 cells with
the stock cell set. With registers kept one for one and in the RTL's
polarity, which the equivalence and RTL comparisons need, and with the full
adder cells barred (see r03), it gave 28,107 cells, 6,220 of them registers.
A trial at ``LANES`` = 3 gave 21,666 cells and 4,874 registers.

=========  ======  =========  ==========================
LANES      cells   registers  standard-cell area (um2)
=========  ======  =========  ==========================
4          28,107  6,220      3,943
3          21,666  4,874      not recorded
=========  ======  =========  ==========================

Four lanes come nearest the specification's figure of about 48,000 cells, so
``LANES`` stays at 4. The count is still 42% below that figure. Nothing was
added or removed to move it. The plan's cell estimate assumed about 12,000
cells a lane, while a lane maps to about 5,000 cells and 1,200 registers.
After scan, taps, the clock tree and hold repair the routed block holds
38,920 cells (r08).

The synthesis timing estimate of r02 read ``-43 ps`` on ideal clocks with
wires by fan-out, before any repair. The placed run r06 met the clock.
