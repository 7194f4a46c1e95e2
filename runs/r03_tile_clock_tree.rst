.. ==========================================================================
.. r03_tile_clock_tree.rst : tile clock tree and hold cost
.. ==========================================================================

=======================================
Run r03: first clock tree of the tile
=======================================

1. Failure
==========

The first tree trial on the placed tile (PFIFO_DEPTH 4) used the stock tree
settings. Skew inside the tile was about 108 ps: clock-gate pins were reached
at 55 ps and flops at up to 197 ps. Hold repair stopped at its buffer cap of
3,017 buffers with 281 endpoints still short, the worst by 79 ps on a scan
input. With the cap at 40% hold closed, but with 5,310 buffers, 14% more
area and 68% utilisation.

2. Diagnosis
============

Of the hold buffers, 1,812 drove scan inputs: the chains had been stitched by
placement, before the tree existed, so adjacent flops on a chain sat on
branches far apart in latency. The rest were on the input registers and in
delay chains built of plain buffers, since the platform's dont-use list bars
the hold delay cells.

3. Fix and result
=================

The tree is built to one target with a skew bound of 30 ps and its wires
priced on M5; the scan chains are restitched in the order of a walk down the
built tree; the hold delay cells are allowed in repair. The following table
gives the tile's figures at PFIFO_DEPTH 6.

====================== ================== ==================
Figure                 Stock tree         Final flow
====================== ================== ==================
hold cells             5,778              1,267 (1,525 after routing)
skew inside the tile   108 ps             11 ps (sign-off)
utilisation            68%                63.7% routed
====================== ================== ==================
