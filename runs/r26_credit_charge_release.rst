.. ==========================================================================
.. r26_credit_charge_release.rst : record credit charge, idle tree, release 2.1
.. ==========================================================================

=====================================================================
Run r26: the record credit charge, the tile's idle tree, release 2.1
=====================================================================

1. Purpose
==========

Run r26 records three pieces of work on release 2.1 and the runs that
closed them: the record credit charge that let closes flushing one record
a cycle from one tile hold the primitive input (specification, sections
5.6, 7.3 and 7.5), the tile's clock tree above the clock gates, which had
put the tile's idle power over its goal on the candidate layouts (run r24,
section 2.5), and the hold at the tile's ports and the top's flat hold
cells on the layouts built again from the changed RTL. Every layout run
used 8 layout threads from the stage that its inputs changed.

2. Record credits
=================

2.1 The miss
------------

Each draw of eight points in column 64, one in each slot of tile 15
(``u_tile_c3_r3``, bands 15 to 127), closes the tile's eight records at the
next draw's first point, so that the tile flushes one record a cycle. On
commit b03c01d's RTL the bench case ``one_column``, which now begins with
800 such points for tile 15 and 800 for tile 10 (row 2), failed its
acceptance: 94% (3,601 primitives in 3,797 offered cycles; ``signoff run
signoff/tlr.toml --only bench``). Every record was correct.

2.2 The cause
-------------

Every band step was charged a credit, and each close one credit a slot of
its close mask. In row 3 a step's credit comes back 15 cycles after
admission, and a close's credits as its records reach the top, one a cycle,
16 to 23 cycles after it. Such a stream kept 31 to 39 of the tile's 32
credits out, so each close waited three cycles for the 9 that it needed.

2.3 The mend
------------

A step into a slot outside the tile's close mask meets a free slot, which
writes no entry, or a closed one, whose record the close has already paid
for; it never writes an entry of its own. Commit 9d565c9 charges no credit
for such a step (``tlr_admit``) and returns a step's credit at once only if
it was charged (``tlr_tile_merge``). A closing item needs only its close
mask's credits.

2.4 Checks
----------

==================================================== =====================================================
Run (commit 9d565c9)                                 Result
==================================================== =====================================================
``signoff run signoff/tlr.toml``, only lock,         lock 3/3, design 14/14, bench 16/16 (``one_column``
design, bench, coverage and mutants                  100%, 127 records per 100 cycles), coverage 3/3,
                                                     mutants 2/2
``make trace-compare``                               TRACE PASS: 12 of 12 runs, 11 with BENCH PASS on
                                                     both, 1 with the reference's throughput verdict let
                                                     pass; 70,332 records, 687 reads; the cycle-exact
                                                     trace on the 5 steady runs, 29,477 cycles
``make gate-enables``                                GATES PASS: 184 gates (964 instances) over 12 runs
Probe: ``runs/r26/credit_stress.py`` (verification   6,156 primitives: 100% (old RTL 95%, 6,157 in 6,418
plan, section 12.3), not in CI                       offered cycles); least credit count of any tile 10
==================================================== =====================================================

3. The tile's tree above the clock gates
========================================

In idle only the tree above the 52 clock gates switches. A script that
walks the tree from ``clk`` to the gates and the 78 free-running control
registers, and prices each cell with ``report_power`` activities (data
quiet, TT, placement parasitics), put 0.40 mW of commit 93478c1's 0.620 mW
idle figure in the 45 buffers there: 14 of them were BUFx12f or BUFx8
cells that drove one gate, and 16 BUFx4 leaves took the 78 free registers
behind delay chains that pad them to the gated branches' latency. The
trials below ran ``clock_tree_synthesis`` on the stage ``10_repair`` of two
placements (commit b03c01d's RTL, and the mended RTL), and read the
buffers above the gates and the worst setup slack at the tree stage.

=========================================== ============== ============== ================
Tree options (all with -max_skew 30)        b03c01d        mended RTL     setup, ps
=========================================== ============== ============== ================
release 2.0's: x4, x8, x12f, slew 40        45, 0.401 mW   22, 0.275 mW   -6.8 / -5.7
no BUFx12f in the list                      36, 0.274 mW                  -20.8
-no_insertion_delay                         15, 0.216 mW                  -55.4
clusters of 30 within 40 um                 33, 0.306 mW                  -6.9
BUFx2 added                                 35, 0.320 mW                  -0.6
BUFx2 added, clusters 30/40                 34, 0.302 mW   26, 0.312 mW   -4.1 / -11.4
BUFx2, clusters 30/40, slew 50              31, 0.268 mW   27, 0.260 mW   -3.1 / -5.5
clusters 30/40, slew 50                                    22, 0.270 mW   -7.4
=========================================== ============== ============== ================

The last but one row was taken (``flow/tile/cts.tcl``): it was lowest on
both placements at a setup no worse than the old settings', and the whole
tree took fewer buffers (464 against 491 on the mended placement). The
tile of commit 9d565c9 drew 0.485 mW in idle (``signoff run
signoff/tlr_tile_idle.toml --only bench,placement,power,goals``) against
its goal of 0.53 mW, and 4.505 mW on the workload.

4. Hold at the tile's ports
===========================

The tile's sign-off on that layout passed every check but hold: 17 of
11,670 endpoints at FF, worst -2.66 ps on ``dn_in[91]``, where the flow
read +3.8 ps. The sign-off counts a port budget from the register nearest
the clock's mean arrival at its one corner; the flow, with several corners
loaded, from the register nearest the mean at all of them, and the two lay
3.1 ps apart here. The routed repair did not pad these paths further
because its 10 ps setup margin bound (RCX-0992). Raising the routed hold
margin to 8 ps and the hold recovery's to 11 ps (commit 40896dc)
left 5 endpoints short, worst -2.07 ps on ``rt_in[101]``,
each with 37 to 49 ps of setup at SS in the sign-off. The stage
``16_hold_recovery`` now puts an HB1xp67 at each endpoint of a list
generated from the tile sign-off's own slacks (``make tile-hold-list``:
under 1 ps of hold at any corner, at least 25 ps of setup at SS); the
list holds 15 endpoints. With it the tile's sign-off slack check passed
30 of 30.

5. The top's flat hold cells
============================

The top's ECO stage put a delay cell at every endpoint of the committed
flat hold list, generated on the candidate layouts. On the first top with
the mended RTL, whose routed repair had already padded some of those input
paths, that put setup at -29.0 ps on ``prim_data[82]`` behind five hold
cells. The stage now skips a listed endpoint with under 40 ps of setup at
SS on extracted wires (twice the cell's delay): 55 cells were placed and
36 endpoints skipped, and the flow's setup was +11.3 ps, hold +9.0 ps.

6. Record run
=============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the release
layouts (sources of commit ab3dec3; the layouts were built with 8 layout
threads from the stages that each change touched) gave:

=============================== ===============================================
Check                           Result
=============================== ===============================================
``signoff run`` tile            SIGNOFF PASS ``tlr_tile``, 28 checks: setup +4.9
                                ps at SS (``dn_in[389]``), hold +1.0 ps at FF,
                                setup +126.8 ps at FF, hold +27.5 ps at SS;
                                4.517 mW; 13,442 cells synthesised, 18,229
                                placed, 3,458.5 um2; IR 0.25% / 0.22%; clock
                                slew 33.9 ps at TT
``signoff run`` top             SIGNOFF PASS ``tlr``, 31 checks: setup +24.6 ps
                                at SS, hold +8.5 ps at FF, setup +165.2 ps at
                                FF, hold +21.0 ps at SS; 133.57 mW; 30,275
                                cells synthesised, 58,967 placed, 8,285.4 um2;
                                IR 1.54% / 1.45%; clock slew 32.2 ps at TT
flat timing                     setup +12.2 ps at SS, hold +6.0 ps at SS,
                                setup +179.3 ps and hold +2.6 ps at FF
neighbour report                32 boundaries met at SS and FF
clock report (SS; FF)           insertion 436.0 ps, inside a tile 169.7 ps, skew
                                66.1 ps, tile pin spread 20.4 ps; 280.5, 101.7,
                                45.8 and 13.7 ps
alignment report                6,600 nets on 12 boundaries at zero offset
floorplan and scan targets      tile 61.2% of the core, 4 chains of 1,452 to
                                1,453 flops; top 16 tiles, chains as planned;
                                spares outside the chains
SLVT share                      tile 19.15%, top 13.10%
clock targets (views)           tile pins 223.2 to 246.0 ps, within 22.7 ps;
                                skew 93.1 ps; insertion 454.3 ps
scan shift test                 SCAN PASS, 20 chains, 103,035 flops
IR sum                          VDD 1.79%, VSS 1.67%
idle power                      tile 0.486 mW (goal 0.53); block 51.42 mW
                                (goal 53.70)
drop-in check                   DROPIN PASS against release 1.2's tile LEF and
                                top pins
spare report                    SPARES PASS: tile 35 clusters, 495 spares (57.4
                                um2), farthest cell 9.6 um (reach 10.5 um); top
                                147 clusters, 1,280 spares (110.0 um2), farthest
                                cell 19.3 um (reach 20.0 um); all free
fault tests                     spare report (missing, moved and clocked spare),
                                spare scan rule (SE untied) and fix stage (setup
                                -75.13 ps at ``u_return.dn_payload[344]``) each
                                failed as it must
=============================== ===============================================

7. Trials of the fix stage on the release layouts
=================================================

Both trials ran on the release layouts by ``make tile-fix
PATCH=eco/trial_tile.patch`` and ``make top-fix PATCH=eco/trial_top.patch``
with 4 layout threads, then ``make tile-fix-signoff`` and ``make
top-fix-signoff`` with ``SIGNOFF_FLAGS=--record``. The stage's records are
copied in ``runs/excerpts/r26`` (``trial_tile_record.txt``,
``trial_top_record.txt``); the timing there is the flow's, on its own
extraction.

7.1 Tile
--------

* The record queue's write pointer AND2 ``_20712_`` made again as the
  NAND2 and INVx2 of cluster c22 (13.1 and 10.5 um to their nets).
* The net beside the clock trunk: ``_09748_`` runs on M4 on the track next
  to the clock root net ``clknet_0_clk`` (0.096 um apart, 0.111 um of
  parallel run). Its AND2 ``remap3116`` made again as the NAND2 and INVx2
  of cluster c34, with the trunk's wiring held.
* The two hold cells on the feedthrough from ``rt_in[1]`` into
  ``u_return.g_slot[0].payload[1]`` (HB3 ``hold5825``, HB2 ``hold5826``)
  made again as the BUFx2 of cluster c18: hold at FF fell to -26.76 ps.
  The stage's repair mended it from spares alone in three rounds: -26.76,
  then -13.14, then +0.62 ps, then met at its 2 ps margin, with a BUFx2,
  a BUFx4 and an HB1xp67 of cluster c17 in series ahead of the D pin.
* Cells reconnected: 13. Nets rerouted: 20, on M1 to M6 and V1 to V5.
* Sign-off in the frozen configuration with ``--record``: SIGNOFF PASS
  ``tlr_tile_fix``, 28 checks; frozen 5 of 5 and goals 3 of 3. Setup +4.7
  ps at SS (base +4.9 ps), hold +0.2 ps at FF (base +1.0 ps), 4.517 mW,
  cell area 3,458.5 um2 (as the base).

7.2 Top
-------

* The AXI slave's OAI22 of shadow height bit 0 (``_42378_``) made again
  as the OAI22 of cluster c28 (20.0 um to its five nets).
* The HB4 hold cell ``hold21969`` ahead of ``u_axi.write_data[17]``
  (``aclk``) taken out and the HB1 after it joined to the gate before it,
  so that hold at FF fell to -12.25 ps. The stage's hold repair mended it
  with one BUFx2 of cluster c10.
* Cells reconnected: 6. Nets rerouted: 11, on M1 to M7 and V1 to V6.
* Sign-off in the frozen configuration with ``--record``: SIGNOFF PASS
  ``tlr_fix``, 31 checks; frozen 5 of 5 and goals 8 of 8,
  ``nets_rerouted`` 11 of at most 11. Setup +24.6 ps at SS and hold +8.5
  ps at FF (as the base, whose worst paths the fix does not reach),
  133.57 mW, cell area 8,285.4 um2 (as the base).

8. Release run
==============

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` ran on a clean
clone of commit dd99413, with an empty build folder, beside
the top trial's sign-off and the CI run. It built both levels from the
RTL with 8 layout threads; the layouts equal the record run's, since every
figure came out the same (tile setup +4.857 ps, hold +1.032 ps, 4.5165 mW;
top setup +24.593 ps, hold +8.471 ps, 133.57 mW).

================================ ==============================================
Check                            Result
================================ ==============================================
``signoff run`` tile, --release  SIGNOFF PASS ``tlr_tile``, 29 checks (rebuilt
                                 5 of 5: committed views equal the built ones;
                                 record 19 of 19)
``signoff run`` top, --release   SIGNOFF PASS ``tlr``, 32 checks (rebuilt 3 of
                                 3, record 24 of 24)
own reports                      7 passed, 0 failed (flat timing, neighbour,
                                 clock and alignment reports)
floorplan and scan targets       PASS at both levels
SLVT share                       tile 19.15%, top 13.10%
clock targets                    PASS
scan shift test                  SCAN PASS, 20 chains
IR sum                           VDD 1.79%, VSS 1.67%
idle power                       tile 0.486 mW, block 51.42 mW
drop-in, spares, fault tests     DROPIN PASS; SPARES PASS at both levels; the
                                 spare report, spare scan rule and fix stage
                                 fault tests each failed as they must
                                 (``runs/excerpts/r26/release``)
================================ ==============================================

9. Continuous integration
=========================

``HOME=<empty folder> bash .ci/run`` on a fresh clone of commit dd99413,
with an empty build folder: 10 passed, 0 failed, 0 listed misses, 1,322 s
(``runs/excerpts/r26/ci_dry_run.txt``); the tile proof of the placed tile
with its spares EQUIVALENT, and the trace comparison 12 of 12 runs. The
release run ran beside it, so its time is not the machine's alone.
