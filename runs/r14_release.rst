.. ==========================================================================
.. r14_release.rst : release run of release 1.0
.. ==========================================================================

==============================================
Run r14: release run of release 1.0
==============================================

1. Command
==========

A fresh clone of commit d09bcf1, with an empty build
folder, ran

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``

on 2026-12-21. The command built both levels (synthesis, layout, GDS, the
tile's views one corner a session, the hand-off views), ran
``signoff run --release`` at the tile and then at the top, and then the
project's own reports, both floorplan checks, the scan shift test and the
IR sum. It ended with exit status 0 after 98 minutes: 12 minutes of build,
19 minutes of tile sign-off, 63 minutes of top sign-off (drc alone 59
minutes) and 5 minutes of own reports. The clone lies beside the project's locked limits, so the
lock check ran and passed at both levels.

2. Sign-off
===========

Both levels give SIGNOFF PASS under the release bars: nothing is pending,
the committed hand-off views equal the built ones (``rebuilt``), and every
figure lies within 2% of ``runs/signoff.csv`` (``record``: 17 of 17 at the
tile, 24 of 24 at the top).

============================== ============== ==============
Figure                         tlr_tile       tlr
============================== ============== ==============
verdict                        SIGNOFF PASS   SIGNOFF PASS
checks passed                  29             32
not applicable                 frozen,        frozen,
                               macros,        antenna
                               antenna,
                               levels,
                               faults
setup slack, SS                +8.2 ps        +11.1 ps
hold slack, FF                 +5.7 ps        +5.5 ps
IR drop, worst rail            0.32%          1.89%
power, workload at TT          5.44 mW        146.3 mW
synthesised cells              13,360         28,997
cell area                      3,385.3 um2    7,905.3 um2
faults caught                  none listed    7 of 7
============================== ============== ==============

3. Own reports
==============

Every own report passed on the release layouts: alignment (6,600 nets over
12 boundaries, largest offset 0 um), flat timing (setup +3.3 ps at SS, hold
+1.5 ps at FF), neighbour timing (32 boundaries at SS and FF, 17,504 paths
at each corner, least setup 140.6 ps at SS, least hold 21.2 ps at FF), clock
insertion 455.7 ps and skew 58.9 ps at SS, both floorplan checks, and the
scan shift test of 20 chains (103,001 flops). ``make ir-sum`` gave 1.98% on
VDD and 2.15% on VSS, against 3%. Excerpts are in ``runs/excerpts/``, made by
``scripts/excerpts.sh`` from the run's output.

4. Equality with runs r12 and r13
=================================

The release layouts equal those of runs r12 (commit ed53d31) and r13
(commit f9584b8). Every report of section 3 differs from theirs only in the
time stamps of its inputs. The netlists, SPEF files, Liberty views, LEF and
SDC of the hand-off have the same SHA-256 as in both. The GDS files differ
only in the date fields of their library and structure headers; their
digests without those fields (``scripts/gds_digest.py``) are equal.

5. Notes of the sign-off runs
=============================

The runs' notes state what the checks left out or estimated. The following
ones bear on the release.

1. The tile's mutant check caught 30 of 30 mutants over all logic (bar 85%)
   and 19 of 20 in control logic (bar 70%), with the workload and the run of
   the four directed cases that commit d09bcf1 added (run r13 caught 26 of
   30 with the workload alone). Mutant 95 survives: it changes the tile's
   ``rt_out`` only during the tile's reset, where the top drops every record
   (verification plan, section 5.4).
2. The top's mutant check caught 30 of 30 and 18 of 20; survivors 92 and 104
   change only the order of records of different bands (verification plan,
   section 5.2).
3. The tile's proof of equivalence leaves 666 of 17,973 compare points to
   20,000 random cycles (the FIFO's counters and words). The project's own
   proof of the placed tile decides every point (``make tile-proof``).
4. The register files' power and timing are estimates: the kit gives only a
   typical view and no layout.
5. The drc check ran on 36 of the tile's 63 windows and 274 of the top's
   1,369, as the command draws them.
