.. ==========================================================================
.. r19_release.rst : release 1.2 from a clean checkout
.. ==========================================================================

==========================================
Run r19: release 1.2 from a clean checkout
==========================================

1. Command
==========

A fresh clone of commit 0870da6, with an empty build folder, ran

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``

on 2026-12-21. It ended with exit status 0 after 50 minutes. The
command built the tile and the top from the RTL to GDS and their hand-off
views, ran ``signoff run --release`` at the tile and at the top, and then
the project's own reports, the floorplan checks, the SLVT share of both
routed levels, the clock targets, the scan shift test, the IR sum, the
power tables and the idle power of both levels with their goals. Excerpts
of its output are in ``runs/excerpts/r19/``, made by
``scripts/excerpts.sh``. An earlier start on commit 2dee46e stopped at the
top's RTL check (run r18, section 3).

2. Sign-off
===========

Both sign-off runs passed under the release bars: nothing pending, the
committed views equal to the built ones, and every figure within 2% of
``runs/signoff.csv``. The lock check is not applicable in a clone that has
no lock beside it; ``signoff lock`` in the project's own checkout gave
LOCK PASS.

================================ ======================== ========================
Figure                           tlr_tile                 tlr
================================ ======================== ========================
verdict                          SIGNOFF PASS             SIGNOFF PASS
checks passed                    28                       31
setup slack, SS / TT / FF        +4.7 / +95.6 / +139.4 ps +30.8 / +160.3 / +224.0 ps
hold slack, SS / TT / FF         +26.2 / +14.7 / +6.6 ps  +23.8 / +12.3 / +7.0 ps
clock slew at registers, TT      26.3 ps                  51.0 ps
IR drop, VDD / VSS               0.28% / 0.26%            1.68% / 1.94%
power, workload, TT              4.071 mW                 121.74 mW
coverage, lines / branches       100% / 100%              99.8% / 98.8%
mutants, all / control           30 of 30 / 19 of 20      30 of 30 / 17 of 20
record, within 2%                19 of 19                 24 of 24
================================ ======================== ========================

3. Power
========

========================== ============== ============== ==============
Figure (TT)                Release 1.1    Release 1.2    Goal
========================== ============== ============== ==============
tile, workload             5.444 mW       4.071 mW       4.89 mW
block, workload            146.2 mW       121.74 mW      135.0 mW
tile, idle                 2.146 mW       0.451 mW       1.43 mW
block, idle                77.08 mW       47.74 mW       51.38 mW
========================== ============== ============== ==============

The goals check passed at the tile and the top, and in both idle runs
(``make idle-power``). The block's workload figure is the sixteen tiles at
4.071 mW (65.1 mW), the four register files at 24.8 mW from their timing
views and 12.0 mW assumed, and 19.8 mW in the top's own cells, against
22.3 mW in release 1.1. The power tables by unit, class and register group
are in ``runs/excerpts/r19/power_*.txt``, written by ``make power-tables``
and ``make idle-power`` with ``scripts/power_table.py``. The largest
changes by register group on the workload:

============================================ ============ ============
Register group                               Release 1.1  Release 1.2
============================================ ============ ============
tile ``u_return.dn`` (payload), 402 flops    823.0 uW     628.4 uW
tile ``rt`` register, 136 flops              202.2 uW     36.0 uW
tile ``u_stepper.step_low``, ``step_high``   248.9 uW     101.1 uW
top ``u_disp`` payload, 1,544 flops          2,635.2 uW   1,845.8 uW
top return slot data, 504 flops              748.2 uW     103.2 uW
top ``u_admit.spare``, 128 flops             184.0 uW     95.1 uW
============================================ ============ ============

4. Own reports and checks
=========================

Every own report and check that ``make signoff`` runs passed on the
release layouts:

- pin alignment: 6,600 nets on 12 boundaries, largest offset 0 um;
- flat timing: setup +21.9 ps at SS, hold +23.8 ps at SS and +6.9 ps at FF;
- neighbour timing: all 32 boundaries met at SS and FF (17,504 paths);
- clock report: insertion to any register 437.6 ps at SS and 281.9 ps at
  FF (595 ps allowed), inside a tile 166.1 and 99.8 ps (300 allowed), skew
  over both levels 59.2 and 40.3 ps (100 allowed), tile clock pins within
  16.9 ps at SS (30 planned); the 504 clock pins of the row-3 tiles' return
  slot registers, whose gates' enable is tied off, are counted apart;
- clock targets: tile clock pins at 227.0 to 242.9 ps, within 15.9 ps;
- floorplan and scan targets of both levels;
- SLVT share: tile 15.48%, top 10.92% (28% allowed);
- scan shift test: 20 chains, 12,232 shift cycles, every length as
  stitched (column chains 5,808 to 5,812 flops, the top's 3,255, 3,256,
  3,256 and 324);
- IR sum: VDD 1.68% + 0.28% = 1.96%, VSS 1.94% + 0.26% = 2.20% (3%
  allowed).

The CI dry run on a fresh clone of commit 0870da6 with an empty HOME
passed 10 steps with none failed, in 15 minutes
(``runs/excerpts/ci_dry_run.txt``).

5. Mutants
==========

The tile's draw caught 30 of 30 and 19 of 20 control mutants; its survivor
95 loses the record queue's ``head_valid`` reset, which changes ``rt_out``
only during the tile's reset, as in release 1.1. The top's draw caught 30
of 30 and 17 of 20: survivors 94 and 110 change only the strip queue's
round-robin order, which the specification leaves free, as in release 1.1;
survivor 98 keeps admission's mirror count N when W reaches zero. It can
show only as a stall of a drained tile that a tall primitive then reaches,
and no case builds that sequence yet; it stays open (release notes,
section 1.6).
