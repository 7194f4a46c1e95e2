.. ==========================================================================
.. integration.rst : notes for chip integration of Jamesonite-TLR
.. ==========================================================================

==================================
Jamesonite-TLR: integration notes
==================================

1. Clocks and reset
===================

``aclk`` must be ``clk`` divided by two from the same source, with rising
edges aligned at the block's pins. The block has no synchroniser between the
two domains, so a phase error between them is taken from the timing budget of
every path between the AXI slave and the core. Balance the two clock pins of
the block within the skew that the chip's clock plan allows between
synchronous domains.

``rst_n`` is synchronous to ``clk``. Any assertion, even of one cycle, resets
the whole block for at least 16 cycles and is seen by the AXI slave at the
next aligned edge. An AXI master on ``aclk`` that samples the reset only at
its own edges may miss a one-cycle pulse: it then sees its ready signals low
until the block's reset has ended, and a transfer that it had in flight is
abandoned with no response.

2. Ports and budgets
====================

Every port is on the south edge of the block. The following table gives the
time that the block leaves outside it, from the mean clock arrival at its
port registers.

================== ============ =============
Interface          Clock        Outside
================== ============ =============
prim_*             clk          400 ps
strip_*            clk          355 ps
s_axi_*            aclk         890 ps
rst_n, scan_*      clk          400 ps
================== ============ =============

Inputs are timed as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loading
10 fF. Every AXI input goes straight to a register and every AXI output comes
straight from one.

3. Views handed over
====================

The following table lists the views that ``make handoff`` builds.

=================== ==============================================
View                Contents
=================== ==============================================
GDS                 the top with the tile's layout merged
LEF                 the tile's abstract
Liberty             the tile at SS, TT and FF, one corner a session
netlists            the top's synthesised and final netlists
SPEF                the top's and the tile's parasitics
SDC                 each level's constraints, ``func`` and ``shift``
=================== ==============================================

Timing through the SRAMs rests on the kit's ``fakeregfile_128x64`` Liberty,
which has one set of figures for every corner. Figures through them are
estimates.

4. Power
========

The block's supply enters on its M9 and M8 mesh. The IR-drop budget of 3%
per rail is split into 1.5% from the chip's supply to the tiles' M6 pins and
1.5% inside each tile (specification, section 10.4). The chip's own drop to
the block's mesh must be added to the first share.

5. Scan
=======

There are 20 chains: for each column four chains that run from row 3 south
through row 0 and on into the top, and four chains of the top's own
registers. Chains shift in ``shift`` mode (``scan_en`` high) at 100 MHz. The
scan flops of ASAP7 have an inverted output only, so data inverts at each
flop along a chain.
