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

Release 1.1 is release 1.0 with ECO 1, which adds a minimum line width and
the STALL_COUNT register. Lines and points are expanded at least 1.0 pixel
wide (`max(LINE_WIDTH, 0x010)`, applied where a commit copies the shadow
set), and LINE_WIDTH still reads back as written. STALL_COUNT at 0x02C
counts the `clk` edges at which `prim_valid` is high and `prim_ready` low
(interface, section 2; specification, sections 4.2 and 8.4). The change was
made as an ECO on release 1.0's routed top: release 1.0's RTL, bench and
layout stages are unchanged, the change is held as patches in `eco/`, and
the stages in `flow/eco1` bring the changed cones into the routed top. The
tile is release 1.0's. Release 1.0 is commit d09bcf1.

Release 1.1 is commit 6c70167. The figures below come from its release run
r16: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit
in an empty build folder, which rebuilt release 1.0 and checked it against
release 1.0's manifest, made ECO 1, ran `signoff run --release` at the tile
and on the ECO's top, and then the project's own reports, floorplan checks,
Vt share, clock targets, scan shift test and IR sum, with exit status 0 in
61 minutes (`runs/r16_release.rst`). Its layouts and figures equal those
of run r15, the ECO's sign-off run that recorded them (`runs/r15_eco1.rst`).
Later commits change only documents and records. Runs are listed in
`runs/runs.csv`; records of the runs that decided something and excerpts of
the reports are in `runs/`. Release notes are in `doc/release_notes.rst`.

**Closed.** Release 1.0 rebuilds byte for byte from this checkout: `make
release-1.0-check` finds all 18 hand-off views equal to release 1.0's
manifest, the two GDS files without their date fields. ECO 1 changes the
top only. It brings in 373 gates and 34 registers and removes the 256
gates of the old cones, found by simulating the netlists synthesised from
both RTLs. No release cell moves or changes size, and the clock tree, pins
and outline are kept; the sign-off's frozen check against release 1.0's
routed top passes with its own goals (466 cells added, 256 removed, 0 moved, 0 resized, 1,935 nets rerouted). The patched copy's model
passes 104 tests and its bench its 12 runs, with the new case `min_width`,
STALL_COUNT compared with the bench's own count after every case, and reads
of it across reset. Coverage is 99.8% of lines and 98.8% of
branches, and the mutant check catches 30 of 30 and 18 of 20
(control). The width case fails on release 1.0's RTL on its records alone,
and the STALL_COUNT checks fail on release 1.0's RTL and on two faulty
counters. The tile gives **SIGNOFF PASS** with 29 checks and the ECO's
top with 33 (`tlr-eco1`), both under the release bars (nothing pending,
committed views equal to the built ones, every figure within 2% of
`runs/signoff.csv`). The
project's own reports on the ECO's layout are clean: pin alignment, flat
timing, all 32 tile boundaries at SS and FF, the new endpoints, clock
insertion and skew, the IR sum, the floorplan and scan targets and the scan
shift test of all 20 chains with chain 16 at its new length; the seven
planted faults of these reports are caught on the ECO's views. `make ci`
passed on a fresh clone of commit 6c70167 with an empty HOME (11 passed, 0
failed, no listed miss, exit status 0, 16 minutes;
`runs/excerpts/ci_dry_run.txt`).

**Open.** Nothing is pending, and no test fails or is listed as a miss. The
following weaknesses are known and stand within the limits:

1. Setup at SS is met by +8.2 ps in the tile and +6.9 ps at the top
   (+11.1 ps in release 1.0), where the new stall counter's increment is
   now the worst path; flat, +3.3 ps at SS, and the counter's own endpoint
   +6.8 ps. Hold at FF is met by +5.7 and +5.5 ps, and flat by +5.5 ps; the
   primitive input (`u_in.taken`) gained hold, from +1.5 to +19.5 ps.
2. The top's worst IR drop, 1.89%, lies at the clock driver of register
   file bank 0 and its two leaf buffers.
3. Two control mutants of the strip queue's round-robin pick survive. They
   change only the order of records of different bands, which the
   specification leaves free (verification plan, section 5.2). One control
   mutant of the tile survives: it changes the tile's `rt_out` only during
   the tile's reset (verification plan, section 5.4). No mutant of the
   sign-off's draw falls on ECO 1's logic; its checks were seen to fail on
   release 1.0's RTL and on two faulty counters instead, and the counter's
   wrap at 2^32 is not exercised.
4. The tile clock pins are matched within 23.8 ps at SS; the plan's bound
   was widened from 20 to 30 ps (run r09).
5. The register files are the kit's models, with a typical timing view only
   and no layout, so their timing and power are estimates.
6. The ID register reads as in release 1.0, so software cannot tell the two
   releases apart by it (interface, section 4).

## 2. Targets and results

The following table compares the statement of work's targets with the
measured results of release 1.1. Every figure comes from the layouts of
release run r16 (equal to those of run r15); the run column names the check or report that gave it.
The tile's figures are those of release 1.0, whose tile release 1.1 keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 889 ps | tile setup slack +8.2 ps; top +6.9 ps | sign-off slack, tile and top |
| Hold, worst corner | 0 ps | tile +5.7 ps; top +5.5 ps (both at FF) | sign-off slack |
| Setup at FF, hold at SS | 0 ps | tile +142.8 ps and +26.9 ps; top +228.6 ps and +23.3 ps | sign-off slack |
| Uncertainty, derates, port budgets | 25/8 ps, 5%, 400/355/890 ps | met | sign-off sdc and constrained, both levels |
| Throughput, up to 16 bands, 2 records a cycle | 1 primitive a cycle | 100% in every run: workload, one column (1.48 records a cycle), new draw every ten (1.57), peak_flush (1.97) | sign-off bench, top |
| Tile cells (estimate) | 24,000 | 13,360 synthesised at `PFIFO_DEPTH` 6 (12,338 at 4); 17,182 placed | r01, sign-off size |
| Top's own cells (estimate) | 15,000 | 29,127 synthesised; 54,391 placed | sign-off size |
| Both levels, cells | about 400,000 placed | 242,779 logic cells (`all_levels_cells`); 329,303 placed | sign-off levels and size |
| Tile utilisation | 62% | 63.7% routed | sign-off placement |
| Tile outline | about 1.2 wide to tall | 82.512 x 69.120 um (1.19), 5,703 um2 against at most 5,815 | sign-off goals |
| Block outline | rectangle | 365.904 x 365.040 um, 133,570 um2 against at most 135,500; strip 49.68 um | sign-off goals |
| Channels | at most 10 um, no datapath flop | 8.208 and 8.100 um, none | floorplan check |
| Pin pairs across channels | zero offset, same layer and track | 6,600 nets on 12 boundaries, largest offset 0 um, all on M5 | alignment report |
| Layers | tile M1-M6; top M1-M7, M7 over tiles | met at both levels, 0 router markers | sign-off routing |
| DRC | no marker | 0 at both levels | sign-off drc |
| Clock insertion | 595 ps overall, 350 ps in a tile | 455.9 ps; 167.1 ps | clock report at SS, extracted |
| Clock skew, both levels | 100 ps | 58.9 ps (SS) | clock report, extracted |
| Clock slew at registers, TT | 60 ps | tile 27.5 ps; top 28.4 ps | sign-off clocks |
| SLVT share | at most 28% | tile 12.9%, top 8.9% | Vt-share script on the routed DEF |
| IR drop | 3% per rail, both levels together; 2.0% top and 1.0% tile | VDD: top 1.65% + tile 0.32% = 1.98%; VSS: top 1.89% + tile 0.26% = 2.15% | sign-off ir, `make eco-ir-sum` |
| Power, workload at TT | none | tile 5.44 mW; top 146.2 mW with its 16 tiles | sign-off power |
| Span merge | 1 cycle | 1 cycle | RTL, specification 5.5 |
| Column crossing | at most 5 cycles each way | 4 down, 4 up | RTL, specification 7.3 |
| Neighbour setup and hold | met at SS and FF, per boundary | all 32 met | neighbour report, extracted |
| Flat timing across the hierarchy | met | setup +3.3 ps (SS), hold +5.5 ps (FF); new endpoints +6.8 ps and +19.5 ps | flat timing and new-endpoint reports, extracted |
| Scan chains | every chain shifts | 20 chains, lengths as planned, chain 16 at 3,278 flops | `make eco-scan-test` |
| ECO 1 frozen check | release 1.0's ports, pins, pin order, outline, placement and clock tree kept | passed; 466 cells added (at most 509), 256 removed (at most 256), 0 moved, 0 resized, 1,935 nets rerouted (at most 2,308) | sign-off frozen and goals |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS, 29 checks; top after ECO 1 SIGNOFF PASS, 33 checks; both with `--release` | release run r16 |

Both levels together hold 242,779 logic cells (`all_levels_cells`: the
top's 29,115 and sixteen times the tile's 13,354) and place 329,303 with
scan, clock trees, repair, taps and fill (54,391 at the top and sixteen
times 17,182), against the statement of work's "about 400,000". The
statement's figure rests on the tile estimate of 24,000 cells. The tile
synthesises to 13,360 cells with `PFIFO_DEPTH` at 6, the largest value
allowed (12,338 at 4), and the design is neither padded nor cut to reach
the estimate (run r01). The top's own logic is about twice its estimate of
15,000 because of the four landing FIFOs (4,032 flops) that the two-slot
return bus needs (specification, section 7.4); it lies within the limit of
58,000 cells. ECO 1 added 130 logic cells to the top.

Release 1.0's figures are in `doc/release_notes.rst`, section 2, and its
release run is recorded in `runs/r14_release.rst`.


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
   on extracted wires after detailed routing. The repair stage removes
   cells left without loads. Two hold misses that only flat timing sees,
   at the primitive input, are mended by a scripted ECO stage on the routed
   top (run r11).
5. ECO 1. The change is brought into release 1.0's routed top by scripted
   stages. Changed cones are found by simulating the netlists synthesised
   from both RTLs, so that synthesis's restructuring elsewhere is not
   mistaken for a change. New cells go into free sites beside their loads
   with every release cell locked, only new cells are sized and buffered,
   hold at the new endpoints is repaired from flat timing of both levels,
   and only the touched nets are routed again (run r15). The picture shows
   the new gates (green) and registers (yellow) beside register file bank 0.

   ![ECO 1's cells on the routed top](doc/images/tlr_eco1_close.png)


## 4. Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation, equivalence), Verilator, Python 3 with pytest,
the ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`), and
the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants, the patched copy's model tests and its lock, design and bench checks, the tile through placement with its floorplan check, early constraint checks and the tile's equivalence proof |
| `make tile-synth`, `make top-synth` | synthesis of each level |
| `make tile-gds`, `make top-gds` | each level through routing to its final DEF, netlist, parasitics and GDS; `make tile-abstract` writes the tile's LEF and Liberty, one session a corner |
| `make eco-source` | release 1.0's RTL, bench, model, cases and design description copied to `build/eco1/src`, with the patches of `eco/` applied |
| `make eco`, `make eco-gds` | ECO 1 on release 1.0's routed top: synthesis of the patched copy, its cones, the trial placement and its flat timing, the ECO stage, fill, views and GDS in `build/eco1` |
| `make handoff` | release 1.1's hand-off views in `build/handoff`; the small text views are copied to `handoff/` with a manifest of all |
| `make handoff-1.0`, `make release-1.0-check` | release 1.0's top views in `build/handoff-1.0`, with its committed views and manifest in `handoff/release-1.0`; the check compares the rebuilt views with that manifest |
| `make eco-reports` | flat timing, neighbour timing, clock, pin alignment and new-endpoint reports on the ECO's layout, with the sign-off run's netlist and parasitics; `make reports` does the same for release 1.0 |
| `make eco-alignment`, `make eco-neighbours` | one report each, on the views as they stand |
| `make eco-scan-test` | a pattern through each of the 20 scan chains of the ECO's routed netlist and the tile's in shift mode, with each chain's length against the stitch plan (`make scan-test` for release 1.0) |
| `make eco-check`, `make eco-vt`, `make eco-clock` | floorplan and scan targets, SLVT share, and clock targets of the ECO's routed top |
| `make eco-ir-sum` | the IR drop of the tile's and the ECO's sign-off runs, summed per rail against 3% |
| `make eco-width-release`, `make eco-bad-counter` | the width case and the STALL_COUNT check on release 1.0's RTL and on two faulty counters, each of which must fail |
| `make signoff` | release 1.0 to GDS and its views (checked against release 1.0's manifest), ECO 1 to GDS and release 1.1's views, `signoff run` at the tile and on the ECO's top (`SIGNOFF_FLAGS=--record` or `--release` passes on, `SIGNOFF_JOBS` sets its parallel checks, default 8), then the ECO's reports, floorplan checks, Vt share, clock targets, scan test and IR sum |

`.ci/run` installs what it needs and runs `make ci`.

## 5. Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; parameters in `tlr_pkg` |
| `tb/` | the self-checking top-level testbench and the scan shift test |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | generated stimulus and expected records of each bench run (`cases/`), and the planted faults of the own reports (`faults/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages of the tile (`flow/tile`), the top (`flow/top`) and ECO 1 (`flow/eco1`) |
| `eco/` | ECO 1's patches of the RTL, model, bench, cases and design description |
| `scripts/` | the project's own checks, reports and hand-off writers |
| `tools/` | everything that names a tool: synthesis script, make include, notes |
| `signoff/` | sign-off configurations (`tlr_tile`, `tlr` for release 1.0, `tlr_eco1` for release 1.1), locked limits and the pending list |
| `handoff/` | release 1.1's committed hand-off views (tile LEF and Liberty, top SDC) and manifest; release 1.0's top SDC and manifest in `handoff/release-1.0` |
| `doc/` | specification, interface, verification plan, design review, integration notes, pictures |
| `runs/` | the run table, the records of runs that decided something, and report excerpts |
