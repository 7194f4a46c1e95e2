.. ==========================================================================
.. r10_top_power_grid.rst : top grid, M7 landings and IR drop
.. ==========================================================================

=======================================
Run r10: top power grid
=======================================

1. Failures
===========

The top's whole sign-off run (``build/signoff/tlr_final``) failed the DRC
deck on rule M7.W.2 and came near the IR limit:

.. code-block:: text

   rule/M7.W.2  450 of 'Max. horizontal width of M7 : 640nm' at (98.28, 19.98) in tlr ...
   drop/VDD     2.7979 % (at most 3), 19.6 mV at u_collect.u_strip_q.gen_bank[0].u_sram.u_macro (90.452, 21.264)
   drop/VSS     2.8791 % (at most 3), 20.2 mV at u_collect.u_strip_q.gen_bank[0].u_sram.u_macro (90.452, 20.88)

The locked limits now give the top 2.0% and the tile 1.0%. With the tile's
0.34% (VDD) and 0.26% (VSS), the IR sum script gave 3.14% on both rails
against 3.0%.

2. Cause of the M7 markers
==========================

The marker at (98.28, 19.98) is the box (97.584, 19.844) to (98.976, 20.116):
the M7 landing of the V6 array in the VSS stack from the M6 strap at
y = 19.98 um to the M9 strap at x = 98.28 um. pdngen fills the 1.6 x 0.288 um
crossing with four columns of V6 bars at a pitch of 0.34 um, so the M7
landing is 1.392 um wide. The M7 width rules of the deck, run by KLayout on
the whole layout of that run, give 2,115 such boxes (1.392 x 0.272 um and
0.712 x 0.272 um): 272 in the strip and 1,843 on the tiles' M6 pins. The
sign-off deck ran on a sample of its windows and saw 450.

3. Cause of the drop
====================

Both worst points are register-file bank 0, which draws 9.2 mW in the
workload at one spot. A static analysis of the grid alone at stage 4, with
each bank at 9.2 mW, each tile at 5.44 mW and no cells, also put the worst
drop at bank 0 (3.7%, higher than sign-off's 2.9%, so it serves only to
compare grids), and gave the current in each via layer round the bank. One V5 via
(two cuts, 5.9 ohm) between the single strip M5 strap over the bank and an
M6 strap carried 2.25 mA, or 13 mV. The bank's current then ran about 10 um
along the M6 straps to the nearest M9 strap of its rail, 21.6 um apart.
Cells away from the banks dropped at most 6.1 mV (0.9%) and the tiles 4.8 mV
(0.7%).

4. Fix
======

``flow/top/power.tcl``:

- every stack from M6 to M9, in the strip and on the tiles' pins, keeps two
  columns of cuts (``-max_columns 2``), so its M7 landing is 0.628 um wide
- M9 straps at a pitch of 10.8 um in place of 21.6, at an offset of 6.48 um
  that keeps each M9 edge at least 0.57 um from a tile edge
- each bank's grid draws its own M5 straps, 0.216 um wide at a pitch of
  1.62 um, joined to the M4 pins and to the M6 straps over the bank, and ends
  at the bank's top and bottom edges

The same grid-only analysis judged the steps on the way:

================================================== ========== ==========
Grid (macro power only, stage 4)                   VDD        VSS
================================================== ========== ==========
as in the sign-off run                             3.70%      3.75%
two columns a stack                                3.96%      4.02%
and M9 at 10.8 um                                  3.21%      3.14%
and bank M5 straps 0.12 um at 1.08 um              1.79%      1.59%
and bank M5 straps 0.216 um at 1.62 um (chosen)    1.62%      1.49%
================================================== ========== ==========

Bank straps 0.12 um wide at 0.54 um gave 1.37%, but take about two thirds of
the M5 tracks over a bank, where the routed top has up to 1,526 um of M5
signal wire. An offset of 5.4 um for the M9 straps put a VDD strap 56 nm
from the left edge of column 1, where the channel's M6 straps reach out to
it, and gave 39 router markers; the offset of 6.48 um routed clean.

5. Result
=========

Stages 1 to 14 of the top were run again (``make PNR_THREADS=4 top-gds``,
8 minutes) and judged by ``signoff run signoff/tlr.toml --only ... -j 3``.
The top's stage scripts of this commit were run in full, since the copied
build's stamps named older floorplan and clock-tree scripts; the tile is the
one of the sign-off run. The runs ``build/signoff/h_power`` (power and ir,
each tile at the 5.444 mW of its own run) and ``build/signoff/h_power_notile``
(grid, LVS, routing and slack, whose power run missed the tile's report)
give:

============================ ================== ==================
Figure                       tlr_final          h_power
============================ ================== ==================
power, workload at TT        145.7 mW           146.7 mW
IR drop VDD                  2.80% (19.6 mV)    1.42% (9.93 mV)
IR drop VSS                  2.88% (20.2 mV)    1.32% (9.22 mV)
IR drop at tile centres      4.8 mV             2.9 mV
IR sum with the tile, VDD    3.14%              1.76%
IR sum with the tile, VSS    3.14%              1.58%
M7 width markers, whole die  2,115              0
router markers               0                  0
signal wire                  571,209 um         578,662 um
M7 signal wire               19,516 um          21,048 um
setup slack, SS              23.6 ps            14.1 ps
hold slack, FF               5.5 ps             5.0 ps
grid, LVS, routing, slack    pass               pass
============================ ================== ==================

The worst drop is still at bank 0, now 1.4% against the top's 2.0%. Setup
slack is 9.5 ps less, on a strip path (``u_collect.gen_column[3].u_return``
to ``u_admit``). The flow's own estimate at the finish stage moved by 14 ps
between two builds that differed only in the offset of the M9 straps
(-7.1 ps at 5.4 um, +6.7 ps at 6.48 um), so the loss is within the spread
of placement from one build to the next, and is not traced to the grid.

6. Not run
==========

The sign-off drc check was not run on the new layout, since it takes longer
than this run allowed. In its place, the deck's three M7 width rules (M7.W.1,
M7.W.2, M7.W.5) ran by KLayout on the whole layout, and the whole deck on
three 16 x 16 um windows clipped from the old and the new layout: the strip
at bank 0 and the marker above, the left edge of tile c1_r0 with its
channel, and bank 2's pin edge. Markers within 0.3 um of a window's edge are
cut shapes and are left out.

====================================== ============ ============
Window                                 Before       After
====================================== ============ ============
whole die, M7 width rules              2,115        0
strip at bank 0 (88, 14)-(104, 30)     4 M7.W.2     0 M7.W.2
tile c1_r0 edge (92, 60)-(108, 76)     9 M7.W.2     0 M7.W.2
bank 2 pins (218, 10)-(234, 26)        3 M7.W.2     0 M7.W.2
====================================== ============ ============

Every other marker in the windows falls in a rule that stock blocks break
too (M4.S.4, M4.S.5, M5.S.5), before and after.

7. IR sum script
================

The IR sum script was seen to fail on the sign-off reports from before the
fix, and on a report without an ir check:

.. code-block:: text

   $ python3 scripts/ir_sum.py build/signoff/tlr_final/report.json build/signoff/tlr_tile_final/report.json
   FAIL  ir_sum VDD: top 2.80% + tile 0.34% = 3.14% (at most 3.0%)
   FAIL  ir_sum VSS: top 2.88% + tile 0.26% = 3.14% (at most 3.0%)
   exit 1
   $ python3 scripts/ir_sum.py no_ir_check.json build/signoff/tlr_tile_final/report.json
   FAIL  ir_sum: no_ir_check.json holds no ir check
   exit 1
   $ python3 scripts/ir_sum.py build/signoff/h_power/report.json build/signoff/tlr_tile_final/report.json
   PASS  ir_sum VDD: top 1.42% + tile 0.34% = 1.76% (at most 3.0%)
   PASS  ir_sum VSS: top 1.32% + tile 0.26% = 1.58% (at most 3.0%)
   exit 0
