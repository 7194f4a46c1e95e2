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
of two such cells. The spare stage covers the points where a later cell
may stand by a 5 um lattice, and the lattice started half a pitch inside
the core, so a cell on the core's edge could lie up to 3.5 um beyond the
nearest lattice point. The lattice now runs from the core's edges with a
last line at the far edge (commit 7648884). The tile gained four full
clusters along its bottom edge (34 clusters, 481 spares), and the top the
same count of clusters in a new arrangement.

3. Results
==========

The following table gives the sign-off figures of the three layouts. Flat
figures are from ``make reports``. Each run is ``make signoff
SIGNOFF_FLAGS=--record`` on the commit named.

================================== ============== ============== ==============
Figure                             a5074d8        ed99694        7648884
================================== ============== ============== ==============
tile setup at SS                   +19.0 ps       +19.0 ps       +13.1 ps
tile hold at FF                    +1.6 ps        +1.6 ps        +1.7 ps
tile power, workload               4.504 mW       4.504 mW       4.558 mW
tile spares                        453 in 32      453 in 32      481 in 34
top setup at SS                    +26.1 ps       +21.6 ps       +11.4 ps
top hold at FF                     +6.4 ps        +6.4 ps        +8.3 ps
block power, workload              133.20 mW      133.21 mW      134.08 mW
top cell area                      8,055.1 um2    8,060.4 um2    7,958.0 um2
flat setup at SS                   +8.6 ps        +13.4 ps       +13.2 ps
flat hold at SS                    -7.9 ps        +11.6 ps       +26.2 ps
flat hold at FF                    -1.75 ps       +1.5 ps        +3.1 ps
spare report                       not run        FAIL (tile)    @@SPARES@@
================================== ============== ============== ==============

The own reports and checks that ``make signoff`` runs after the sign-off
stopped at the failed flat timing on a5074d8 and at the failed spare
report on ed99694. On 7648884: @@OWN@@

4. Reading
==========

The rebuilt tile lost 5.9 ps of setup at SS against a5074d8's: the four
new clusters on its bottom row sit among the port buffers of the south
edge, and the worst paths are again the ``dn_in`` inputs. Its +13.1 ps is
still 10.9 ps above release 2.0's +2.2 ps. The top lost setup to the
tile's new timing views and to the flat hold cells, and keeps +11.4 ps.
The flat hold list was written on ed99694's layouts and still names the
right endpoints on the rebuilt top: flat hold at FF rose from +1.5 to
+3.1 ps.
