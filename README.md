# Jamesonite-TLR

Jamesonite-TLR is the primitive tiler of a tile-based mobile GPU. It takes
setup triangles, lines and points on a 256-bit valid/ready input and reports,
for each band of 32 pixel rows of a screen up to 4096 x 4096, which 32-pixel
tile columns each primitive touches, merged into 64-bit strip records and sent
two a beat on a 128-bit output. Screen size, scissor and line width are set
over AXI4-Lite. The block is a top level `tlr` and sixteen copies of one
hardened tile partition `tlr_tile`, on ASAP7 at 1.25 GHz (800 ps at SS) in
release 2.0. The statement of work asks for 1.125 GHz (889 ps), which
releases 1.0 to 1.2 meet.

![Top level after routing](doc/images/tlr_routing.png)

## 1. Status

Release 2.1 (spare cells at both levels and a metal-only fix stage) is in
progress on this branch and is not released. Its state at commit a3dd4d7:

1. Closed on the layouts of commit a5074d8 (`make signoff
   SIGNOFF_FLAGS=--record`, rows in runs/signoff.csv): SIGNOFF PASS at
   `tlr_tile` (28 checks; setup +19.0 ps, hold +1.6 ps at FF, 4.504 mW) and
   at `tlr` (31 checks; setup +26.1 ps, hold +6.4 ps, 133.2 mW). Spares:
   tile 453 cells in 32 clusters (52.6 um2), top 1,217 cells in 137
   clusters (106.4 um2).
2. Open: flat timing of that run failed hold, -7.9 ps at SS (rst_n to
   u_axi.write_ready) and -1.75 ps at FF (prim_data to u_in, six
   endpoints); the neighbour and clock reports passed. The top's ECO stage
   now puts a delay cell at each of 91 endpoints under 3 ps of flat hold
   (commit 7028426); that layout has not been signed off.
3. Open: the metal-only fix trial ran at the tile on a5074d8's base (run
   r25, section 0: 14 nets rerouted, hold repaired from spares in three
   rounds, SIGNOFF PASS tlr_tile_fix in the frozen configuration, setup +18.3 ps, hold +1.6 ps); the top trial was not run
   again on the new base, and the release run from a clean checkout, the
   hand-off, the release notes and the design review rows of release 2.1
   are still to be done.

The rest of this section describes release 2.0, whose figures come from
commit bc79f7b.

Release 2.0 is the 1.25 GHz speed grade: both levels are closed at 800 ps
at SS (0.63 V, 100 C), with `aclk` at 1.600 ns, as a drop-in for release
1.2. The function, registers, ports, pins, layers and outline are release
1.2's, and every port behaves as in release 1.2 cycle for cycle. Every other
target of the statement of work is kept, and each figure below stands beside
the statement of work's 889 ps. Both levels are built again from the RTL.

What changed (release notes, section 1.1): the clocks in both functional
SDCs; the IR drop split of 2.4% at the top and 0.6% in the tile; the tile's
partition budgets derived again (40 ps of early arrival in place of 50);
the dispatch gates' enables taken from registers, the only RTL change; the
outlines fixed at release 1.2's sizes; the top's fixed ECO delay cell taken
out; spare slack given back to power at placement, with every port's
buffer kept; the tile's tree leaves at 40 ps of slew and 10 ps of routed
setup margin. No pipeline stage was added, so `PFIFO_DEPTH` stays 6 and no
latency changes. Run r20 is the baseline of release 1.2's RTL at 800 ps,
with every failing path class and its fix (`runs/r20_baseline_800.rst`);
run r21 holds the trials that closed both levels (`runs/r21_closure_800.rst`).

Release 2.0 is commit bc79f7b. The figures below come from its release run
r22: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit,
beside the locked limits, in an empty build folder, which built both levels
from the RTL to GDS and their hand-off views, ran `signoff run --release` at
the tile and at the top, and then the project's own reports, floorplan
checks, Vt share, clock targets, scan shift test, IR sum, power tables,
idle power and drop-in check, with exit status 0 in 49 minutes
(`runs/r22_release.rst`). Its layouts and figures equal those of run r21,
which recorded them. Later commits change only documents, records, report
excerpts and pictures. Runs are listed in `runs/runs.csv`; excerpts of the
reports are in `runs/excerpts/`. Release notes are in
`doc/release_notes.rst`.

**Closed.** Both levels give **SIGNOFF PASS** at 800 ps under the release
bars (nothing pending, the lock compared, committed views equal to the built
ones, every figure within 2% of `runs/signoff.csv`): the tile with 29 checks
and the top with 32, in run r22. The power goals are met: the tile draws
4.588 mW and the block 134.99 mW on the workload (goals 4.75 and 140.0 mW),
and 0.525 and 52.49 mW idle (goals 0.53 and 53.70 mW), each judged by the
sign-off's goals check. Release 1.2's function holds: on all twelve bench
runs each band's record stream, every register read and the port trace,
cycle for cycle, equal release 1.2's RTL (68,732 records, 687 reads,
146,254 cycles), and every one of the 184 clock gates (964 instances) opens
and closes; the comparison fails on a one-cycle delay and on a swapped pair
of records in one band. The drop-in check finds the tile's LEF and the
top's pin list equal to release 1.2's (1,103 tile pins, 674 top lines), and
fails on one moved pin. Mutant 98 of release 1.2 now has a case
(`drained_tile`) and was caught by the sign-off's mutant check; mutants
are caught 30 of 30 and 18 of 20 (control) at the top and 30 of 30 and 19
of 20 in the tile. The project's own reports on the release layouts are
clean: pin alignment, flat timing, all 32 tile boundaries at SS and FF,
clock insertion and skew across the hierarchy, the floorplan and scan
targets, the SLVT share, the IR sum and the scan shift test of all 20
chains. `make ci` passed on a fresh clone of commit bc79f7b with an empty
HOME (10 passed, 0 failed, no listed miss, exit status 0, 13 minutes;
`runs/excerpts/ci_dry_run.txt`).

**Open.** Nothing is pending, and no test fails or is listed as a miss. The
weaknesses known at release are listed in the release notes, section 1.6:
the tile's setup slack at SS is +2.2 ps and its hold slack +3.5 ps, on the
`dn_in` inputs behind hold cells that the sign-off reads up to 8 ps worse
than the flow; the top's hold slack is +4.1 ps; the tile's idle power is
0.525 mW against its goal of 0.53 mW; the register files stay on the free
clock; the dispatch gates reload a held item while admission stalls; the
comparison with release 1.2 runs on the RTL only; and three mutants that no
test at the ports can catch (the strip queue's free order, a reset of the
tile's record queue).

### 1.1 Power

| Figure (TT) | Release 1.2 (889 ps) | Release 2.0 (800 ps) | Goal | Run |
|---|---|---|---|---|
| Tile, workload | 4.071 mW | 4.588 mW | at most 4.75 mW | r19; r22 sign-off power |
| Block, workload | 121.74 mW | 134.99 mW | at most 140.0 mW | r19; r22 sign-off power |
| Tile, idle | 0.451 mW | 0.525 mW | at most 0.53 mW | r19; r22 `make idle-power` |
| Block, idle | 47.74 mW | 52.49 mW | at most 53.70 mW | r19; r22 `make idle-power` |

The goals allow 5% more energy a cycle than release 1.2 (design review,
case S-3): 4.071 x 889/800 x 1.05 = 4.75 mW a tile, and (121.74 - 12.0) x
889/800 x 1.05 + 12.0 = 140.0 mW for the block, since the 3.0 mW assumed
for each register file bank does not scale with the clock. The block's
figure counts its sixteen tiles at the tile's own figure and each bank at
its timing view's power plus 3.0 mW. The idle window is 1,000 to 6,000 ns
of the bench run `+case=idle,one_column` at 800 ps (1,000 to 7,000 ns at
889 ps), inside 8,192 cycles without traffic after one commit.

## 2. Targets and results

The following table compares the statement of work's targets with the
measured results of release 2.0, whose clock is 800 ps where the statement
of work asks for 889 ps. Every figure comes from the layouts of release run
r22; the run column names the check or report that gave it. Release 1.2's
figures are in `doc/release_notes.rst`, section 2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 800 ps in release 2.0 (statement of work: 889 ps) | tile setup slack +2.2 ps; top +21.8 ps | sign-off slack, tile and top |
| Hold, worst corner | 0 ps | tile +3.5 ps; top +4.1 ps (both at FF) | sign-off slack |
| Setup at FF, hold at SS | 0 ps | tile +120.8 ps and +26.1 ps; top +163.1 ps and +20.9 ps | sign-off slack |
| Clock gating checks | 0 ps | met at every gate, both levels | sign-off slack |
| Uncertainty, derates, port budgets | 25/8 ps, 5%, 400/355/890 ps | met | sign-off sdc and constrained, both levels |
| AXI4-Lite clock | 1.600 ns in release 2.0 (statement of work: 1.778 ns), clk divided 2:1 | met | sign-off slack, top |
| Throughput, up to 16 bands, 2 records a cycle | 1 primitive a cycle | 100% in every run: workload, one column (1.48 records a cycle), new draw every ten (1.57), peak_flush (1.97) | sign-off bench, top |
| Function of release 1.2 | equal records, reads and ports | 12 of 12 bench runs equal, cycle for cycle; 184 gates, each enable high and low | `make trace-compare`, `make gate-enables` |
| Drop-in for release 1.2 | tile LEF, top outline and pins equal | 1,103 tile pins and 674 top lines equal | `make dropin-check` |
| Tile cells (estimate) | 24,000 | 13,709 synthesised at `PFIFO_DEPTH` 6; 17,582 placed | sign-off size |
| Top's own cells (estimate) | 15,000 | 29,951 synthesised; 53,083 placed | sign-off size |
| Both levels, cells | about 400,000 placed | 249,187 logic cells (`all_levels_cells`) | sign-off levels |
| Tile utilisation | 62% | 60.3% placed, 64.5% routed | floorplan check; sign-off placement |
| Tile outline | about 1.2 wide to tall | 82.512 x 69.120 um (1.19), 5,703 um2 against at most 5,815 | sign-off goals |
| Block outline | rectangle | 365.904 x 365.040 um, 133,570 um2 against at most 135,500; strip 49.68 um | sign-off goals |
| Channels | at most 10 um, no datapath flop | 8.208 and 8.100 um, none | floorplan check |
| Pin pairs across channels | zero offset, same layer and track | 6,600 nets on 12 boundaries, largest offset 0 um, all on M5 | alignment report |
| Layers | tile M1-M6; top M1-M7, M7 over tiles | met at both levels, 0 router markers | sign-off routing |
| DRC | no class of error beyond a stock block's | passed at both levels; the deck ran on 36 of 63 windows of the tile and 274 of 1,369 of the top, and 20,131 tile markers lie in 11 rules that stock blocks break too | sign-off drc |
| Clock insertion | 595 ps overall, 350 ps in a tile | 468.1 ps; 167.5 ps | clock report at SS, extracted |
| Clock skew, both levels | 100 ps | 61.4 ps (SS) | clock report, extracted |
| Tile clk pin match | 30 ps (plan) | 15.2 ps at SS, 11.9 ps at FF | clock report |
| Clock slew at registers, TT | 60 ps | tile 28.1 ps; top 25.2 ps | sign-off clocks |
| SLVT share | at most 28% | tile 20.22%, top 13.61% | `make vt-final` |
| IR drop | 3% per rail, both levels together; 2.4% top and 0.6% tile | VDD: top 1.52% + tile 0.31% = 1.83%; VSS: top 1.73% + tile 0.30% = 2.03% | sign-off ir, `make ir-sum` |
| Power, workload at TT | tile at most 4.75 mW, block at most 140.0 mW (goals) | tile 4.588 mW; block 134.99 mW | sign-off power and goals |
| Power, idle at TT | tile at most 0.53 mW, block at most 53.70 mW (goals) | tile 0.525 mW; block 52.49 mW | `make idle-power` |
| Span merge | 1 cycle | 1 cycle | RTL, specification 5.5 |
| Column crossing | at most 5 cycles each way | 4 down, 4 up | RTL, specification 7.3 |
| Neighbour setup and hold | met at SS and FF, per boundary | all 32 met; tile-to-tile hold at FF at least 89.5 ps | neighbour report, extracted |
| Flat timing across the hierarchy | met | setup +19.8 ps (SS), hold +4.1 ps (FF) | flat timing report, extracted |
| Scan chains | every chain shifts | 20 chains, lengths as planned (column chains 5,808 to 5,812 flops, top chains 3,255, 3,256, 3,256 and 324) | `make scan-test` |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 32 checks; both with `--release` | release run r22 |

## 3. Design decisions

The following decisions shaped the layout. Each names the run that drove it.

1. Floorplan. Four columns of four tiles abut over channels of 8.2 and
   8.1 um, and the top strip of 49.68 um below them holds the top's logic
   and the four register file banks at its centre. Each tile's `dn` and `rt`
   pins face their partners on the same M5 track, so a net between two
   tiles is one straight wire in most cases (alignment report).
2. Clock. One tree from the `clk` port reaches the 16 tile `clk` pins,
   balanced to the tiles' own insertion, so that the registers of both
   levels are clocked together; `aclk` is balanced to `clk` by delay
   buffers at its root. Each register file bank has a clock driver of its
   own beside its pins: a shared register leaf gave 92 ps of clock slew at
   TT. The tree's skew bound stays at 30 ps (run r09).
3. Power. Rails on M1 and M2 are fed by M5 and M6 straps, and M6 meets an
   M8 and M9 mesh through via stacks of two cut columns, so that no M7
   landing is wider than 640 nm. M9 runs at a pitch of 10.8 um, and each
   bank has M5 straps of its own. M7 carries no power, as it carries the
   signals over the tiles. The top's drop fell from 2.88% to 1.89%
   (run r10).
4. Closure. Setup and hold are repaired behind the tree at SS and FF, and
   on extracted wires after detailed routing; at the top that last repair
   keeps 15 ps of setup margin, since flat timing reads the top's own paths
   up to 16 ps worse than the flow's extraction (run r17), and the tile's
   10 ps, since the sign-off read its `dn_in` inputs up to 8 ps worse
   (run r21). Hold repair inserts whole delay cells, so the tile's port
   paths carried up to one cell more hold than their budget needs; a stage
   on the routed tile gives that hold back to setup, down to 6 ps at FF,
   with smaller hold cells and plain port buffers, and took the tile from
   +8.6 to +16.9 ps of setup at SS (run r23). The repair stage removes
   cells left without loads, but never a spare. The ECO stage on the
   routed top puts a delay cell at each endpoint that flat timing, with the
   tiles' netlists, read under 3 ps of hold at SS, TT or FF: the flow times
   the top's ports from the mean arrival of the top's own registers, and
   flat timing from the mean over all registers, so the top's own repair
   could not see these paths (release 2.1, run r24). The list is generated
   by `make eco-hold-list` from the sign-off runs and committed.
5. Clock gating (release 1.2). Only payload is gated, by its valid; valid
   bits, hold bits, credits, the tile id and reset and scan forwarding stay
   on the free clock, so that no stale valid can repeat an item and no
   frozen hold can stop a column (design review, case P-1). A gate whose
   enable comes from a tile input pin takes its setup out of the pin's
   budget; the `dn` gate sits one buffer below the tile's root, about 125
   ps ahead of its registers, and its enable meets setup with about 58 ps
   to spare at SS (run r17). Each gate drives its registers' subtree, so
   the gated leaf buffers stop too.
6. ECO 1 (release 1.1) was made on release 1.0's routed top by scripted
   stages (run r15); it is now part of the RTL.
7. Speed grade (release 2.0). At 800 ps every register class of release
   1.2's RTL met after repair (run r20), so no stage was added. The misses
   were the tile's input budget, behind hold cells for 50 ps of early
   arrival, now 40 ps derived from the clk pin match and OCV; the fixed ECO
   cell; and admission's decision into the dispatch gates' enables, now
   taken from registers. Power came back under its goal by giving spare
   slack to power at placement and by the tile tree's 40 ps leaf slew
   (run r21).
8. Spare cells (release 2.1). Clusters of 14 LVT cells (7 in the top's
   channels, 15 with a clock gate beside the control logic) are placed on a
   grid after global placement and fixed, with every input tied, every
   output open and no spare on a clock tree. A cover adds clusters until
   every cell, and every point where a later stage may put one, lies
   within 10.5 um of a cluster in the tile and 20 um at the top
   (specification, section 12). A later fix is made by the metal-only fix
   stage from a patch, routes only the changed nets and is signed off with
   the base frozen; a trial at each level qualifies it (run r25).

## 4. Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation, equivalence), Verilator, Python 3 with pytest,
the ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`), and
the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants, the comparison with release 1.2's RTL and the clock gate enable report, the tile through placement with its floorplan check, early constraint checks and the tile's equivalence proof |
| `make tile-synth`, `make top-synth` | synthesis of each level |
| `make tile-gds`, `make top-gds` | each level through routing to its final DEF, netlist, parasitics and GDS; `make tile-abstract` writes the tile's LEF and Liberty, one session a corner |
| `make trace-compare` | release 1.2's RTL (from git, commit 0870da6) and this RTL run every bench run with a port trace monitor bound in; passes only with BENCH PASS on both, equal record streams of every band and equal register reads on every run, and equal port traces, cycle for cycle, on the runs that `TRACE_EXACT_RUNS` selects (`all`, the default, since no stage reaches a port, or `steady`) |
| `make gate-enables` | every clock gate's enable must be both high and low over the bench runs, the sixteen tiles counted together; constant tile instances must be listed with a reason (`scripts/trace/constant_gates.txt`) |
| `make trace-fault`, `make trace-fault-swap`, `make gate-fault` | the checks on a delayed strip output, on a swapped pair of records of one band and on a gate tied open, each of which must fail |
| `make handoff` | release 2.1's hand-off views, the spare lists among them, in `build/handoff`; the small text views are copied to `handoff/` with a manifest of all |
| `make reports` | flat timing, neighbour timing, clock and pin alignment reports on both levels' layouts, with the sign-off runs' netlists and parasitics |
| `make scan-test` | a pattern through each of the 20 scan chains of the routed top and the tile's in shift mode, with each chain's length against the stitch plan |
| `make tile-check`, `make top-check`, `make vt-final`, `make top-clock` | floorplan and scan targets, SLVT share of both routed levels, clock targets of the routed top |
| `make ir-sum` | the IR drop of both levels' sign-off runs, summed per rail against 3% |
| `make power-tables`, `make idle-power` | both levels' sign-off power by unit, class and register group (`scripts/power_table.py`); the power check on the idle window at both levels, with the idle goals |
| `make dropin-check`, `make dropin-fault` | the built tile LEF and the built top's pin list against release 1.2's in `handoff/release-1.2` (`scripts/dropin_check.py`, `scripts/pin_list.py`); the same check on copies with one pin moved, which must fail |
| `make signoff` | both levels to GDS and their views, `signoff run` at the tile and at the top (`SIGNOFF_FLAGS=--record` or `--release` passes on, `SIGNOFF_JOBS` sets its parallel checks, default 8), then the reports, floorplan checks, Vt share, clock targets, scan test, IR sum, power tables, idle power, drop-in check, spare report and the fault tests of the spare report, the spare scan rule and the fix stage |
| `make spare-report`, `make spare-report-fault`, `make scan-spare-fault` | free and used spares of each function per region of both routed levels, with their ties, places and reach; the report on a copy of the tile with a spare removed, moved and clocked, and the floorplan and scan targets check on a spare flop with SE untied, each of which must fail |
| `make tile-fix PATCH=...`, `make top-fix PATCH=...` | a metal-only fix from a patch (`eco/README.rst`) on the routed base, to `build/fix_tlr_tile` or `build/fix_tlr`, with its record and its sign-off configuration; `make tile-fix-signoff`, `make top-fix-signoff` sign it off with the base frozen |
| `make trial-tile`, `make trial-top`, `make fix-fault` | the qualification trials of the fix stage (not released); the stage on a patch that misses setup, which must fail |
| `make eco-hold-list`, `make clocks` | the top ECO stage's list of flat hold endpoints from the sign-off runs; the clock report alone |
| `scripts/fold_equiv.sh OUT` | the proof that the folded RTL equals release 1.0's RTL with ECO 1's patch (about 45 minutes) |

Releases 1.0, 1.1 and 1.2 are built from their own commits: `git checkout
d09bcf1` (release 1.0), `git checkout 6c70167` (release 1.1) or `git
checkout 0870da6` (release 1.2), then `make signoff` in an empty build
folder. Release 2.0 is built the same way from its commit (section 1). Their hand-off views and manifests stay in `handoff/release-1.0`,
`handoff/release-1.1` and `handoff/release-1.2`.

`.ci/run` installs what it needs and runs `make ci`.

## 5. Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; parameters in `tlr_pkg` |
| `tb/` | the self-checking top-level testbench and the scan shift test |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | generated stimulus and expected records of each bench run (`cases/`), and the planted faults of the own reports (`faults/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages of the tile (`flow/tile`) and the top (`flow/top`), and the stages both share |
| `scripts/` | the project's own checks, reports and hand-off writers; `scripts/trace/` holds the port trace and gate enable checks |
| `tools/` | everything that names a tool: synthesis script, make include, notes |
| `signoff/` | sign-off configurations (`tlr_tile`, `tlr`, and `tlr_tile_idle` and `tlr_idle` for the idle power), locked limits and the pending list |
| `handoff/` | release 2.1's committed hand-off views (tile LEF and Liberty, top SDC, spare lists of both levels) and manifest; release 2.0's are in commit bc79f7b; those of releases 1.0, 1.1 and 1.2 in `handoff/release-1.0`, `handoff/release-1.1` and `handoff/release-1.2` |
| `eco/` | patches of metal-only fixes and their format; the trials' patches and the fix stage's fault patch |
| `doc/` | specification, interface, verification plan, design review, integration notes, release notes, pictures |
| `runs/` | the run table, the records of runs that decided something, and report excerpts |
