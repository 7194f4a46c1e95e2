.. ==========================================================================
.. r01_first_synthesis.rst : first synthesis and the FIFO depth
.. ==========================================================================

=======================================
Run r01: first synthesis of both levels
=======================================

1. Purpose
==========

The first synthesis counts the cells of each level at the planned
``PFIFO_DEPTH`` of 4, so that the depth can be set within 2 to 6 to come
nearest the estimate of 24,000 cells a tile.

2. Result
=========

The following table gives the counts of the synthesis script in ``tools/``
at SS, LVT and SLVT, on the RTL of commit 8c3be10.

=============================== ========= ============ ==========
Scope                           Cells     Registers    Area um2
=============================== ========= ============ ==========
tile                            12,338    5,079        2,317.2
top's own logic, with 4 SRAMs   28,919    10,057       6,162.6
total with 16 tiles             226,327
=============================== ========= ============ ==========

The record queue (2,096 flops), the primitive FIFO (1,463) and the
feedthrough registers (614) are most of a tile's registers.

3. Decision
===========

The tile is at about half the estimate. A FIFO entry adds about 370 flops and
their write enables, so ``PFIFO_DEPTH`` = 6 comes nearest 24,000 and is set.
Even then the tile stays near 14,000 cells, so the planned size of 24,000
cells a tile is corrected to the synthesised figure. The design is neither
padded nor cut to reach the estimate. The top's own logic is about twice the
15,000-cell estimate because of the landing FIFOs (4,032 flops), which the
two-slot return bus needs; it stays within the specification's limit of
30,000 cells.
