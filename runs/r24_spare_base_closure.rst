.. ==========================================================================
.. r24_spare_base_closure.rst : closure of the layouts with spare cells
.. ==========================================================================

=================================================
Run r24: closure of the layouts with spare cells
=================================================

1. Purpose
==========

Release 2.1 places spare cells at both levels (specification, section 12)
and must keep every target of release 2.0 at 800 ps. Run r24 records the
trials that closed the layouts with spares, each read at its cause: the
top's congestion at placement, the tile's port hold padding, the flat hold
misses at the top, and the spare cover's reach. Every run was ``make
signoff SIGNOFF_FLAGS=--record`` or a part of it, from an empty build
folder, with 8 layout threads.

2. Trials
=========

2.1 The top's placement density
-------------------------------

The first layouts with spares (commit 3e1bdae) routed the top with setup
missed by 42 ps in the flow. Global routing ran 45% more gcell edges over
their adjusted capacity than release 2.0's top (3,499 against 2,406) in
the strip's centre (the expansion, bound, setup and input units, x = 100
to 170 um), and the detailed router detoured an 11 um net of the
expansion's adder by about 76 um; repair then buffered the detour from a
channel. The spares add no routing demand of their own, but the gated
clusters beside the control units took sites that the placer's 70% bin
density had filled. Placing the top at 62% per bin spread that centre, and
the same top met setup by 16.7 ps in the flow (commit 91e47ac).

2.2 The tile's port hold padding
--------------------------------

Run r23 gives this trial: the tile's ``dn_in`` and ``rt_in`` paths carried
up to one hold cell more than their budget needs, and stage
``16_hold_recovery`` gave that hold back to setup (+8.6 to +16.9 ps at SS,
hold at FF kept at +3.65 ps).

2.3 Flat hold at the top
------------------------

On commit a5074d8's layouts both levels gave SIGNOFF PASS (tile setup
+19.0 ps, hold +1.6 ps at FF; top setup +26.1 ps, hold +6.4 ps), but the
project's flat timing failed hold: -7.9 ps at SS (``rst_n`` to
``u_axi.write_ready``) and -1.75 ps at FF (``prim_data`` to ``u_in``, six
endpoints; 90 endpoints under 3 ps). Cause: the flow times the top's ports
from the mean clock arrival of the top's own registers, and flat timing
from the mean over all registers of both levels, which lies later, so the
top's own hold repair could not see these paths. The top's ECO stage now
reads a list of the top's endpoints under 3 ps of hold in flat timing at
SS, TT or FF, generated from the sign-off runs by ``make eco-hold-list``
and committed, and puts an HB1xp67 ahead of each (91 endpoints, commit
7028426). No constraint or budget was changed.

2.4 The spare cover's reach
---------------------------

The first full ``make signoff`` with the flat hold list (commit ed99694)
passed flat timing, but the spare report failed the tile: the port buffer
``input1773``, which repair put on the bottom row after the spare stage,
stood 10.5 um from the nearest cluster against the reach of 10.5 um, one
of two such cells. The spare stage covered the places where a later cell
may stand by a 5 um lattice set half a pitch inside the core, so a cell on
the core's edge could lie up to 3.5 um beyond the nearest lattice point.

First attempt (commit 7648884): the lattice ran from the core's edges. The
tile gained four clusters on its bottom row (34 clusters, 481 spares), but
a port buffer between two lattice points (``input1769`` at 65.2, 1.1 um)
still stood beyond 10.5 um: a lattice point within the reach does not hold
the cells between lattice points.

Second attempt (commit 93478c1): the cover holds points along every row
outside blocks, every 0.5 um, to the reach less 0.25 um, so that any later
cell's origin, which lies on a row within 0.25 um of a point, is within
the reach. On the tile's 5 by 5 grid (16.0 by 13.4 um) the middle of each
grid square stood 10.4 um from its four clusters, beyond 10.25 um, and the
cover added 17 clusters between grid points (52 in all), too many for the
tile's 62% floorplan limit. The grid is now 6 by 5 (13.3 by 13.4 um), with
every point of the core within 9.5 um of a grid point: 35 clusters, 495
spares, 57.4 um2; the cover added none. The top's cover added channel
clusters: 147 clusters, 1,287 spares, 111.1 um2. The spare report passed
at both levels: the farthest tile cell 9.6 um from a cluster (reach
10.5 um), the farthest top cell 19.2 um (reach 20 um).

2.5 Idle power of the tile
--------------------------

On commit 93478c1's layouts the tile's idle power check failed its goal:
0.620 mW against 0.53 mW (``make idle-power``), where the two earlier
layouts with spares gave 0.485 mW (ed99694) and 0.497 mW (7648884), and
release 2.0 0.525 mW. The workload figure rose less, from 4.558 to
4.656 mW. By class, the clock tree took 0.398 mW of the idle figure
against 0.295 mW in release 2.0 (run r22's idle table); flops, clock gates
and logic were within 0.005 mW of release 2.0.

Cause, read on the trees: in idle the clock gates are closed, and what
toggles is the tree from the root to the 52 gates and the free-running
flops. A scan of the tile's tree after ``13_cts_repair`` counted 45
buffers above every gate against 27 on commit 7648884's tile (515 and 502
clock buffers in all). The new tree is a level deeper (six buffers from
the root to the free-running flops' leaf buffers, against five), and its
root drives eleven branches, six of them chains of single-fanout BUFx8
and BUFx12f cells: delay-balancing buffers, which the tree builder adds to meet its
30 ps skew bound against the farthest free-running flops (leaf buffers at
15.1, 45.4 um and 52.6, 7.8 um, among others). The spare grid moved the
clusters and so the cells that detailed placement shifted beneath them;
the tree builder's answer to the new sink positions was the deeper tree.
No attempt has been made on this miss yet. One reading was made on a
scratch copy of the tile: its tree stage again with a skew bound of 40 ps
in place of 30 ps gave the same 45 buffers above the gates; the builder
reported 39 ps of its bound kept back for legalizing and routing, and the
timer read 50.7 ps between registers in both, so the bound is not what
sets the tree's depth. Well-founded next steps: bound
the ungated tree's depth or let the builder balance the gates' branches
with the gates' own insertion, and measure the tile's idle power at
``13_cts_repair`` before routing.

3. Results
==========

The following table gives the sign-off figures of the three layouts. Flat
figures are from ``make reports``. Each run is ``make signoff
SIGNOFF_FLAGS=--record`` on the commit named.

================================== ============ ============ ============ ============
Figure                             a5074d8      ed99694      7648884      93478c1
================================== ============ ============ ============ ============
tile setup at SS                   +19.0 ps     +19.0 ps     +13.1 ps     +12.7 ps
tile hold at FF                    +1.6 ps      +1.6 ps      +1.7 ps      +1.66 ps
tile power, workload               4.504 mW     4.504 mW     4.558 mW     4.656 mW
tile power, idle                   not run      0.485 mW     0.497 mW     0.620 mW
tile spares                        453 in 32    453 in 32    481 in 34    495 in 35
top setup at SS                    +26.1 ps     +21.6 ps     +11.4 ps     +11.6 ps
top hold at FF                     +6.4 ps      +6.4 ps      +8.3 ps      +7.5 ps
block power, workload              133.20 mW    133.21 mW    134.08 mW    135.32 mW
block power, idle                  not run      51.57 mW     51.45 mW     53.45 mW   
top spares                         1,217        1,217        1,217        1,287
top cell area                      8,055.1 um2  8,060.4 um2  7,958.0 um2  7,946.6 um2
flat setup at SS                   +8.6 ps      +13.4 ps     +13.2 ps     +15.3 ps
flat hold at SS                    -7.9 ps      +11.6 ps     +26.2 ps     +22.3 ps
flat hold at FF                    -1.75 ps     +1.5 ps      +3.1 ps      +7.6 ps
spare report                       not run      FAIL (tile)  FAIL (tile)  PASS
================================== ============ ============ ============ ============

The own reports and checks that ``make signoff`` runs after the sign-off
stopped at the failed flat timing on a5074d8, at the failed spare report
on ed99694 and 7648884, and at the failed tile idle goal on 93478c1. On
93478c1 every report and check before the idle power passed: alignment,
flat timing, neighbour and clock reports at SS and FF, the floorplan and
scan targets of both levels (tile 61.1% of the core against 62%), the
SLVT share (tile 18.58%, top 13.60%), the clock targets, the scan shift
test (20 chains, 103,035 chain flops, 12,232 cycles) and the IR sum (VDD
2.28%, VSS 2.11%). The drop-in check, the spare report and its fault test
and the scan targets check's spare fault test were run afterwards on the
same layouts, by hand, and passed; so did ``make fix-fault``.

4. Reading
==========

The tile's setup at SS fell from +19.0 to +12.7 ps over the rebuilds; its
worst path is again a ``dn_in`` input (``dn_in[349]`` into
``u_return.dn_payload[349]``), still 10.5 ps above release 2.0's +2.2 ps.
The top's worst setup path at SS on 93478c1 runs from ``scan_in[17]`` to
the SI pin of ``u_disp.gen_column[1].payload_n[120]``, one of the
endpoints that the flat hold list pads. The flat hold list was written on
a5074d8's layouts and still names the right endpoints on the rebuilt top:
flat hold at FF rose from +1.5 to +7.6 ps. The tile's idle power is the
one target missed (section 2.5), and release 2.1 is not released.
