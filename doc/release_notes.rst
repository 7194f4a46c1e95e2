.. ==========================================================================
.. release_notes.rst : release notes of Jamesonite-TLR
.. ==========================================================================

================================
Jamesonite-TLR: release notes
================================

1. Release 2.0
==============

Release 2.0 is the 1.25 GHz speed grade: both levels are closed at 800 ps
at SS (0.63 V, 100 C), with ``aclk`` at 1.600 ns, as a drop-in for release
1.2. Its function, registers, reset behaviour, ports, pins, layers and
outline are release 1.2's, and so is its cycle timing at every port. Every
other target of the statement of work is kept. Both levels are built again
from the RTL.

1.1 Changes
-----------

The following changes against release 1.2 are made.

- Clocks of the speed grade in both functional SDCs and the locked limits:
  ``clk`` 0.800 ns and ``aclk`` 1.600 ns (specification, section 2.1).
- The IR drop split of 2.4% at the top and 0.6% in the tile, in place of
  2.0% and 1.0% (specification, section 10.4).
- The tile's partition budgets derived again: 520 ps outside at 65% of the
  period, and 40 ps of early arrival in place of 50 ps (specification,
  section 10.7). The ``dn_in`` and ``rt_in`` inputs carry less hold padding.
- The dispatch gates open for the item that the setup register holds, so
  that their enables come from registers and not from the admission
  decision (specification, section 11.2). No other RTL changes.
- The tile's outline and the top's strip are fixed at release 1.2's sizes.
  Release 1.2 sized them from the synthesised area, which grows at 800 ps.
- The top's ECO stage no longer places a delay cell at
  ``u_in.write_slot``. The cell cost 60 ps of setup at SS, and the flow's
  own hold repair covers the path (run r21).
- After setup repair at placement, spare slack is given back to power at
  both levels, with the port buffers kept, and the tile's tree aims its
  leaves at 40 ps of slew (run r21).
- A case that drains a tile and then sends tall primitives to it
  (``drained_tile``, joined to run 4), which catches mutant 98, the FIFO
  mirror's entry count kept when its cycle count reaches zero
  (verification plan, section 5.5).
- The comparison with release 1.2's RTL takes each band's record stream and
  every register read on every bench run, and the port trace cycle for
  cycle on every run, since no stage reaches a port (verification plan,
  section 9). ``make dropin-check`` holds the tile's LEF and the top's pin
  list to release 1.2's (integration notes, section 14).

1.2 Function
------------

``make trace-compare`` on the release commit compares every bench run with
release 1.2's RTL (commit 0870da6). All twelve runs pass: 68,732 records in
their bands, 687 register reads and 146,254 ``clk`` cycles of port trace are
equal. The check fails on a strip output delayed by one cycle and on a
swapped pair of records in one band. ``make gate-enables`` finds every one
of the 184 gates (964 instances) with its enable both high and low.

1.3 Goals and figures
---------------------

The power goals allow 5% more energy a cycle than release 1.2 on the
workload at TT (design review, case S-3), and the idle goals follow the
same rule. The following table gives them with the figures of both
releases. Idle power is measured in the window from 1,000 to 6,000 ns of
the run ``+case=idle,one_column`` at 800 ps (1,000 to 7,000 ns at 889 ps
in release 1.2).

=========================== ================ ================ ================
Figure                      Release 1.2      Release 2.0      Goal
=========================== ================ ================ ================
tile, workload              4.071 mW         4.588 mW        at most 4.75 mW
block, workload             121.74 mW        134.99 mW       at most 140.0 mW
tile, idle                  0.451 mW         0.525 mW      at most 0.53 mW
block, idle                 47.74 mW         52.49 mW     at most 53.70 mW
=========================== ================ ================ ================

Release 2.0's figures come from its release run r22.

1.4 Release run
---------------

Release 2.0 is commit bc79f7b. Its release run r22 ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a fresh clone of that commit,
beside the locked limits, in an empty build folder, and ended with exit
status 0 after 49 minutes (``runs/r22_release.rst``). The tile gave
SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 32 checks, both
with ``--release`` and the lock check included. The project's own reports
on its layouts were clean, the scan shift test passed on all 20 chains,
the idle power of both levels met its goals, and the drop-in check passed.
``make ci`` passed on a fresh clone of the same commit with an empty HOME
(10 passed, 0 failed, no listed miss, exit status 0, 13 minutes;
``runs/excerpts/ci_dry_run.txt``), the comparison with release 1.2's RTL
and the gate enable report among its steps. Run r20 is the baseline of release 1.2's
RTL at 800 ps, and run r21 the trials that closed both levels.

1.5 Building releases 1.0 to 1.2
--------------------------------

Release 1.0 is commit d09bcf1, release 1.1 commit 6c70167 and release 1.2
commit 0870da6. Each is built from its own commit in a clean clone with
``git checkout COMMIT``, then ``make signoff``. The release runs were runs
r14, r16 and r19.

1.6 Listed misses and known weaknesses
--------------------------------------

Nothing is pending, and no test fails or is listed as a miss. The
following weaknesses are known and stand within the limits.

1. The tile's setup slack at SS is +2.2 ps and its hold slack at FF
   +3.5 ps (+4.7 and +6.6 ps in release 1.2). The worst setup paths are
   the ``dn_in`` inputs through their port buffer and hold cells, which the
   sign-off reads up to 8 ps worse than the flow's extraction; the tile's
   routed repair keeps 10 ps of margin for it (run r21). A larger margin
   gained nothing, since the repair stops at the hold cells, whose hold
   slack at FF is 20 to 31 ps. An ECO that trades that hold slack for setup
   is the next measure.
2. The top's hold slack at FF is +4.1 ps, between two registers of the
   AXI slave, and the flat report's +4.1 ps, on a scan path between two
   landing FIFO entries (+7.0 and +6.9 ps in release 1.2).
3. The tile draws 4.588 mW against 4.75 mW, 1.4% more energy a cycle than
   release 1.2, and the block 134.99 mW against 140.0 mW. The tile's idle
   figure is 0.525 mW against its goal of 0.53 mW. The tile's clock tree and
   combinational cells grew most at 800 ps (run r21).
4. The register files stay on the free clock and draw 39.5 mW of the
   block's 134.99 mW (27.5 mW from their timing views and 12.0 mW assumed);
   gating them congested the strip queue's channel in release 1.2's trial
   (specification, section 11.4). Their power is an estimate.
5. The dispatch gates open while an admitted item is held at admission, so
   the column registers load the same item again during such stalls. No
   tile reads them without ``valid``, and the comparison with release 1.2
   found every record, read and port cycle equal (section 1.2).
6. The tile's ``dn`` gate sits one buffer below the tile's root, so its
   registers are clocked about 30 ps ahead of the tree's mean at SS, which
   costs the ``dn_in`` inputs setup time.
7. The comparison with release 1.2 runs the RTL of both releases, not
   their netlists. The netlists are judged by the sign-off's bench on them
   and its equivalence check against the RTL.
8. The ``rt`` slot gates that never open in rows 2 and 3, the block's idle
   figure counted by a generated configuration, and the survivors 94, 110
   (the strip queue's free order) and 95 (the tile record queue's reset)
   stand as in release 1.2 (section 2.6). Mutant 98 of release 1.2 is now
   caught by the case ``drained_tile`` in the sign-off's mutant check
   (run r22).
9. The ID register reads as in releases 1.0 to 1.2.

2. Release 1.2
==============

Release 1.2 lowers the block's power by clock gating at both levels.
Both levels are built again from the RTL. It is not an ECO. Its function,
ports, registers and cycle timing are release 1.1's, and its targets are
release 1.1's, with goals on workload and idle power added.

2.1 Changes
-----------

The following changes against release 1.1 are made.

- Clock gates behind ``tlr_clock_gate``: 132 at the top and 52 in each
  tile, in place of 84 and 48 (specification, section 11.2). The new gates
  clock each column's dispatch payload only when a tile of the column takes
  the item, admission's per-tile state only when it can change, the top's
  return slot records only with their valid bits, and the four status
  counters only at reset and at a counted event. In the tile they clock the
  ``dn`` payload, each ``rt`` slot's record, and the step and span payloads
  only with their valid bits. The register files stay on the free clock
  (specification, section 11.4).
- Valid bits, the column hold bit, the tile id, the credit lanes and the
  reset and scan forwarding stay on the free clock at both levels, and
  ``scan_en`` opens every gate (specification, section 11.1).
- ECO 1 is folded into the RTL, the bench, the model and the cases (commit
  7f2771f). A proof of equivalence shows the folded RTL equal to release
  1.0's RTL with the ECO's patch, at the tile and at the top (run r17). The
  ECO's patches, layout stages and sign-off configuration are no longer in
  the repository. The views and manifests of releases 1.0 and 1.1 stay in
  ``handoff/release-1.0`` and ``handoff/release-1.1``.
- The idle case joins bench run 7 ahead of ``one_column``, and the tile's
  run list gains the same run (verification plan, section 10).
- The sign-off configurations of both levels carry the workload power
  goals of section 2.3, 4.89 mW a tile and 135.0 mW for the block. ``make
  idle-power`` measures the idle figures, whose goals are judged against
  release 1.1's idle figures.
- The head of each hand-off SDC view names the reference register of each
  clock by its RTL name, with its insertion and the tree's mean at each
  corner (integration notes, section 9).
- ``make ci`` runs the port trace comparison and the clock gate enable
  report (verification plan, section 9).

2.2 Function
------------

The function is release 1.1's, cycle for cycle at the ports (interface,
section 5). ``make trace-compare`` on commit 0870da6 ran release 1.1's RTL
and release 1.2's RTL through the twelve bench runs, and found every port
trace equal, with BENCH PASS on both: 144,044 ``clk`` cycles, 34,723 strip
beats and 2,169 AXI responses a copy. ``make gate-enables`` on the same
commit found every one of the 184 gates (964 instances) with its enable
both high and low, counted over the sixteen tile instances, and the twelve
constant tile instances on its list (design review, case P-2). The two
checks passed again on the release commit 0870da6 in its CI dry run
(run r19).

2.3 Goals and figures
---------------------

The goals are 10% below release 1.1's workload power and a third below its
idle power, at each level. The following table gives them with the figures
of both releases at TT. Idle power is measured in the window from 1,000 to
7,000 ns of the run ``+case=idle,one_column``: reset, one commit, then
8,192 cycles without traffic (verification plan, section 10).

=========================== ================ ================ ================
Figure                      Release 1.1      Release 1.2      Goal
=========================== ================ ================ ================
tile, workload              5.44 mW          4.071 mW          at most 4.89 mW
block, workload             146.2 mW         121.74 mW         at most 135.0 mW
tile, idle                  2.146 mW         0.451 mW         at most 1.43 mW
block, idle                 77.08 mW         47.74 mW         at most 51.38 mW
=========================== ================ ================ ================

Release 1.1's workload figures come from its release run r16, and its idle
figures from run r17 (``scripts/release11_idle.sh`` on release 1.1's
layouts, from its own commit). In trials of run r17 the tile with its gates
drew 4.57 mW, and gates on the register files' clocks brought the block
from 146.2 to 127.4 mW but congested the strip queue's channel beside bank 2,
so they were taken out (specification, section 11.4). Every other figure of release 1.1 must stay
within its limit: setup and hold at SS, TT and FF, flat and per tile
boundary, the port budgets, clock insertion, skew and the tile clock pin
match, slew, IR drop of both levels, pin alignment, scan, the SLVT share,
cells, outline and throughput. Release 1.2's figures come from its release
run r19, and each of those targets was met there (README, section 2).

2.4 Release run
---------------

Release 1.2 is commit 0870da6. Its release run r19 ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` on a fresh clone of that commit
in an empty build folder and ended with exit status 0 after 50
minutes (``runs/r19_release.rst``). The tile gave SIGNOFF PASS with 28
checks and the top SIGNOFF PASS with 31 checks, both with ``--release``.
The project's own reports on its layouts were clean, the scan shift test
passed on all 20 chains, and the idle power of both levels met its goals.
``make ci`` passed on a fresh clone of the same commit with an empty HOME
(10 passed, 0 failed, no listed miss, exit status 0, 15 minutes; ``runs/excerpts/ci_dry_run.txt`` as of commit 33fc984).

2.5 Building releases 1.0 and 1.1
---------------------------------

Release 1.0 is commit d09bcf1 and release 1.1 is commit 6c70167. Each is
built from its own commit in a clean clone: ``git checkout d09bcf1`` or
``git checkout 6c70167``, then ``make signoff``. On 6c70167 the command
builds release 1.0, checks its views against release 1.0's manifest and
makes ECO 1 on its routed top (section 3.2). The release runs of the two
were runs r14 and r16.

2.6 Listed misses and known weaknesses
--------------------------------------

Nothing is pending, and no test fails or is listed as a miss. The
following weaknesses are known and stand within the limits.

1. The port trace comparison runs the RTL of both releases, not their
   netlists. The netlists are judged by the sign-off's bench on them and by
   its equivalence check against the RTL.
2. The ``rt`` slot 0 gate of the tile never opens in the four row-3 tiles,
   and the slot 1 gate never opens in the eight tiles of rows 2 and 3. The
   tile is one design for all sixteen places (specification, section 11.3).
   In ``func`` mode the row-3 tiles' slot registers get no clock at all,
   since their gates' enable is tied off; the clock report counts their 504
   clock pins apart with that reason.
3. The register files stay on the free clock and draw 36.8 mW of the
   block's 121.74 mW on the workload, and 36.7 mW of its 47.74 mW idle. Gating their
   clocks cut the block to 127.4 mW in a trial but congested the strip
   queue's channel beside bank 2 (run r17); that channel must be opened
   first (specification, section 11.4). Their power is the kit model's
   timing view plus 3.0 mW a bank assumed, an estimate.
4. The tile's ``dn`` gate drives 402 registers across the tile's width, so
   the tree builder puts it one buffer below the tile's root, about 125 ps
   ahead of its registers; its enable, from the ``dn_in`` valid pin, meets
   setup with about 58 ps to spare at SS (run r17). The tile's setup slack
   at SS is +4.7 ps, against +8.2 ps in release 1.1.
5. The top's clock slew at the registers at TT is 51.0 ps against the
   limit of 60 ps (28.4 ps in release 1.1), on the gated branches.
6. The top's ECO stage places a delay cell at ``u_in.write_slot`` from a
   list fixed by flat timing runs (runs r11 and r17); the list is not
   derived again in each build.
7. The block's idle figure counts each tile at the tile's idle figure by a
   generated configuration (``power.macro_mw``), since the sign-off counts
   a hardened block at its own run's power, which is the workload's.
8. Mutants that survive the bench (release run r19; the draw catches 30
   of 30 and 17 of 20 control mutants at the top, 30 of 30 and 19 of 20 in
   the tile). Two change only the strip queue's round-robin order of
   records of different bands, which the specification leaves free
   (survivors 94 and 110, as in release 1.1). In the tile, the record
   queue's ``head_valid`` reset lost changes ``rt_out`` only during the
   tile's reset (survivor 95, as in release 1.1). One is open: admission's
   FIFO mirror keeping its entry count N when its cycle count W reaches
   zero (survivor 98, ``tlr_admit``), which can only show as a stall of a
   tile that a tall primitive follows after the tile has drained; no case
   of the bench builds that sequence yet, and a directed case for it is
   the next test to write.
9. The ID register reads as in releases 1.0 and 1.1.

3. Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1. The tile is release 1.0's.

3.1 Changes
-----------

The following table gives what release 1.1 changes at the registers. No
port changes, in name, width, timing or budget.

============================ =========================== =========================
Item                         Release 1.0                 Release 1.1
============================ =========================== =========================
lines and points             expanded at LINE_WIDTH as   expanded at
                             committed, 0 included       ``max(LINE_WIDTH, 0x010)``
LINE_WIDTH read              as written                  as written
0x02C                        unmapped, reads 0           STALL_COUNT, read-only
ID                           0x544C5201                  0x544C5201
============================ =========================== =========================

The clamp is applied where a commit copies the shadow set into the
inactive configuration set, on ``aclk``. STALL_COUNT counts the ``clk``
edges at which ``prim_valid`` is high and ``prim_ready`` low, from the
first edge after a reset at which ``prim_ready`` is high; a stalled edge is
registered before it is counted (interface, section 2; specification,
sections 4.2 and 8.4).

The change was made as an ECO on release 1.0's routed top. In commit
6c70167 release 1.0's RTL, bench, constraints and layout stages are
unchanged. The RTL, model, bench, case and design description changes are
patches there, which make applies to a copy, and the ECO's layout stages
bring the changed cones into the routed top: 373 gates and 34 registers in,
the 256 gates of the old cones out, no release cell moved or resized, the
new registers on the nearest ``clk`` leaves and at the end of scan chain 16,
and 1,935 nets routed again. Release 1.0 has no spare cells, so the change
uses the base layers and every mask of the top from the cells to M7; the
supply grid on M1 to M9 and the tile are unchanged (run r15). Release 1.2
folds the change into the RTL, bench, model and cases (section 2.1).

3.2 Release run
---------------

Run r16 made the release. A fresh clone of commit 6c70167, in an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``
on 2026-12-21, which ended with exit status 0 after 61 minutes. The
command built release 1.0 from the RTL to GDS and its views, found them
equal to release 1.0's manifest, made ECO 1 on release 1.0's routed top,
wrote release 1.1's views, ran ``signoff run --release`` at the tile and on
the ECO's top, and then the project's own reports on the ECO's layout, the
floorplan checks, the Vt share, the clock targets, the scan shift test and
the IR sum. The run is recorded in ``runs/r16_release.rst``, with excerpts of
its output in ``runs/excerpts/r16/``. Its layouts and figures equal those of
run r15, the ECO's sign-off run that recorded the figures.

3.3 Verdicts and figures
------------------------

The following table gives the release run's verdicts and the top's
figures beside release 1.0's (run r14).

=================================== ================== ==================
Figure                              release 1.0        release 1.1
=================================== ================== ==================
sign-off of the top                 SIGNOFF PASS, 32   SIGNOFF PASS, 33
                                    checks (``tlr``)   checks
                                                       (``tlr-eco1``)
setup slack, SS                     +11.1 ps           +6.9 ps
hold slack, FF                      +5.5 ps            +5.5 ps
flat setup (SS) / hold (FF)         +3.3 / +1.5 ps     +3.3 / +5.5 ps
IR drop, VDD / VSS, top             1.66% / 1.89%      1.65% / 1.89%
IR sum with the tile, VDD / VSS     1.98% / 2.15%      1.98% / 2.15%
power, workload at TT               146.3 mW           146.2 mW
synthesised / placed cells, top     28,997 / 54,181    29,127 / 54,391
frozen check, cells added /         none               466 / 256 / 0 /
removed / moved / nets rerouted                        1,935
scan chain 16                       3,244 flops        3,278 flops
=================================== ================== ==================

The tile's sign-off (SIGNOFF PASS, 29 checks) and figures are those of
release 1.0 (section 4.3). The project's own reports on release 1.1's
layouts are clean: alignment, flat timing, 32 tile boundaries at SS and FF,
the new endpoints, clock insertion and skew, the floorplan and scan
targets, the Vt share, the clock targets, the scan shift test of 20 chains
and the IR sum. ``make release-1.0-check`` found release 1.0's 18 hand-off
views equal to its manifest.

3.4 Listed misses and known weaknesses
--------------------------------------

No test fails, and the bench lists no miss. The weaknesses of release 1.0
(section 4.4) stand, but for the first, which changes as follows, and the
following are added.

1. The top's setup slack at SS fell from +11.1 to +6.9 ps: the new stall
   counter's increment is the worst path (+6.8 ps flat at
   ``stall_count[30]``, against +36.4 ps on the trial's placement
   estimates). Flat hold at FF rose from +1.5 to +5.5 ps, and at
   ``u_in.taken`` to +19.5 ps.
2. No mutant of the sign-off's draw falls on ECO 1's logic. Its checks were
   seen to fail on release 1.0's RTL and on two faulty counters instead
   (verification plan, section 8.4). The counter's wrap at 2^32 is not
   exercised; the largest count in the bench is 32,964.
3. The ID register reads as in release 1.0, so software cannot tell the two
   releases apart by it.

3.5 Hand-off views
------------------

On commit 6c70167 ``make handoff`` writes release 1.1's views to
``build/handoff``: the tile's views, which are release 1.0's, and the top's
netlists, GDS with the tiles merged, SPEF of each corner and SDC of each
mode from the ECO's layout, and ``make handoff-1.0`` writes release 1.0's
top views to ``build/handoff-1.0``. The top's SDC files hold release 1.0's
constraints, with the reference pins of the port budgets moved by the new
sinks. Release 1.1's committed views and its manifest, which gives the size
and SHA-256 of every view and a digest of each GDS without its date fields,
are kept in ``handoff/release-1.1``.

4. Release 1.0
==============

Release 1.0 is commit d09bcf1. It holds the RTL of
both levels at full size (sixteen tiles, ``PFIFO_DEPTH`` 6, ``RQ_DEPTH``
32), their constraints and layout stages, the bench and reference model,
the sign-off configurations and the hand-off views of section 4.5.

4.1 Release run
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

4.2 Verdicts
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

4.3 Figures
-----------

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

4.4 Listed misses and known weaknesses
--------------------------------------

No test fails, and the bench lists no miss. The following weaknesses are
known. Each stands within the specification's limits.

1. The margins are thin: flat setup +3.3 ps at SS, flat hold +1.5 ps at FF
   at the primitive input (``u_in.taken``).
2. The top's worst IR drop, 1.89% against its share of 2.0%, lies at the
   clock driver of register file bank 0 and its two leaf buffers.
3. Two control mutants of the top's strip queue survive; they change only
   the order of records of different bands, which the specification leaves
   free (verification plan, section 5.2). On the draw of seed 2 one mutant
   of all logic survives and is equivalent (verification plan, section 5.3).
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

4.5 Hand-off views
------------------

On commit d09bcf1 ``make handoff`` writes every view to ``build/handoff``.
The tile's LEF and Liberty (SS, TT, FF) and the top's SDC of each mode are
committed in ``handoff/``; the sign-off's ``rebuilt`` check showed them equal to the
views that run r14 built. Release 1.0's manifest, now in
``handoff/release-1.0/manifest.txt`` beside its top SDC files, gives the size and
SHA-256 of every view of run r14, and for each GDS a digest without its date
fields. The integration notes describe each view.
