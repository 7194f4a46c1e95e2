.. ==========================================================================
.. r04_top_routing.rst : top strip congestion and register-file pins
.. ==========================================================================

=======================================
Run r04: first routing of the top
=======================================

1. Failures
===========

- Global routing of the first top floorplan (strip 38.88 um high) overflowed
  along the whole strip: the 408-bit down bus is copied into four dispatch
  register sets and every register file needs about five hold buffers on each
  input.
- Detailed routing then stopped with 836 register-file pins that had no
  access point: the banks were placed off the M4 track grid.
- With the pins on tracks, 1,748 markers remain on M4 at the register-file
  pins, and sign-off LVS finds 35 shorts there.

2. Fixes
========

The strip was raised to 49.68 um and the gaps between register files to
40 um; the banks are now placed so their M4 pins sit on tracks. Global
routing then had no overflow.

3. Cause of the markers
=======================

Each of the register file's 210 signal pins is a 24 x 24 nm M4 square at its
left edge, and the bank's own M4 supply stripes end 24 nm beyond the pin
edge. The router entered 491 of the 840 pins by a via from M5 on the pin's
centre. The via's M4 pad (46 x 24 nm) is under the 2,000 nm2 minimum area,
so the router added an M4 patch reaching 73 nm into the bank, over the
stripe's end: shorts, spacing to the bank's obstruction (27 nm against 72)
and end-of-line keep-out markers. Pins entered on M4 were clean.

4. Fix and result
=================

A V4 obstruction 0.1 um either side of each bank's pin edge keeps vias off
the pin column, so every pin is entered on M4 with 0.1 um of wire, which also
meets the minimum area. On a one-bank test design the markers fell from 351
(R0) and 395 (MY) to 0; an M4 obstruction over the stripe ends (942) and a
placement halo (344) did not help. On the whole top (stages 1 to 14 rerun
with the fix in ``flow/top/floorplan.tcl``, commit 7035bb7):

====================== ============== ==============
Figure                 Before         After
====================== ============== ==============
router markers         1,748          0
vias on bank pins      491            0
setup, flow estimate   -7.3 ps        +19.4 ps
hold, flow estimate    -3.0 ps        +5.9 ps
====================== ============== ==============

5. Clock slew after the fix
===========================

The sign-off run on the rerouted top (``build/signoff/tlr_final``) passes
routing, LVS and slack, and fails the clock slew limit at TT on 33 of 10,057
clock pins (worst 92 ps against 60). The register files' clock pins are
disconnected before the tree and hung on the nearest register leaf after it;
bank 1's two pins sit on ``clknet_leaf_57_clk`` with the column-1 return
registers, and the wire out to the bank is the likely cause of the slow
edges; no report of that leaf alone has confirmed it yet. The next step is
a buffer of their own for the banks' clock pins, as a scripted ECO on the
routed database.
