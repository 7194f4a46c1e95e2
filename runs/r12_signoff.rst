.. ==========================================================================
.. r12_signoff.rst : sign-off of both levels after closure
.. ==========================================================================

==============================================
Run r12: sign-off of both levels
==============================================

1. Build
========

A clean clone of commit dd0fa8f built both levels with ``make`` in an empty
build folder (tile, its views, top, hand-off views). Commit 754d5a6 added
the top's ECO stage; the same folder then ran only that stage, the top's
finish and its GDS again, since every other stage's inputs were unchanged.
Run r08 showed that such a build equals a clean one byte for byte. No
tile stage has changed since commit fa9f4fb.

2. Sign-off
===========

``signoff run signoff/tlr_tile.toml -j 12 --record`` on commit 7089368, and
then ``signoff run signoff/tlr.toml -j 14 --record`` on commit ed53d31, which
differs from 7089368 only in the Makefile's report targets and a run record.
The tile run
must come first: the top's levels check needs the tile's own run to have
passed on the same GDS, RTL and bench.

============================== ============== ==============
Figure                         tlr_tile       tlr
============================== ============== ==============
verdict                        SIGNOFF PASS   SIGNOFF PASS
checks passed                  27             30
setup slack, SS                +8.2 ps        +11.1 ps
hold slack, FF                 +5.7 ps        +5.5 ps
IR drop, worst rail            0.32%          1.89%
power, workload at TT          5.44 mW        146.3 mW
clock slew, worst              27.5 ps        28.3 ps
placed cells                   17,182         54,181
DRC markers                    0              0
============================== ============== ==============

3. Own reports
==============

``make reports tile-check top-check scan-test`` on the same layouts passed
every report: alignment (6,600 nets, 0 um), flat timing (setup +3.3 ps at
SS, hold +1.5 ps at FF), neighbour timing (32 boundaries at SS and FF),
clock insertion and skew (455.7 ps, 58.9 ps at SS), both floorplan checks
and the scan shift test of 20 chains. ``make ir-sum`` gave 1.98% on VDD and
2.15% on VSS, against 3%.

4. Not run
==========

The release run (``--release``) was not run on these layouts, and the
sign-off's lock check had no locked limits to compare in the build folder
outside the project's home (N/A in both runs).
