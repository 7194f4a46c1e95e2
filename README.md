# Jamesonite-TLR

Jamesonite-TLR is the primitive tiler of a tile-based mobile GPU. It takes
setup triangles, lines and points on a 256-bit valid/ready input and reports,
for each band of 32 pixel rows of a screen up to 4096 x 4096, which 32-pixel
tile columns each primitive touches, merged into 64-bit strip records and sent
two a beat on a 128-bit output. Screen size, scissor and line width are set
over AXI4-Lite. The block is a top level `tlr` and sixteen copies of one
hardened tile partition `tlr_tile`, on ASAP7 at 1.25 GHz (800 ps at SS) in
releases 2.0 and 2.1. The statement of work asks for 1.125 GHz (889 ps),
which releases 1.0 to 1.2 meet.

![Top level after routing](doc/images/tlr_routing.png)

## 1. Status

Release 2.1 is the tape-out base: release 2.0 with spare cells at both
levels, a metal-only fix stage qualified by a trial at each level, and a
mended record credit charge. Its ports, pins, layers, outline and clocks
are release 2.0's, and every target of release 2.0 holds. Both levels are
built again from the RTL.

What changed (release notes, section 1.1): a step into a slot outside the
tile's close mask is no longer charged a record credit (specification,
sections 5.6 and 7.3), so that closes that flush one record a cycle from
one tile of rows 2 and 3 no longer hold the primitive input (the bench
case `one_column` measures it: 94% before, 100% now; run r26); spare
clusters at both levels (stage `9_spares`: 495 cells in 35 clusters in
the tile, 1,280 in 147 at the top, all LVT, inputs tied, outputs open,
clock pins tied low); the tile's tree above its clock gates built with
BUFx2 cells, leaf clusters of 30 within 40 um and a 50 ps leaf slew, for
the idle goal (run r26); the tile's hold recovery stage and its list of
sign-off hold endpoints (runs r23 and r26); the top placed at 62% per bin
and its ECO stage reading a list of flat hold endpoints (run r24); the
metal-only fix stage with its sign-off configurations in the frozen form
and its trials (runs r25 and r26); the spare report and the spare lists of
the hand-off.

Release 2.1 is released at commit dd99413. Its figures come from run r26:
`make signoff SIGNOFF_FLAGS=--record` on the release layouts (built from
the sources of commit ab3dec3; dd99413 adds only the records), then `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of commit dd99413, which
built the same layouts and passed (SIGNOFF PASS `tlr_tile`, 29 checks, and
`tlr`, 32 checks, and every own report). `make ci` passed on a fresh
clone of dd99413 with an empty HOME (10 passed, 0 failed, 1,322 s;
`runs/excerpts/r26/ci_dry_run.txt`). Release 2.0 (commit bc79f7b) is the
release before it.

Commit 96c8e98 adds the bench case `close_run` to run 4 (verification
plan, section 5.6; run r27): a close-only entry must cost the FIFO
mirror one step cycle, and a mirror that charges it none fails run 4. It
changes no RTL, constraint, flow or layout file. `make signoff` on a clean clone of 96c8e98 built the same
layouts and gave SIGNOFF PASS `tlr_tile` (29 checks) and `tlr` (32
checks) with run r26's figures, and `make ci` passed on a fresh clone of
it with an empty HOME (10 passed, 0 failed, 864 s;
`runs/excerpts/r27/ci_run.txt`). The other commits after dd99413 change
only documents, records, report excerpts and pictures.

**Closed.** At the release layouts (run r26): SIGNOFF PASS
`tlr_tile` (28 checks; setup +4.9 ps at SS, hold +1.0 ps at FF, 4.517 mW)
and `tlr` (31 checks; setup +24.6 ps at SS, hold +8.5 ps at FF, 133.57
mW); flat timing (setup +12.2 ps at SS, hold +2.6 ps at FF), neighbour,
clock and alignment reports at SS and FF; the floorplan and scan targets
of both levels with spare flops and gates listed apart; the SLVT share,
clock targets, scan shift test of all 20 chains and IR sum; the power
goals, idle included (tile 0.486 mW against 0.53 mW, block 51.42 mW
against 53.70 mW); the drop-in check; the spare report and the fault
tests of the spare report, the spare scan rule and the fix stage. The
bench takes closes that flush one record a cycle from one tile at one
primitive a cycle (`one_column`, 100%; 94% on release 2.0's RTL), and the
comparison with release 1.2's RTL passes 12 of 12 runs. The fix stage is
qualified at both levels on the release layouts (run r26, section 7): at
the tile a record queue gate and the driver of a net on the track beside
the clock root were rebuilt from spares and a hold miss of -26.8 ps at FF
mended with three spares (SIGNOFF PASS `tlr_tile_fix`, 28 checks, frozen
configuration, 20 nets rerouted); at the top an AXI slave gate was rebuilt
from a spare and a hold miss of -12.3 ps at FF mended with one spare (SIGNOFF PASS `tlr_fix`, 31 checks, frozen configuration, 11 nets rerouted).

**Open.**

1. No target or goal is missed, nothing is pending, and no test fails.
2. The weaknesses known are listed in the release notes, section 1.6.

### 1.1 Power

| Figure (TT) | Release 2.0 | Release 2.1 | Goal | Run |
|---|---|---|---|---|
| Tile, workload | 4.588 mW | 4.517 mW | at most 4.75 mW | r22; r26 sign-off power |
| Block, workload | 134.99 mW | 133.57 mW | at most 140.0 mW | r22; r26 sign-off power |
| Tile, idle | 0.525 mW | 0.486 mW | at most 0.53 mW | r22; r26 `make idle-power` |
| Block, idle | 52.49 mW | 51.42 mW | at most 53.70 mW | r22; r26 `make idle-power` |

The goals are release 2.0's (design review, case S-3): 4.071 x 889/800 x
1.05 = 4.75 mW a tile, and (121.74 - 12.0) x 889/800 x 1.05 + 12.0 =
140.0 mW for the block, since the 3.0 mW assumed for each register file
bank does not scale with the clock. Spares count in power: they draw
leakage alone, since no spare is on a clock tree. The block's figure
counts its sixteen tiles at the tile's own figure and each bank at its
timing view's power plus 3.0 mW. The idle window is 1,000 to 6,000 ns of
the bench run `+case=idle,one_column` at 800 ps.

### 1.2 Margins at the base

A later fix works inside the slack that the base leaves. At sign-off of
release 2.1 (run r26): the tile has +4.9 ps of setup at SS and +1.0 ps of
hold at FF, the top +24.6 ps and +8.5 ps, and flat timing +12.2 ps of
setup at SS and +2.6 ps of hold at FF. The tile's worst setup paths are
its `dn_in` inputs, which carry the hold cells of the tile's sign-off hold
list (run r26, section 4); the tile trial's hold repair left the tile's
setup at +4.7 ps at sign-off.

### 1.3 Which clock report binds

Two project reports give the clock pin match and the skew. The clock report
(`make reports`, `scripts/clock_report.tcl`) times both levels flat, with
both netlists and their extracted parasitics, over every register, and
binds for the statement of work's clock targets. The clock targets check
(`make top-clock`, `scripts/clock_targets.tcl`) times the top with the
tile's timing views, whose clock arrivals are table bounds over slew, so
its figures are wider: on release 2.0's layouts 80.1 ps of skew and 13.1 ps
of tile pin match, against the clock report's 61.4 and 15.2 ps
(integration notes, section 16.5). Both must pass.

## 2. Targets and results

The following table compares the statement of work's targets with the
results of releases 2.0 and 2.1, whose clock is 800 ps where the statement
of work asks for 889 ps. Release 2.0's figures come from its release run
r22, release 2.1's from r26 (the record run of the release layouts); the run
column names the check or report that gave each. Release 1.2's figures are in `doc/release_notes.rst`,
section 3.

| Target | Limit | Release 2.0 (r22) | Release 2.1 (r26) | Run |
|---|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 800 ps in releases 2.0 and 2.1 (statement of work: 889 ps) | tile setup slack +2.2 ps; top +21.8 ps | tile +4.9 ps; top +24.6 ps | sign-off slack, tile and top |
| Hold, worst corner | 0 ps | tile +3.5 ps; top +4.1 ps (both at FF) | tile +1.0 ps; top +8.5 ps (both at FF) | sign-off slack |
| Setup at FF, hold at SS | 0 ps | tile +120.8 ps and +26.1 ps; top +163.1 ps and +20.9 ps | tile +126.8 ps and +27.5 ps; top +165.2 ps and +21.0 ps | sign-off slack |
| Clock gating checks | 0 ps | met at every gate, both levels | as release 2.0 | sign-off slack |
| Uncertainty, derates, port budgets | 25/8 ps, 5%, 400/355/890 ps | met | as release 2.0 | sign-off sdc and constrained, both levels |
| AXI4-Lite clock | 1.600 ns (statement of work: 1.778 ns), clk divided 2:1 | met | as release 2.0 | sign-off slack, top |
| Throughput, up to 16 bands, 2 records a cycle | 1 primitive a cycle | 100% in every run: workload, one column (1.48 records a cycle), new draw every ten (1.57), peak_flush (1.97) | 100% in every run: workload, one column with the close streams of one tile (1.27 records a cycle), new draw every ten (1.57), peak_flush (1.97); release 2.0's RTL takes the close streams at 94% | sign-off bench, top |
| Function of release 1.2 | equal records, reads and ports | 12 of 12 bench runs equal, cycle for cycle; 184 gates, each enable high and low | 12 of 12 bench runs: records and reads equal on all, port traces cycle for cycle on the 5 runs in which release 1.2 never stalls (`prim_ready` rises earlier where release 1.2 waited for credits); 184 gates, each enable high and low | `make trace-compare`, `make gate-enables` (in `make ci`) |
| Drop-in for release 1.2 | tile LEF, top outline and pins equal | 1,103 tile pins and 674 top lines equal | 1,103 tile pins and 674 top lines equal | `make dropin-check` |
| Tile cells (estimate) | 24,000 | 13,709 synthesised at `PFIFO_DEPTH` 6; 17,582 placed | 13,442 synthesised; 18,229 placed, 495 of them spares | sign-off size |
| Top's own cells (estimate) | 15,000 | 29,951 synthesised; 53,083 placed | 30,275 synthesised; 58,967 placed, 1,280 of them spares | sign-off size |
| Spare cells (not in the estimates) | about 2% of each level's cells, LVT | none | tile 495 in 35 clusters, 57.4 um2 (2.8%); top 1,280 in 147 clusters, 110.0 um2 (2.4%); every cell within 9.6 um (tile) and 19.3 um (top) of a cluster | spare report |
| Tile utilisation | 62% | 60.3% placed, 64.5% routed | 61.2% placed, 65.1% routed | floorplan check; sign-off placement |
| Tile outline | about 1.2 wide to tall | 82.512 x 69.120 um (1.19), 5,703 um2 against at most 5,815 | as release 2.0 | sign-off goals |
| Block outline | rectangle | 365.904 x 365.040 um, 133,570 um2 against at most 135,500; strip 49.68 um | as release 2.0 | sign-off goals |
| Channels | at most 10 um, no datapath flop | 8.208 and 8.100 um, none | 8.208 and 8.100 um, none | floorplan check |
| Pin pairs across channels | zero offset, same layer and track | 6,600 nets on 12 boundaries, largest offset 0 um, all on M5 | as release 2.0 | alignment report |
| Layers | tile M1-M6; top M1-M7, M7 over tiles | met at both levels, 0 router markers | as release 2.0 | sign-off routing |
| DRC | no class of error beyond a stock block's | passed at both levels | as release 2.0 | sign-off drc |
| Clock insertion | 595 ps overall, 350 ps in a tile | 468.1 ps; 167.5 ps | 436.0 ps; 169.7 ps | clock report at SS, extracted |
| Clock skew, both levels | 100 ps | 61.4 ps (SS) | 66.1 ps (SS) | clock report, extracted |
| Tile clk pin match | 30 ps (plan) | 15.2 ps at SS, 11.9 ps at FF | 20.4 ps at SS, 13.7 ps at FF | clock report |
| Clock slew at registers, TT | 60 ps | tile 28.1 ps; top 25.2 ps | tile 33.9 ps; top 32.2 ps | sign-off clocks |
| SLVT share | at most 28% | tile 20.22%, top 13.61% | tile 19.15%, top 13.10% | `make vt-final` |
| IR drop | 3% per rail, both levels together; 2.4% top and 0.6% tile | VDD 1.83%, VSS 2.03% summed | VDD 1.79%, VSS 1.67% summed | sign-off ir, `make ir-sum` |
| Power, workload at TT | tile at most 4.75 mW, block at most 140.0 mW (goals) | tile 4.588 mW; block 134.99 mW | tile 4.517 mW; block 133.57 mW | sign-off power and goals |
| Power, idle at TT | tile at most 0.53 mW, block at most 53.70 mW (goals) | tile 0.525 mW; block 52.49 mW | tile 0.486 mW; block 51.42 mW | `make idle-power` |
| Span merge | 1 cycle | 1 cycle | as release 2.0 | RTL, specification 5.5 |
| Column crossing | at most 5 cycles each way | 4 down, 4 up | as release 2.0 | RTL, specification 7.3 |
| Neighbour setup and hold | met at SS and FF, per boundary | all 32 met | all 32 met | neighbour report, extracted |
| Flat timing across the hierarchy | met | setup +19.8 ps (SS), hold +4.1 ps (FF) | setup +12.2 ps (SS), hold +2.6 ps (FF) | flat timing report, extracted |
| Scan chains | every chain shifts | 20 chains, lengths as planned (column chains 5,808 to 5,812 flops, top chains 3,255, 3,256, 3,256 and 324) | as release 2.0; spare flops outside the chains (35 a tile, 35 at the top) | `make scan-test` |
| Metal-only fix, trial | sign-off in the frozen configuration at each level | none | tile SIGNOFF PASS `tlr_tile_fix`, 20 of at most 20 nets rerouted; top SIGNOFF PASS `tlr_fix`, 11 of at most 11 | run r25 |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 32 checks; both with `--release` | tile SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 31 checks; with `--record`, then tile SIGNOFF PASS, 29 checks, and top SIGNOFF PASS, 32 checks, with `--release` | release run |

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
   on the routed tile gives that hold back to setup, down to 11 ps at FF,
   with smaller hold cells and plain port buffers (run r23). The sign-off
   picks a port budget's reference register at each corner alone and the
   flow at all its corners at once, about 3 ps apart, so the same stage
   puts a delay cell at each endpoint that the tile's sign-off read under
   1 ps of hold (`make tile-hold-list`), and the tile's routed repair pads
   hold to 8 ps (run r26). The repair stage removes
   cells left without loads, but never a spare. The ECO stage on the
   routed top puts a delay cell at each endpoint that flat timing, with the
   tiles' netlists, read under 3 ps of hold at SS, TT or FF: the flow times
   the top's ports from the mean arrival of the top's own registers, and
   flat timing from the mean over all registers, so the top's own repair
   could not see these paths (release 2.1, run r24). The list is generated
   by `make eco-hold-list` from the sign-off runs and committed; a listed
   endpoint with under 40 ps of setup at SS is skipped (run r26).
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
   (run r21). Release 2.1's tile tree adds BUFx2 cells, leaf clusters of
   up to 30 sinks within 40 um and a 50 ps leaf slew, which cut the
   buffers above the clock gates that switch in idle (run r26).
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
| `make trace-compare` | release 1.2's RTL (from git, commit 0870da6) and this RTL run every bench run with a port trace monitor bound in; passes only with BENCH PASS on both (the reference may end with the bench's throughput verdict alone, printed as let pass), equal record streams of every band and register reads that agree on every run by the rules of the verification plan, section 9.1, and equal port traces, cycle for cycle, on the runs that `TRACE_EXACT_RUNS` selects (`steady`, the default: the five runs in which release 1.2 never stalls, since release 2.1 takes items where release 1.2 waited for credits; or `all`) |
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
| `make eco-hold-list`, `make tile-hold-list`, `make clocks` | the top ECO stage's list of flat hold endpoints from the sign-off runs; the tile's list of sign-off hold endpoints; the clock report alone |
| `scripts/fold_equiv.sh OUT` | the proof that the folded RTL equals release 1.0's RTL with ECO 1's patch (about 45 minutes) |

Releases 1.0, 1.1 and 1.2 are built from their own commits: `git checkout
d09bcf1` (release 1.0), `git checkout 6c70167` (release 1.1) or `git
checkout 0870da6` (release 1.2), then `make signoff` in an empty build
folder. Release 2.0 is built the same way from commit bc79f7b; its hand-off views are those committed there. Release 2.1 is built from commit dd99413 (section 1). The hand-off views and manifests of releases 1.0 to 1.2 stay in `handoff/release-1.0`,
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
| `eco/` | patches of metal-only fixes and their format; the trials' patches of the release layouts and the fix stage's fault patch; `eco/r25` holds the trials' patches of the candidate layouts, which run only on a base built at commit 93478c1 (run r25, section 0) and are outside the build and CI |
| `doc/` | specification, interface, verification plan, design review, integration notes, release notes, pictures |
| `runs/` | the run table, the records of runs that decided something, and report excerpts |
