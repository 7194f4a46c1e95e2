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

Figures below come from the layouts built by the stages of commit 7035bb7
(RTL of commit 07ee4a7, unchanged for synthesis since 89d5506) and judged by
the sign-off runs `build/signoff/tlr_tile_final` and `build/signoff/tlr_final`,
unless a row names another run. The tile layout was built before the
synthesis script and the repair stage last changed (both changes only write
extra files for the equivalence proof); a clean rebuild of both levels from
this commit has not been run. Runs are listed in `runs/runs.csv`, with
records of the runs that decided something and excerpts in `runs/excerpts/`.

**Closed.** The specification, the reference model (71 tests), the whole RTL
at full size (16 tiles, `PFIFO_DEPTH` 6, `RQ_DEPTH` 32) and the self-checking
bench (12 runs, about 12.5 s in Verilator) pass. Coverage is 99.8% of lines
and 98.7% of branches; mutants 30 of 30 and 18 of 20 (control) on the default
draw, 29 of 30 and 20 of 20 with seed 2. Both levels are synthesised, placed,
clock-tree built, routed and streamed to GDS. The tile's whole sign-off gives **SIGNOFF PASS** (26 checks,
figures recorded in `runs/signoff.csv`). At the top, routing (0 markers),
LVS, timing in both modes at SS, TT and FF, electrical, constraints,
equivalence, gate-level simulation, power and IR pass. Flat timing across
the hierarchy, all 32 tile boundaries, and clock insertion and skew over both
levels meet their limits on extracted parasitics. `make ci` passed on a fresh
clone of commit a38d1a2 in about 27 minutes (7 passed, 0 failed, 1 listed
miss; `runs/excerpts/ci_dry_run.txt`). RTL freeze is declared at commit
07ee4a7: a later RTL change needs a reason from a report, a review or a
failing test.

**Open.** The design is **not signed off**. At the top, 33 of 10,057 clock
pins exceed the 60 ps slew limit at TT (worst 92 ps), and the DRC deck
finds 450 markers of M7.W.2 (M7 wider than 640 nm) in the top strip. The
top's whole sign-off run (`runs/excerpts/signoff_tlr.txt`) gives SIGNOFF FAIL
on these two checks; its routing and LVS failures were two pending rows that
the fix had made stale, and are gone. The
top's IR drop of 2.88% plus the tile's 0.34% exceeds the 3% per rail of the
statement of work, split 1.5% + 1.5% in the specification. The top's tree
reaches the tile clock pins at up to 257 ps at SS against the 245 ps of the
plan. The project's own equivalence proof of the placed tile ends undecided,
though the sign-off command's equiv and rtl checks pass at both levels. Each
stands in `signoff/pending` with its figure and cause.

## 2. Targets and results

The following table compares the statement of work's targets with the
measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 889 ps | tile setup slack +10.8 ps; top +23.6 ps | sign-off slack, tile and top |
| Hold, worst corner | 0 ps | tile +6.2 ps; top +5.5 ps (both at FF) | sign-off slack |
| Setup at FF, hold at SS | 0 ps | tile +141.6 ps and +26.9 ps; top +205.0 ps and +18.6 ps | sign-off slack |
| Uncertainty, derates, port budgets | 25/8 ps, 5%, 400/355/890 ps | met | sign-off sdc and constrained, both levels |
| Throughput, up to 16 bands, 2 records a cycle | 1 primitive a cycle | 100% (workload), 100% (one column at 1.5 records a cycle), 100% (new draw every ten) | bench, 5d09a50 |
| Tile cells (estimate) | 24,000 | 13,360 synthesised at `PFIFO_DEPTH` 6 (12,338 at 4) | r01, r06 |
| Top's own cells (estimate) | 15,000 | 29,017 synthesised; 242,777 with 16 tiles | r06 |
| Tile utilisation | 62% | 59.8% placed, 63.7% routed | r06, sign-off placement |
| Tile outline | about 1.2 wide to tall | 82.512 x 69.120 um (1.19) | r06 |
| Block outline | rectangle | 365.904 x 365.040 um, strip 49.68 um | r06 |
| Channels | at most 10 um, no datapath flop | 8.208 and 8.100 um, none | floorplan check |
| Pin pairs across channels | zero offset | 6,600 nets, 0 um | floorplan check |
| Layers | tile M1-M6; top M1-M7, M7 over tiles | met at both levels, 0 router markers | sign-off routing |
| Clock insertion | 595 ps overall, 350 ps in a tile | 458 ps; 167 ps | clock report at SS, extracted |
| Clock skew, both levels | 100 ps | 61 ps (SS), 49 ps (FF) | clock report, extracted |
| Clock slew at registers, TT | 60 ps | tile met; top 92 ps on 33 of 10,057 pins (open) | sign-off clocks |
| SLVT share | at most 28% | tile 12.8%, top 10.4% | Vt-share script, routed |
| IR drop | 3% per rail, both levels together | tile 0.34% + top 2.88% = 3.2% (open) | sign-off ir |
| Power, workload at TT | none | tile 5.44 mW; top 145.7 mW with its 16 tiles | sign-off power |
| Span merge | 1 cycle | 1 cycle | RTL, specification 5.5 |
| Column crossing | at most 5 cycles each way | 4 down, 4 up | RTL, specification 7.3 |
| Neighbour setup and hold | met at SS and FF, per boundary | all 32 met; least hold 22.9 ps (FF), least setup 172.6 ps (SS) | neighbour report, extracted |
| Flat timing across the hierarchy | met | setup +19.4 ps (SS), hold +5.5 ps (FF) | flat timing report, extracted |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL on clock slew and DRC | sign-off |

The tile estimate of 24,000 cells is corrected to the synthesised figure:
with `PFIFO_DEPTH` at its largest allowed value the tile is 13,360 cells, and
the design is neither padded nor cut to reach the estimate (run r01). The
top's own logic is about twice its estimate because of the four landing
FIFOs (4,032 flops) that the two-slot return bus needs (specification 7.4);
it is within the specification's limit of 30,000 cells.

## 3. Building and testing

The project needs the installed tools named in `tools/README.rst` (synthesis,
place and route, simulation, equivalence), Verilator, Python 3 with pytest,
the ASAP7 platform of the installed flow (`$FLOW_HOME/platforms/asap7`), and
the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants, the tile through placement with its floorplan check, early constraint checks and equivalence |
| `make tile-synth`, `make top-synth` | synthesis of each level |
| `make tile-gds`, `make top-gds` | each level through routing to its final DEF, netlist, parasitics and GDS; `make tile-abstract` writes the tile's LEF and Liberty views |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC |
| `make reports` | flat timing, neighbour timing and clock reports |
| `make scan-test` | a pattern through each of the 20 scan chains of the routed netlists in shift mode, with each chain's length against the stitch plan |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels |

`.ci/run` installs what it needs and runs `make ci`.

## 4. Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; parameters in `tlr_pkg` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | generated stimulus and expected records of each bench run |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout stages of the tile (`flow/tile`) and the top (`flow/top`) |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything that names a tool: synthesis script, make include, notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | the run table and the records of runs that decided something |
