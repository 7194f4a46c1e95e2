.. ==========================================================================
.. r27_close_run.rst : bench case close_run and its sign-off
.. ==========================================================================

=====================================================
Run r27: the bench case close_run and its sign-off
=====================================================

1. Purpose
==========

Run r27 records the bench case ``close_run`` and the runs that judged it.
A one-line fault of the FIFO mirror's cost, at line 132 of ``tlr_admit``,
passed every run of the bench and every step of CI on commit 22d6581. The
case, joined to run 4, fails on that fault. No RTL, constraint, flow or
layout file changes: the case, its generator and the run list of
``design.json`` are the only sources that change (commit 96c8e98).

2. The fault and the case
=========================

The verification plan, section 5.6, gives the fault, why the twelve runs
missed it, the case and the commands that showed it failing. In short:

- The fault compares ``s_count[t]`` with 1 in place of 0, so a close-only
  entry (a draw end, or a closing primitive that misses the tile) costs
  the mirror's W nothing. W then falls below ``PFIFO_DEPTH`` while the tile
  still steps, admission takes draw ends one a cycle, and the tile's FIFO
  is written while full.
- Part 1 of the case sends a 128-band triangle and one to eight draw ends
  behind it. Part 2 sends, for each tile t, four 33-band triangles from its
  band and eight draw ends, so that only tile t's mirror holds admission.

The outputs below are kept in ``runs/excerpts/r27/fault_run4.txt``.

============================================= ===============================================
Copy and run                                  Result
============================================= ===============================================
RTL, run 4                                    BENCH PASS, 20,217 cycles; ``close_run`` 280
                                              items in 344 offered cycles
fault in every tile, twelve runs without the  BENCH PASS on all twelve
case
fault in every tile, run 4                    BENCH FAIL from cycle 16,334: draw 7's records
                                              in bands 48 and above missing
fault in one tile (probe, ``close_run``       BENCH FAIL for each of the 16 tiles, in the
alone)                                        tile's own group of part 2, cycles 2,719 to
                                              5,361; BENCH PASS with no tile picked
============================================= ===============================================

3. Checks on the sources
========================

Each ran on commit 96c8e98 in the working folder, with 4 jobs or fewer.

==================================== ==========================================================
Check                                Result
==================================== ==========================================================
model tests                          107 passed
top bench, coverage and mutants      PASS lock, design, bench (16 of 16), coverage, mutants
(``make ci`` step ``top-bench``)     (30 of 30 over all logic; 18 of 20 in control logic,
                                     survivors 94 and 110); ``runs/excerpts/r27/top_bench.txt``
tile bench (step ``tile-bench``)     PASS bench, 6 of 6
``make trace-compare``               TRACE PASS, 12 of 12 runs; 72,908 records, 694 reads,
                                     29,477 cycles traced on the five steady runs
``make gate-enables``                GATES PASS, 184 gates (964 instances)
==================================== ==========================================================

The draw of the sign-off mutant check holds no mutant of line 132, so that
check's figures are those of the draw before the case (verification plan,
section 5.6).

4. Sign-off
===========

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of commit 96c8e98 with
an empty build folder. It built both levels from the RTL with 8 layout
threads. Every layout figure equals run r26's, as the RTL, constraints and
flow are those of release 2.1.

================================ ==============================================
Check                            Result
================================ ==============================================
``signoff run`` tile             SIGNOFF PASS ``tlr_tile``, 29 checks; setup
                                 +4.857 ps at SS, hold +1.032 ps at FF,
                                 4.5165 mW (``runs/excerpts/r27/signoff_tlr_tile.txt``)
``signoff run`` top              SIGNOFF PASS ``tlr``, 32 checks; setup
                                 +24.593 ps at SS, hold +8.471 ps at FF,
                                 133.57 mW; gatesim 24 of 24, run 4 with
                                 ``close_run`` passing on the synthesised and
                                 final netlists from three random starts and
                                 from all ones (``runs/excerpts/r27/signoff_tlr.txt``)
own reports and tests            7 of 7 own reports (flat timing, neighbour,
                                 clock and alignment); floorplan and scan
                                 targets, clock targets, SCAN PASS (20
                                 chains), IR sum (VDD 1.79%, VSS 1.67%),
                                 SLVT share (tile 19.15%, top 13.10%);
                                 idle power tile 0.486 mW and block 51.42
                                 mW with their goals; DROPIN PASS; SPARES
                                 PASS at both levels; the spare report,
                                 spare scan rule and fix stage fault tests
                                 each failed as they must; make exit 0
                                 (``runs/excerpts/r27/own_reports.txt``)
================================ ==============================================

5. Continuous integration
=========================

``HOME=<empty folder> bash .ci/run`` on a fresh clone of commit 96c8e98,
with an empty build folder: 10 passed, 0 failed, 0 listed misses, 864 s
(``runs/excerpts/r27/ci_run.txt``). The sign-off of section 4 ran beside
it, so its time is not the machine's alone. ``pytest`` was already
installed on the machine, so the script's install step did nothing.
