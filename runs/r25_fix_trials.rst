.. ==========================================================================
.. r25_fix_trials.rst : trials of the metal-only fix stage
.. ==========================================================================

===========================================
Run r25: trials of the metal-only fix stage
===========================================

0. Trials on the release layouts
================================

Sections 1 onwards record the first trials, on commit 3e1bdae's layouts.
Both trials ran again on the layouts of release 2.1 (the routed tile's
stage ``17_finish`` and the routed top's ``16_finish``, built by ``make
signoff`` at commit 93478c1, the tile's 6 by 5 spare grid), by
``make tile-fix PATCH=eco/trial_tile.patch`` and ``make top-fix
PATCH=eco/trial_top.patch`` with 4 layout threads, then ``make
tile-fix-signoff`` and ``make top-fix-signoff`` with
``SIGNOFF_FLAGS=--record``. The stage's records
(``build/fix_tlr_tile/record.txt``, ``build/fix_tlr/record.txt``) give the
following figures; the timing there is the flow's, on its own extraction.

0.1 Tile
--------

* The record queue's write pointer AND2 ``_21282_`` made again as the
  NAND2 and INVx2 of cluster c21 (5.9 and 5.1 um to their nets).
* The net beside the clock trunk: ``_07997_`` runs on M4 on the track
  next to the clock root net ``clknet_0_clk`` (0.096 um apart, 0.19 um of
  parallel run). Its OR2 ``_16178_`` made again as the NOR2 and INVx2 of
  cluster c27. The trunk's wiring was held; the frozen check found no
  other net rerouted.
* Two of the three hold cells on the feedthrough from ``rt_in[1]`` into
  ``u_return.g_slot[0].payload[1]`` (HB3 ``hold6588``, HB4 ``hold6589``)
  made again as the BUFx2 of cluster c18, so that hold at FF fell to
  -37.36 ps. The stage's repair mended it from spares alone in three
  rounds: -37.36, then -24.20 ps, then met, with a BUFx4 (c18), an
  HB1xp67 (c18) and an HB1xp67 (c13) in series ahead of the D pin.
* Cells reconnected: 13. Nets rerouted: 19, on M1 to M6 and V1 to V5.
* The tile alone against the base, in the flow's timing: worst setup at
  SS +10.98 -> +1.24 ps, at the repaired endpoint; worst hold at FF +3.67
  -> +3.02 ps. On untouched registers the largest change was +1.80 ps of
  setup at SS and -1.10 ps of hold at SS.
* The top flat with the fixed tile against the base: worst setup at SS
  +9.52 -> +9.53 ps, worst hold at FF +7.69 ps in both.
* Sign-off in the frozen configuration with ``--record``: SIGNOFF PASS
  ``tlr_tile_fix``, 28 checks; frozen 5 of 5 (base layers, ports, pins,
  pin order and outline kept) and goals 3 of 3, ``nets_rerouted`` 19 of at
  most 19. Setup +6.6 ps at SS (base +12.7 ps), hold +2.32 ps at FF (base
  +1.66 ps), 4.656 mW (base 4.656 mW), cell area 3,452.0 um2 (as the
  base).

0.2 Top
-------

* The AXI slave's OAI22 of shadow height bit 0 (``_41986_``) made again
  as the OAI22 of cluster c141 (51.5 um to its five nets).
* The HB4 hold cell ``hold18260`` ahead of ``u_axi.write_data[17]``
  (``aclk``, +14.2 ps of flat hold at FF) taken out and its D joined to
  the gate before it: hold -20.12 ps at FF. The stage's repair mended it
  in one round with the HB1xp67 of cluster c08.
* Cells reconnected: 5. Nets rerouted: 11, on M1 to M7 and V1 to V6.
* The top flat against the base, in the flow's timing: worst setup at SS
  +9.52 ps and worst hold at FF +7.69 ps in both.
* Sign-off in the frozen configuration with ``--record``: SIGNOFF PASS
  ``tlr_fix``, 31 checks; frozen 5 of 5 and goals 8 of 8,
  ``nets_rerouted`` 11 of at most 11. Setup +11.56 ps at SS (base
  +11.6 ps), hold +1.93 ps at FF (base +7.5 ps), on the repaired endpoint
  ``u_axi.write_data[17]``, which the flow had timed above the stage's
  2 ps margin; power 135.32 mW and cell area 7,946.6 um2, as the base.

0.3 Trials that were changed
----------------------------

* On the rebuilt tile ``_08986_``, the AND2's input that ran beside the
  clock root on commit 3e1bdae's tile, lies 2.4 um from it, so the trial
  took the OR2's output ``_07997_``, found by a scan of every net's wiring
  against the root's.
* The stage's hold repair first stopped on the rebuilt tile: an endpoint
  that the patch does not reach (``u_return.dn_payload[31]``, +1.96 ps at
  FF in the base) stood under the 2 ps margin and had too little setup for
  a spare. The margin now applies to the endpoints that the patch reaches,
  and any endpoint that misses hold is still repaired (commit d080ae9).
* At the top, a spare BUFx2 23 um away in place of an HB2 hold cell gave
  more hold than the HB2, and removing a hold cell on a path with 42.6 ps
  of hold left +16.7 ps: neither made the repair act. The trial therefore
  takes out an HB4 on a path with +14.2 ps.

On commit a5074d8's tile the earlier tile trial (14 nets rerouted, three
repair rounds) passed the same sign-off (SIGNOFF PASS, setup +18.27 ps,
hold +1.58 ps); those layouts were replaced by the release layouts.

1. Runs
=======

The fix stage was qualified on the routed layouts of commit 3e1bdae, the
first with spare cells, by one trial at each level (``make trial-tile``,
``make trial-top``; patches ``eco/trial_tile.patch`` and
``eco/trial_top.patch``). Each trial ran ``make tile-fix`` or
``make top-fix`` with 4 layout threads, then its sign-off configuration,
written into the fix's folder from ``signoff/tlr_tile_fix.toml`` or
``signoff/tlr_fix.toml``. The stage took 2 minutes for the tile and 2.5
for the top, each with one round of timing and, for the tile, one round
of hold repair.

The tile trial makes the record queue's write pointer AND2 (``_21282_``,
147.5 ps of setup slack at SS) again as a spare NAND2 and a spare
inverter. Its input ``_08986_`` runs beside the clock root net
``clknet_0_clk`` on M4, on the next track that the root's spacing rule
leaves (0.31 um of parallel run). The trial also makes the hold cell
``hold6724`` (HB2) on the feedthrough from ``rt_in[1]`` into the return
slot's payload bit 1, which had 4.05 ps of hold at FF, again as a spare
BUFx2. The top trial makes the AXI slave's OAI22 of shadow height bit 0
(``_41986_``, 330 ps of setup slack at SS) again as a spare OAI22.

2. Cells, nets and layers
=========================

The stage's record gives these figures. Every net outside the patch has
the same DEF entry, connections and wiring, as in the base.

================================ ========================= =========================
Figure                           Tile trial                Top trial
================================ ========================= =========================
spares used                      NAND2, INVx2, BUFx2 and   OAI22 (cluster c10)
                                 the repair's BUFx4
                                 (clusters c21, c18)
gates retired in place           2 (``_21282_``,           1 (``_41986_``)
                                 ``hold6724``)
cells reconnected                7                         2
nets rerouted (patch's count)    10                        7
frozen check: nets_rerouted      10                        7
other nets as in the base        18,688 of 18,688          65,441 of 65,441
layers changed                   M1 to M6, V1 to V5        M1 to M5, V1 to V4
cells added, removed, moved      0, 0, 0                   0, 0, 0
================================ ========================= =========================

3. Timing
=========

The fix and the base were timed alike in the flow's own sessions (flow
extraction, one corner a session). The table gives the worst slack and the
largest change on endpoints that the patch does not reach in either layout,
in ps, the larger of the setup and hold changes. Register endpoints and
port endpoints are given apart.

================== ====== =============== =============== =========== ===========
View               Corner Setup base/fix  Hold base/fix   Registers   Ports
================== ====== =============== =============== =========== ===========
tile, tile trial   SS     +6.94 / +6.94   +26.97 / +26.97 -1.32       -0.82
tile, tile trial   TT     +80.02 / +80.87 +15.42 / +15.42 -0.87       +4.35
tile, tile trial   FF     +117.02/+118.25 +4.05 / +3.95   -0.57       -5.02
flat, tile trial   SS     -0.12 / -0.12   +20.86 / +20.86 -1.32       +0.21
flat, tile trial   TT     +123.83/+122.02 +9.95 / +9.95   -0.87       -13.06
flat, tile trial   FF     +172.27/+172.31 +3.82 / +3.86   -0.57       +6.39
flat, top trial    SS     -0.12 / -0.12   +20.86 / +20.86 +1.43       +0.32
flat, top trial    TT     +123.83/+123.83 +9.95 / +9.95   +0.99       +6.40
flat, top trial    FF     +172.27/+172.27 +3.82 / +3.82   +0.76       -5.17
================== ====== =============== =============== =========== ===========

The sign-off's own timing of the tile (``make tile-fix-compare``: the
base's configuration with slack alone, against the trial's full run) gives
the following, in ps.

====== =============== =============== =========== ===========
Corner Setup base/fix  Hold base/fix   Registers   Ports
====== =============== =============== =========== ===========
SS     +8.61 / +8.21   +26.66 / +26.66 -1.20       -0.71
TT     +79.96 / +80.84 +15.24 / +15.24 -0.72       +1.07
FF     +122.45/+121.74 +3.65 / +3.37   -0.47       -0.88
====== =============== =============== =========== ===========

The register paths that change most are scan and data paths whose nets
run beside a new wire: their wires are the base's, but the extraction
counts the new neighbour (the QN net into ``u_merge.g_slot[5].first[4]``
gained 0.17 fF). The port endpoints change more in the flow's sessions,
because the SDC counts the port budgets from the register nearest the
mean clock arrival. A change of the tree's arrivals below 0.1 ps, from
new neighbours of clock wires, picks another register, whose arrival
differs by several ps: in the flat top at TT the budgets moved 13 ps with
no clock net touched. In the sign-off's timing the ports moved by at most
1.07 ps.

4. Hold repair
==============

The spare BUFx2 in place of ``hold6724`` left payload bit 1 with +0.21 ps
of hold at FF. The stage's repair put a spare ahead of the endpoint and
made the fix again from the base: hold +13.20 ps at FF, setup +7.83 ps at
SS in the flow's timing.

5. Sign-off
===========

The tile trial's full sign-off passed 27 checks, with setup +8.21 ps,
hold +3.37 ps, 4.677 mW on the workload, and nets_rerouted 10 against a
goal of at most 10. It failed one check, record: the configuration is
new, and ``runs/signoff.csv`` has no row for ``tlr_tile_fix``.

6. What failed
==============

- The first repair took a BUFx2 23.2 um away, the nearest one left, and
  its wires took the endpoint's setup from +36.6 to +0.25 ps at SS. Each
  cluster holds one BUFx2, and the patch had taken the nearest. The repair
  now takes the nearer of a BUFx2 and a BUFx4 (6.26 um): +7.83 ps.
- A faster spare is only faster near a cluster. ``hold7666`` (HB1, span
  sequence bit 4) made again as a BUFx2 15.7 um away gained 6 ps of hold
  instead of losing it, and with the hold cell removed outright hold was
  still +8.2 ps at FF. Every hold cell of the tile on a path with more
  than 60 ps of setup slack is an HB1 with 15 ps of hold or more, so the
  trial took a feedthrough instead.
- The hold cells beside the clock root (``hold3667`` on ``rt_in[89]``,
  4.9 um along ``clknet_0_clk`` on M5) lie at the tile's edge, where the
  nearest free BUFx2 added 58.7 um of wire: the fix changed nothing, so
  the trial took the AND2 beside the root net.
- The base times -0.12 ps of setup at SS flat in the flow's sessions
  (``u_tile_c3_r3/u_stepper.step_active[3]``), before any fix.
