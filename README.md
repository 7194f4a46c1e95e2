# Jamesonite-TLR

Jamesonite-TLR is the primitive tiler of a tile-based mobile GPU. It takes
setup triangles, lines and points on a 256-bit valid/ready input and reports,
for each band of 32 pixel rows of a screen up to 4096 x 4096, which 32-pixel
tile columns each primitive touches, merged into 64-bit strip records and sent
two a beat on a 128-bit output. Screen size, scissor and line width are set
over AXI4-Lite. The block is a top level `tlr` and sixteen copies of one
hardened tile partition `tlr_tile`, on ASAP7 at 1.125 GHz (889 ps at SS).

![Top level after routing](doc/images/tlr_routing.png)

## 1. Status

Release 1.2 lowers the block's power by clock gating at both levels, with
release 1.1's function, ports and cycle timing and every target of release
1.1 kept. Both levels are built again from the RTL. Release 1.1 is release
1.0 (commit d09bcf1) with ECO 1, which added a minimum line width and the
STALL_COUNT register; ECO 1 is now folded into the RTL, the bench, the
model and the cases, and the folded RTL was proved equal to release 1.0's
RTL with the ECO's patch (run r17). Release 1.1 is commit 6c70167.

New clock gates, all behind the `tlr_clock_gate` wrapper, clock each
column's dispatch payload only when a tile of the column takes the item,
admission's per-tile state only when it can change, the top's return slot
records with their valid bits and the four status counters at their count
edges; in the tile, the `dn` payload, each `rt` slot's record and the step
and span payloads only with their valid bits. Valid bits, the column hold
bit, the tile id, the credit lanes and the reset and scan forwarding stay on
the free clock (specification, section 11). The top has 132 gates and each
tile 52, against 84 and 48 in release 1.1.

Release 1.2 is commit 0870da6. The figures below come from its
release run r19: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
that commit in an empty build folder, which built both levels from the RTL
to GDS and their hand-off views, ran `signoff run --release` at the tile and
at the top, and then the project's own reports, floorplan checks, Vt share,
clock targets, scan shift test, IR sum, power tables and the idle power of
both levels (`runs/r19_release.rst`). Its layouts and figures equal those
of run r18, which recorded them (`runs/r18_record.rst`). Later commits
change only documents, records, report excerpts and pictures. The trials that
decided the design are in `runs/r17_power_trials.rst`. Runs are listed in
`runs/runs.csv`; excerpts of the reports are in `runs/excerpts/`. Release
notes are in `doc/release_notes.rst`.

**Closed.** Both levels give **SIGNOFF PASS** under the release bars
(nothing pending, committed views equal to the built ones, every figure
within 2% of `runs/signoff.csv`): the tile with 28 checks and the top with
31, in run r19. The power goals are met: the tile draws 4.071 mW and
the block 121.74 mW on the workload (goals 4.89 and 135.0 mW; release 1.1
5.444 and 146.2 mW), and 0.451 mW and 47.74 mW idle (goals 1.43 and 51.38 mW;
release 1.1 2.146 and 77.08 mW), each judged by the sign-off's goals check.
Release 1.1's function holds at the ports cycle for cycle: all twelve bench
runs give port traces equal to release 1.1's RTL, and every one of the 184
clock gates (964 instances) opens and closes in the bench, with the twelve
tile instances whose enable is tied off listed by instance (design review,
cases P-1 and P-2). Both checks were seen to fail on a planted fault. The
bench passes on RTL and netlists, with coverage of 99.8% of lines and 98.8% of branches at the top and 100% of both in the tile and mutants
caught 30 of 30 and 17 of 20 (control) at the top and 30 of 30 and 19 of
20 in the tile. The project's own reports on the release
layouts are clean: pin alignment, flat timing, all 32 tile boundaries at SS
and FF, clock insertion and skew across the hierarchy, the floorplan and
scan targets, the SLVT share, the IR sum and the scan shift test of all 20
chains at their new lengths. `make ci` passed on a fresh clone of commit
0870da6 with an empty HOME (10 passed, 0 failed, no listed miss, exit status 0, 15 minutes; `runs/excerpts/ci_dry_run.txt`).

**Open.** Nothing is pending, and no test fails or is listed as a miss. The
weaknesses known at release are listed in the release notes, section 1.6:
the register files stay on the free clock (36.8 mW of the block's
workload power), since gating them congested the strip queue's channel;
the tile's `dn` gate sits high in the tile's tree, and the tile's setup
slack at SS is +4.7 ps; the top's clock slew at TT is 51.0 ps against
60 ps; the top's ECO stage places its delay cell from a fixed list; the
block's idle figure counts the tiles at the tile's idle figure by a
generated configuration; the port trace comparison runs on the RTL only;
three mutants that no test at the ports can catch (the strip queue's free
order, a reset of the tile's record queue); and one mutant of admission's
FIFO mirror for which no case exists yet.

### 1.1 Power

| Figure (TT) | Release 1.1 | Release 1.2 | Goal | Run |
|---|---|---|---|---|
| Tile, workload | 5.444 mW | 4.071 mW | at most 4.89 mW | r16; r19 sign-off power |
| Block, workload | 146.2 mW | 121.74 mW | at most 135.0 mW | r16; r19 sign-off power |
| Tile, idle | 2.146 mW | 0.451 mW | at most 1.43 mW | r17; r19 `make idle-power` |
| Block, idle | 77.08 mW | 47.74 mW | at most 51.38 mW | r17; r19 `make idle-power` |

The block's figure counts its sixteen tiles at the tile's own figure and
each register file bank at its timing view's power plus 3.0 mW assumed
(36.8 mW for the four banks on the workload, 36.7 mW idle, in both
releases). The idle window is 1,000 to 7,000 ns of the bench run
`+case=idle,one_column`, inside 8,192 cycles without traffic after one
commit; release 1.1's idle figures come from its own commit and layouts
(`scripts/release11_idle.sh`). Gates on the register files' clocks were
tried and taken out: they cut the block's workload power to 127.4 mW but
congested the strip queue's channel beside bank 2 (run r17; specification,
section 11.4).

## 2. Targets and results

The following table compares the statement of work's targets with the
measured results of release 1.2. Every figure comes from the layouts of
release run r19 (equal to those of run r18); the run column names the check
or report that gave it. Release 1.1's figures are in `doc/release_notes.rst`,
section 2.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 889 ps | tile setup slack +4.7 ps; top +30.8 ps | sign-off slack, tile and top |
| Hold, worst corner | 0 ps | tile +6.6 ps; top +7.0 ps (both at FF) | sign-off slack |
| Setup at FF, hold at SS | 0 ps | tile +139.4 ps and +26.2 ps; top +224.0 ps and +23.8 ps | sign-off slack |
| Clock gating checks | 0 ps | met at every gate, both levels | sign-off slack |
| Uncertainty, derates, port budgets | 25/8 ps, 5%, 400/355/890 ps | met | sign-off sdc and constrained, both levels |
| Throughput, up to 16 bands, 2 records a cycle | 1 primitive a cycle | 100% in every run: workload, one column (1.48 records a cycle), new draw every ten (1.57), peak_flush (1.97) | sign-off bench, top |
| Function of release 1.1 | equal at the ports, cycle for cycle | 12 of 12 bench runs with equal port traces; 184 gates, each enable high and low | `make trace-compare`, `make gate-enables` |
| Tile cells (estimate) | 24,000 | 13,328 synthesised at `PFIFO_DEPTH` 6; 17,277 placed | sign-off size |
| Top's own cells (estimate) | 15,000 | 29,556 synthesised; 56,585 placed | sign-off size |
| Both levels, cells | about 400,000 placed | 242,696 logic cells (`all_levels_cells`) | sign-off levels |
| Tile utilisation | 62% | 63.8% routed | sign-off placement |
| Tile outline | about 1.2 wide to tall | 82.512 x 69.120 um (1.19), 5,703 um2 against at most 5,815 | sign-off goals |
| Block outline | rectangle | 365.904 x 365.040 um, 133,570 um2 against at most 135,500; strip 49.68 um | sign-off goals |
| Channels | at most 10 um, no datapath flop | 8.208 and 8.100 um, none | floorplan check |
| Pin pairs across channels | zero offset, same layer and track | 6,600 nets on 12 boundaries, largest offset 0 um, all on M5 | alignment report |
| Layers | tile M1-M6; top M1-M7, M7 over tiles | met at both levels, 0 router markers | sign-off routing |
| DRC | no marker | 0 at both levels | sign-off drc |
| Clock insertion | 595 ps overall, 350 ps in a tile | 437.6 ps; 166.1 ps | clock report at SS, extracted |
| Clock skew, both levels | 100 ps | 59.2 ps (SS) | clock report, extracted |
| Tile clk pin match | 30 ps (plan) | 16.9 ps at SS | clock report |
| Clock slew at registers, TT | 60 ps | tile 26.3 ps; top 51.0 ps | sign-off clocks |
| SLVT share | at most 28% | tile 15.48%, top 10.92% | `make vt-final` |
| IR drop | 3% per rail, both levels together; 2.0% top and 1.0% tile | VDD: top 1.68% + tile 0.28% = 1.96%; VSS: top 1.94% + tile 0.26% = 2.20% | sign-off ir, `make ir-sum` |
| Power, workload at TT | tile at most 4.89 mW, block at most 135.0 mW (goals) | tile 4.071 mW; block 121.74 mW | sign-off power and goals |
| Power, idle at TT | tile at most 1.43 mW, block at most 51.38 mW (goals) | tile 0.451 mW; block 47.74 mW | `make idle-power` |
| Span merge | 1 cycle | 1 cycle | RTL, specification 5.5 |
| Column crossing | at most 5 cycles each way | 4 down, 4 up | RTL, specification 7.3 |
| Neighbour setup and hold | met at SS and FF, per boundary | all 32 met | neighbour report, extracted |
| Flat timing across the hierarchy | met | setup +21.9 ps (SS), hold +6.9 ps (FF) | flat timing report, extracted |
| Scan chains | every chain shifts | 20 chains, lengths as planned (column chains 5,808 to 5,812 flops, top chains 3,255, 3,256, 3,256 and 324) | `make scan-test` |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 31 checks; both with `--release` | release run r19 |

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
   up to 16 ps worse than the flow's extraction (run r17). The repair stage
   removes cells left without loads. A hold miss that only flat timing
   sees, at the primitive input's `u_in.write_slot`, is mended by a scripted
   ECO stage on the routed top (runs r11, r17).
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
| `make trace-compare` | release 1.2's RTL (from git, commit 0870da6) and this RTL run every bench run with a port trace monitor bound in; passes only with BENCH PASS on both, equal record streams of every band and equal register reads on every run, and equal port traces, cycle for cycle, on the runs that `TRACE_EXACT_RUNS` selects (`steady`, the default, or `all`) |
| `make gate-enables` | every clock gate's enable must be both high and low over the bench runs, the sixteen tiles counted together; constant tile instances must be listed with a reason (`scripts/trace/constant_gates.txt`) |
| `make trace-fault`, `make trace-fault-swap`, `make gate-fault` | the checks on a delayed strip output, on a swapped pair of records of one band and on a gate tied open, each of which must fail |
| `make handoff` | release 1.2's hand-off views in `build/handoff`; the small text views are copied to `handoff/` with a manifest of all |
| `make reports` | flat timing, neighbour timing, clock and pin alignment reports on both levels' layouts, with the sign-off runs' netlists and parasitics |
| `make scan-test` | a pattern through each of the 20 scan chains of the routed top and the tile's in shift mode, with each chain's length against the stitch plan |
| `make tile-check`, `make top-check`, `make vt-final`, `make top-clock` | floorplan and scan targets, SLVT share of both routed levels, clock targets of the routed top |
| `make ir-sum` | the IR drop of both levels' sign-off runs, summed per rail against 3% |
| `make power-tables`, `make idle-power` | both levels' sign-off power by unit, class and register group (`scripts/power_table.py`); the power check on the idle window at both levels, with the idle goals |
| `make dropin-check`, `make dropin-fault` | the built tile LEF and the built top's pin list against release 1.2's in `handoff/release-1.2` (`scripts/dropin_check.py`, `scripts/pin_list.py`); the same check on copies with one pin moved, which must fail |
| `make signoff` | both levels to GDS and their views, `signoff run` at the tile and at the top (`SIGNOFF_FLAGS=--record` or `--release` passes on, `SIGNOFF_JOBS` sets its parallel checks, default 8), then the reports, floorplan checks, Vt share, clock targets, scan test, IR sum, power tables, idle power and drop-in check |
| `scripts/fold_equiv.sh OUT` | the proof that the folded RTL equals release 1.0's RTL with ECO 1's patch (about 45 minutes) |

Releases 1.0, 1.1 and 1.2 are built from their own commits: `git checkout
d09bcf1` (release 1.0), `git checkout 6c70167` (release 1.1) or `git
checkout 0870da6` (release 1.2), then `make signoff` in an empty build
folder. Their hand-off views and manifests stay in `handoff/release-1.0`,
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
| `handoff/` | release 1.2's committed hand-off views (tile LEF and Liberty, top SDC) and manifest; those of releases 1.0, 1.1 and 1.2 in `handoff/release-1.0`, `handoff/release-1.1` and `handoff/release-1.2` |
| `doc/` | specification, interface, verification plan, design review, integration notes, release notes, pictures |
| `runs/` | the run table, the records of runs that decided something, and report excerpts |
