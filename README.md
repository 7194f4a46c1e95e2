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

Release 1.0 is the commit tagged `v1.0` (d09bcf1). The figures below come
from its release run r14: `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone of that commit in an empty build folder, which built both levels,
ran `signoff run --release` at the tile and then at the top, and then the
project's own reports, floorplan checks, scan shift test and IR sum, with
exit status 0 (`runs/r14_release.rst`). The release layouts equal those of
runs r12 and r13, and so do their figures. Later commits change only
documents and records. Runs are listed in `runs/runs.csv`; records of the
runs that decided something and excerpts of the reports are in `runs/`.
Release notes are in `doc/release_notes.rst`.

**Closed.** The specification, the reference model (80 tests), the whole RTL
at full size (16 tiles, `PFIFO_DEPTH` 6, `RQ_DEPTH` 32) and the
self-checking bench pass: 12 runs of 18 cases, about 15 s in Verilator, with
every throughput run at 100% acceptance, including `peak_flush` at 197
records per 100 cycles. Coverage is 99.8% of lines and 98.7% of branches at
the top and 100% of both in the tile. The top's mutant check catches 30 of
30 and 18 of 20 (control) on the default draw, and 29 of 30 and 20 of 20 on
seed 2; the tile's catches 30 of 30 and 19 of 20. Both levels are
synthesised, scan-stitched, placed, clock-tree built, routed and streamed
to GDS by `make`, and both give **SIGNOFF PASS** under the release bars
(nothing pending, committed hand-off views equal to the built ones, every
figure within 2% of `runs/signoff.csv`): the tile with 29 checks and the top
with 32. The project's own reports on the same layouts are clean: pin
alignment (6,600 nets, 0 um), flat timing, all 32 tile boundaries at SS and
FF, clock insertion and skew over both levels, the IR sum of the two levels,
and the scan shift test of all 20 chains; the seven planted faults of these
reports are caught. The project's equivalence proof of the placed tile
decides (EQUIVALENT in 15 s). `make ci` passed on fresh clones of commits
d09bcf1 and eef3aab with an empty HOME (8 passed, 0 failed, no listed miss,
exit status 0; 17 minutes alone; `runs/excerpts/ci_dry_run.txt`). No RTL
file has changed since the RTL freeze at commit 07ee4a7.

**Open.** Nothing is pending, and no test fails or is listed as a miss. The
following weaknesses are known and stand within the limits:

1. Setup at SS is met by +8.2 ps in the tile and +11.1 ps at the
   top, and flat by +3.3 ps; hold at FF by +5.7, +5.5 and
   +1.5 ps.
2. The top's worst IR drop, 1.89%, lies at the clock driver of register
   file bank 0 and its two leaf buffers, which share a short row beside the
   bank's keep-out, fed by M1 and M2 rails from the nearest M5 strap.
3. Two control mutants of the strip queue's round-robin pick survive. They
   change only the order of records of different bands, which the
   specification leaves free (verification plan, section 5.2). One control
   mutant of the tile survives: it changes the tile's `rt_out` only during
   the tile's reset, where the top drops every record (verification plan,
   section 5.4).
4. The tile clock pins are matched within 23.8 ps at SS; the plan's
   bound was widened from 20 to 30 ps (run r09).
5. The register files are the kit's models, with a typical timing view only
   and no layout, so their timing and power are estimates.

## 2. Targets and results

The following table compares the statement of work's targets with the
measured results. Every figure comes from the layouts of release run r14;
the run column names the check or report that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 889 ps | tile setup slack +8.2 ps; top +11.1 ps | sign-off slack, tile and top |
| Hold, worst corner | 0 ps | tile +5.7 ps; top +5.5 ps (both at FF) | sign-off slack |
| Setup at FF, hold at SS | 0 ps | tile +142.8 ps and +26.9 ps; top +230.5 ps and +23.3 ps | sign-off slack |
| Uncertainty, derates, port budgets | 25/8 ps, 5%, 400/355/890 ps | met | sign-off sdc and constrained, both levels |
| Throughput, up to 16 bands, 2 records a cycle | 1 primitive a cycle | 100% in every run: workload, one column (1.48 records a cycle), new draw every ten (1.57), peak_flush (1.97) | sign-off bench, top |
| Tile cells (estimate) | 24,000 | 13,360 synthesised at `PFIFO_DEPTH` 6 (12,338 at 4); 17,182 placed | r01, sign-off size |
| Top's own cells (estimate) | 15,000 | 28,997 synthesised; 54,181 placed | sign-off size |
| Both levels, cells | about 400,000 placed | 242,649 logic cells (`all_levels_cells`); 329,093 placed | sign-off levels and size |
| Tile utilisation | 62% | 63.7% routed | sign-off placement |
| Tile outline | about 1.2 wide to tall | 82.512 x 69.120 um (1.19), 5,703 um2 against at most 5,815 | sign-off goals |
| Block outline | rectangle | 365.904 x 365.040 um, 133,570 um2 against at most 135,500; strip 49.68 um | sign-off goals |
| Channels | at most 10 um, no datapath flop | 8.208 and 8.100 um, none | floorplan check |
| Pin pairs across channels | zero offset, same layer and track | 6,600 nets on 12 boundaries, largest offset 0 um, all on M5 | alignment report |
| Layers | tile M1-M6; top M1-M7, M7 over tiles | met at both levels, 0 router markers | sign-off routing |
| DRC | no marker | 0 at both levels | sign-off drc |
| Clock insertion | 595 ps overall, 350 ps in a tile | 455.7 ps; 167.1 ps | clock report at SS, extracted |
| Clock skew, both levels | 100 ps | 58.9 ps (SS), 49.8 ps (FF) | clock report, extracted |
| Clock slew at registers, TT | 60 ps | tile 27.5 ps; top 28.3 ps | sign-off clocks |
| SLVT share | at most 28% | tile 12.9%, top 8.9% | Vt-share script on the routed DEF |
| IR drop | 3% per rail, both levels together; 2.0% top and 1.0% tile | VDD: top 1.66% + tile 0.32% = 1.98%; VSS: top 1.89% + tile 0.26% = 2.15% | sign-off ir, `make ir-sum` |
| Power, workload at TT | none | tile 5.44 mW; top 146.3 mW with its 16 tiles | sign-off power |
| Span merge | 1 cycle | 1 cycle | RTL, specification 5.5 |
| Column crossing | at most 5 cycles each way | 4 down, 4 up | RTL, specification 7.3 |
| Neighbour setup and hold | met at SS and FF, per boundary | all 32 met; least setup 140.6 ps (SS), least hold 21.2 ps (FF) | neighbour report, extracted |
| Flat timing across the hierarchy | met | setup +3.3 ps (SS), hold +1.5 ps (FF) | flat timing report, extracted |
| Scan chains | every chain shifts | 20 chains, lengths as planned | `make scan-test` |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 32 checks; both with `--release` | release run r14 |

Both levels together hold 242,649 logic cells (`all_levels_cells`: the
top's 28,985 and sixteen times the tile's 13,354) and place 329,093 with
scan, clock trees, repair, taps and fill (54,181 at the top and sixteen
times 17,182), against the statement of work's "about 400,000". The
statement's figure rests on the tile estimate of 24,000 cells. The tile
synthesises to 13,360 cells with `PFIFO_DEPTH` at 6, the largest value
allowed (12,338 at 4), and the design is neither padded nor cut to reach
the estimate (run r01). The top's own logic is about twice its estimate of
15,000 because of the four landing FIFOs (4,032 flops) that the two-slot
return bus needs (specification, section 7.4); it lies within the limit of
58,000 cells.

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


## 4. Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation, equivalence), Verilator, Python 3 with pytest,
the ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`), and
the `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants, the tile through placement with its floorplan check, early constraint checks and the tile's equivalence proof |
| `make tile-synth`, `make top-synth` | synthesis of each level |
| `make tile-gds`, `make top-gds` | each level through routing to its final DEF, netlist, parasitics and GDS; `make tile-abstract` writes the tile's LEF and Liberty, one session a corner |
| `make handoff` | the hand-off views in `build/handoff`; the small text views are copied to `handoff/` with a manifest of all |
| `make reports` | flat timing, neighbour timing, clock and pin alignment reports on the sign-off runs' netlists and parasitics |
| `make alignment`, `make neighbours` | one report each, on the views as they stand |
| `make scan-test` | a pattern through each of the 20 scan chains of the routed netlists in shift mode, with each chain's length against the stitch plan |
| `make ir-sum` | the IR drop of both levels' sign-off runs, summed per rail against 3% |
| `make signoff` | every level to GDS and its hand-off views, `signoff run` at both levels (`SIGNOFF_FLAGS=--record` or `--release` passes on, `SIGNOFF_JOBS` sets its parallel checks, default 8), then the reports, floorplan checks, scan test and IR sum |

`.ci/run` installs what it needs and runs `make ci`.

## 5. Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; parameters in `tlr_pkg` |
| `tb/` | the self-checking top-level testbench and the scan shift test |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/` | generated stimulus and expected records of each bench run (`cases/`), and the planted faults of the own reports (`faults/`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages of the tile (`flow/tile`) and the top (`flow/top`) |
| `scripts/` | the project's own checks, reports and hand-off writers |
| `tools/` | everything that names a tool: synthesis script, make include, notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `handoff/` | the committed hand-off views (tile LEF and Liberty, top SDC) and the manifest |
| `doc/` | specification, interface, verification plan, design review, integration notes, pictures |
| `runs/` | the run table, the records of runs that decided something, and report excerpts |
