.. ==========================================================================
.. r22_release.rst : release run of release 2.0
.. ==========================================================================

=================================
Run r22: release run of release 2.0
=================================

1. Command
==========

Release 2.0 is commit bc79f7b. A fresh clone of that commit, beside the
locked limits, with an empty build folder, ran the following on
2026-12-22 from 03:07 to 03:56 UTC (49 minutes), with exit status 0:

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``

It built both levels from the RTL to GDS and their hand-off views, ran
``signoff run --release`` at the tile and at the top, and then the
project's own reports, floorplan and scan checks, Vt share, clock targets,
scan shift test, IR sum, power tables, idle power and the drop-in check.
The layouts are the same as those of run r21, which recorded the figures:
the final DEF and netlist of each level have the same checksums in both
builds. Excerpts of the run are in ``runs/excerpts/r22``.

2. Verdicts
===========

============================ ==========================================================
Check                        Result
============================ ==========================================================
tile sign-off                SIGNOFF PASS, 29 checks with ``--release``, the lock included
top sign-off                 SIGNOFF PASS, 32 checks with ``--release``, the lock included
record                       every figure within 2% of ``runs/signoff.csv`` at both levels
floorplan and scan targets   tile and top, 0 failed
alignment                    6,600 tile-to-tile nets on 12 boundaries, 0 offset
flat timing                  SS setup +19.8 ps, FF hold +4.1 ps
neighbour timing             32 boundaries met at SS and FF
clock report                 met at SS and FF; clock targets of both levels met
scan shift test              20 chains, 12,232 shift cycles at 10 ns, SCAN PASS
IR sum                       VDD 1.83%, VSS 2.03% against 3.0%
idle power                   both goals met
drop-in check                DROPIN PASS: 1,103 tile pins and 674 top lines equal
============================ ==========================================================

3. Figures
==========

The following table gives the main figures with release 1.2's (run r19)
beside them.

============================== ==================== ====================
Figure                         Release 1.2 (889 ps) Release 2.0 (800 ps)
============================== ==================== ====================
tile setup (SS) / hold (FF)    +4.7 / +6.6 ps       +2.2 / +3.5 ps
top setup (SS) / hold (FF)     +30.8 / +7.0 ps      +21.8 / +4.1 ps
flat setup (SS) / hold (FF)    +21.9 / +6.9 ps      +19.8 / +4.1 ps
tile-to-tile hold at FF, least 93.5 ps              89.5 ps
tile power, workload (TT)      4.071 mW             4.588 mW
block power, workload (TT)     121.74 mW            134.99 mW
tile power, idle               0.451 mW             0.525 mW
block power, idle              47.74 mW             52.49 mW
IR drop, top VDD / VSS         1.68% / 1.94%        1.52% / 1.73%
IR drop, tile VDD / VSS        0.28% / 0.26%        0.31% / 0.30%
insertion, SS / FF             437.6 / 281.9 ps     468.1 / 297.6 ps
insertion in a tile, SS / FF   166.1 / 99.8 ps      167.5 / 97.6 ps
skew, SS / FF                  59.2 / 40.3 ps       61.4 / 43.4 ps
tile clk pin spread, SS / FF   16.9 / 18.4 ps       15.2 / 11.9 ps
clock slew at TT, tile / top   26.3 / 51.0 ps       28.1 / 25.2 ps
SLVT share, tile / top         15.48% / 10.92%      20.22% / 13.61%
synthesised cells, tile / top  13,328 / 29,556      13,709 / 29,951
placed cells, both levels      242,696              249,187
tile placed / routed           60.0% / 63.8%        60.3% / 64.5%
============================== ==================== ====================

Energy per cycle is 1.4% above release 1.2's in the tile (4.588 mW at 800
ps against 4.071 x 889/800 = 4.524 mW) and 0.9% above it in the block's
logic, the 12.0 mW assumed for the register files aside. The power tables
by unit and class, with release 1.2's as the before columns, are in
``runs/excerpts/r22/power_*.txt``: at the top every class grows by about
the clock's 11%, and in the tile the clock tree grows 13% and the
combinational cells 17%.

4. Mutants and coverage
=======================

The tile's mutant check caught 30 of 30 and 19 of 20 control mutants
(survivor 95, the record queue's ``head_valid`` reset, as in release 1.2).
The top's caught 30 of 30 and 18 of 20: mutant 98 of release 1.2, the FIFO
mirror's entry count kept when its cycle count reaches zero, was drawn
again and caught by run 4 with the case ``drained_tile``. Survivors 94 and
110 change only the strip queue's free order of records of different
bands. Coverage is 99.8% of lines and 98.8% of branches at the top and
100% of both in the tile, as in release 1.2.

5. Not run
==========

``make ci`` is not part of ``make signoff``. Its dry run on a fresh clone
of the same commit with an empty HOME passed: 10 passed, 0 failed, no
listed miss, exit status 0, 13 minutes (``runs/excerpts/ci_dry_run.txt``).
Its comparison with release 1.2's RTL passed on all twelve runs (68,732
records, 687 reads, 146,254 cycles cycle for cycle), and its gate enable
report on all 184 gates. Nothing else was left out of the release run.
