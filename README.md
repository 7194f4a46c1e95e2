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

The figures below come from the release run RELEASE_RUN. STATUS_RUN_TEXT

**Closed.** CLOSED_TEXT

**Open.** OPEN_TEXT

## 2. Targets and results

The following table compares the statement of work's targets with the
measured results of release 1.1. Every figure comes from the layouts of
release run RELEASE_RUN; the run column names the check or report that gave it.
The tile's figures are those of release 1.0, whose tile release 1.1 keeps.

TARGET_TABLE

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
   and only the touched nets are routed again (run r15).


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
