.. ==========================================================================
.. release_notes.rst : release notes of Jamesonite-TLR
.. ==========================================================================

================================
Jamesonite-TLR: release notes
================================

1. Release 1.0
==============

Release 1.0 is commit d09bcf1. It holds the RTL of
both levels at full size (sixteen tiles, ``PFIFO_DEPTH`` 6, ``RQ_DEPTH``
32), their constraints and layout stages, the bench and reference model,
the sign-off configurations and the hand-off views of section 4.

1.1 Release run
---------------

Run r14 made the release. A fresh clone of commit d09bcf1, in an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``
on 2026-12-21, which ended with exit status 0 after 98 minutes. The
command built both levels from the RTL to GDS and the hand-off views, ran
``signoff run --release`` at the tile and then at the top, and then the
project's own reports, floorplan checks, scan shift test and IR sum. The
run is recorded in ``runs/r14_release.rst``, with excerpts of its output in
``runs/excerpts/``.

An earlier run of the same command on commit f9584b8 (run r13) also passed
every release bar. Its tile mutant check, which then ran the workload
alone, left four mutants that a better test could catch. Commit d09bcf1
differs from f9584b8 in four directed cases of the bench that catch
them, with the tile's run list and the verification plan (section 5.4), in
a digest of each GDS without its date fields in the hand-off manifest, and
in the record of run r13 with its report excerpts. Its RTL, constraints and
layout stages are those of f9584b8, and the release layouts equal r13's.

1.2 Verdicts
------------

================================== =========================================
Check                              Result of run r14
================================== =========================================
``signoff run --release``, tile    SIGNOFF PASS, 29 checks; not applicable:
                                   frozen, macros, antenna, levels, faults
``signoff run --release``, top     SIGNOFF PASS, 32 checks; not applicable:
                                   frozen, antenna
pending list                       empty
figures against the record         within 2% of ``runs/signoff.csv``
                                   (17 of 17 tile, 24 of 24 top)
committed hand-off views           equal to the built ones
planted faults of the own reports  7 of 7 caught
alignment report                   6,600 nets, largest offset 0 um
neighbour report                   32 boundaries met at SS and at FF
flat timing report                 met at SS and at FF
clock report                       met at SS and at FF
floorplan checks                   both levels pass
scan shift test                    20 chains, lengths as planned
IR sum of both levels              1.98% VDD, 2.15% VSS, against 3%
================================== =========================================

2. Figures
==========

Every figure comes from run r14. They equal those of runs r12 and r13,
whose layouts the release layouts equal (``runs/r14_release.rst``).

=================================== ================== ==================
Figure                              tlr_tile           tlr
=================================== ================== ==================
setup slack, SS                     +8.2 ps            +11.1 ps
hold slack, FF                      +5.7 ps            +5.5 ps
IR drop, worst rail                 0.32%              1.89%
power, workload at TT               5.44 mW            146.3 mW, 16 tiles
die area                            5,703.2 um2        133,570 um2
synthesised cells                   13,360             28,997
placed cells                        17,182             54,181
=================================== ================== ==================

The following figures cover both levels together.

=================================== =========================================
Figure                              Value
=================================== =========================================
flat setup (SS) / hold (FF)         +3.3 ps / +1.5 ps
neighbour setup SS / hold FF        least 140.6 ps / 21.2 ps, 32 boundaries
clock insertion / skew, SS          455.7 ps / 58.9 ps
IR sum, VDD / VSS                   1.98% / 2.15%, against 3%
placed cells                        329,093, of which 242,649 logic cells
throughput, every bench run         one primitive a cycle (100%)
=================================== =========================================

3. Listed misses and known weaknesses
=====================================

No test fails, and the bench lists no miss. The following weaknesses are
known. Each stands within the specification's limits.

1. The margins are thin: flat setup +3.3 ps at SS, flat hold +1.5 ps at FF
   at the primitive input (``u_in.taken``).
2. The top's worst IR drop, 1.89% against its share of 2.0%, lies at the
   clock driver of register file bank 0 and its two leaf buffers.
3. Two control mutants of the top's strip queue survive; they change only
   the order of records of different bands, which the specification leaves
   free (verification plan, section 5.2). On the draw of seed 2 one mutant
   of all logic survives and is equivalent (section 5.3).
4. One control mutant of the tile survives its mutant check (30 of 30 and
   19 of 20 caught): without its reset, the record queue's head is placed
   on the tile's ``rt_out`` during the tile's reset, where the top drops
   every record (verification plan, section 5.4).
5. The register files are the kit's models: a typical timing view only, and
   no layout inside their outlines, so their power and timing are estimates.
6. The tile clock pins are matched within 23.8 ps at SS, against a plan of
   30 ps; a bound of 20 ps was tried and cost 65 ps of setup (run r09).
7. The sign-off's equivalence check of the tile leaves 666 of its 17,973
   compare points (the FIFO's counters and words) to 20,000 random cycles.
   The project's own proof of the placed tile decides every point
   (``make tile-proof``, part of ``make ci``).

4. Hand-off views
=================

``make handoff`` writes every view to ``build/handoff``. The tile's LEF and
Liberty (SS, TT, FF) and the top's SDC of each mode are committed in
``handoff/``; the sign-off's ``rebuilt`` check showed them equal to the
views that run r14 built. ``handoff/manifest.txt`` gives the size and
SHA-256 of every view of run r14, and for each GDS a digest without its date
fields. The integration notes describe each view.
