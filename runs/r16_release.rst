.. ==========================================================================
.. r16_release.rst : release 1.1 from a clean checkout
.. ==========================================================================

==========================================
Run r16: release 1.1 from a clean checkout
==========================================

1. Command
==========

A fresh clone of commit 6c70167, with an empty build folder, ran

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``

on 2026-12-21. It ended with exit status 0 after 61 minutes. The command
built release 1.0's tile and top from the RTL to GDS and release 1.0's
hand-off views, and compared them with release 1.0's manifest. It then made
ECO 1 on release 1.0's routed top (synthesis of the patched copy, its
cones, the trial placement and its flat timing, the ECO stage, fill, views
and GDS), wrote release 1.1's hand-off views, and ran ``signoff run
--release`` at the tile and on the ECO's top. Last came the project's own
reports on the ECO's layout, the floorplan checks, the Vt share, the clock
targets, the scan shift test and the IR sum. Excerpts of its output are in
``runs/excerpts/r16/``, made by ``scripts/excerpts.sh``.

2. Release 1.0, rebuilt
=======================

``make release-1.0-check`` found the 18 views equal to release 1.0's
manifest::

    release check: 18 views, 0 differ from handoff/release-1.0/manifest.txt

The GDS files were compared by their digests without date fields, every
other view by its SHA-256.

3. Sign-off
===========

Both sign-off runs passed under the release bars: nothing pending,
committed views and the frozen check's exceptions equal to the built ones,
and every figure within 2% of ``runs/signoff.csv``.

============================== ============== ==============
Figure                         tlr_tile       tlr-eco1
============================== ============== ==============
verdict                        SIGNOFF PASS   SIGNOFF PASS
checks passed                  29             33
not applicable                 frozen,        antenna
                               macros,
                               antenna,
                               levels,
                               faults
setup slack, SS                +8.2 ps        +6.9 ps
hold slack, FF                 +5.7 ps        +5.5 ps
IR drop, worst rail            0.32%          1.89%
power, workload at TT          5.44 mW        146.2 mW
record                         17 of 17       24 of 24
frozen: added / removed /      none           466 / 256 / 0 /
moved / resized / nets                        0 / 1,935
faults caught                  none listed    7 of 7
============================== ============== ==============

The record check of ``tlr-eco1`` compared the figures that run r15 wrote
(section 5).

4. Own reports
==============

Every own report passed on the ECO's layout, with the sign-off run's
netlist and parasitics: alignment (6,600 nets, largest offset 0 um), flat
timing (setup +3.3 ps at SS, hold +5.5 ps at FF), the new endpoints (setup
+6.8 ps at ``stall_count[30]``, hold +19.5 ps at ``stalled``), neighbour
timing (32 boundaries at SS and FF, 17,504 paths a corner), clock insertion
455.9 ps and skew 58.9 ps at SS. The floorplan and scan targets of both
levels passed, with chain 16 at 3,278 flops, the SLVT share of the top was
8.90% of 54,391 cells, the clock targets of both levels passed, and the
scan shift test passed on all 20 chains (103,035 flops). ``make
eco-ir-sum`` gave 1.98% on VDD and 2.15% on VSS, against 3%.

5. Equality with run r15
========================

The layouts equal those of run r15. The netlists, SPEF files and SDC of
release 1.1's hand-off have the same SHA-256 in both builds, and the GDS
files the same digest without their date fields. Every sign-off figure of
``tlr-eco1`` is the same but the bench's simulation time.

6. Notes of the sign-off runs
=============================

The runs' notes state what the checks left out or estimated. Those of
release 1.0 (run r14, section 5) stand. ECO 1 adds the following.

1. The frozen check allowed the 256 removed gates and the 34 new clock
   sinks of ``signoff/tlr_eco1_frozen.toml``, which the ECO stage writes and
   the ``rebuilt`` check compared with the built list.
2. The mutant check drew no mutant from the stall counter, the clamp or the
   new read-mux entry (verification plan, section 8.5).
3. The equivalence checks compared the ECO's netlist with scan shift held
   off, against the patched copy's synthesis and RTL.
