#!/bin/bash
# ============================================================================
# release11_idle.sh : idle power of release 1.1, from its own commit
# ============================================================================
# Usage: scripts/release11_idle.sh BUILD OUT
#   BUILD  the build folder of a `make signoff` run of commit 6c70167
#          (release 1.1): its routed tile, its ECO 1 top and their sign-off
#          runs; it is only read
#   OUT    a folder of its own for the copy of the commit and the runs
#
# Release 1.1's bench has no idle run. This script takes commit 6c70167
# from git, adds the idle case of this project (tests/cases/idle.*) to the
# copy's cases and the ECO's patched cases, joins it ahead of one_column in
# both levels' run lists, and runs the sign-off power check on release
# 1.1's layouts with the activity of the idle window, as the configurations
# signoff/tlr_tile_idle.toml and signoff/tlr_idle.toml do for this release:
#   1. the tile alone (dut.u_tile_c0_r0 in the run '+case=idle,one_column');
#   2. the top after ECO 1, with each of its sixteen tiles counted at the
#      tile's idle figure of step 1 (power.macro_mw.tlr_tile).
# The layouts are linked, never rebuilt or written.

set -euo pipefail

build=$(realpath "$1")
out=$2
commit=6c70167
window='from_ns  = 1000
to_ns    = 7000'

rm -rf "$out" && mkdir -p "$out/src"
out=$(realpath "$out")
src=$out/src
git archive "$commit" | tar -x -C "$src"
cp tests/cases/idle.stim tests/cases/idle.exp "$src/tests/cases/"

# Build folder: release 1.1's layouts linked, the ECO's patched copy copied
mkdir -p "$src/build/signoff" "$src/build/eco1"
for entry in tlr_tile tlr handoff handoff-1.0; do
    ln -s "$build/$entry" "$src/build/$entry"
done
for entry in "$build"/eco1/*; do
    [ "$(basename "$entry")" = src ] || ln -s "$entry" "$src/build/eco1/"
done
cp -r "$build/eco1/src" "$src/build/eco1/src"
cp tests/cases/idle.stim tests/cases/idle.exp "$src/build/eco1/src/tests/cases/"
ln -s "$build/signoff/tlr_tile" "$src/build/signoff/tlr_tile"

# $(join_idle DESIGN_JSON): the run that names one_column gets the idle case
# first, or a run of its own is added; prints the run's plusargs
join_idle() {
    python3 - "$1" <<'EOF'
import json
import sys

path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)
runs = design["bench"]["plusargs"]
matches = [i for i, run in enumerate(runs) if run.split()[0] == "+case=one_column"]
if matches:
    runs[matches[0]] = runs[matches[0]].replace("+case=one_column", "+case=idle,one_column", 1)
    run = runs[matches[0]]
else:
    run = "+case=idle,one_column"
    runs.append(run)
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
print(run)
EOF
}

tile_run=$(cd "$src" && join_idle designs/tlr_tile.json)
top_run=$(cd "$src" && join_idle build/eco1/src/design.json)

# 1. The tile
cat > "$src/signoff/tlr_tile_idle.toml" <<EOF
include = "signoff/tlr_tile.toml"
[power]
workload = "$tile_run"
$window
EOF
(cd "$src" && signoff run signoff/tlr_tile_idle.toml --only power --out "$out/tlr_tile_idle" -j 4) \
    > "$out/tlr_tile_idle.log" 2>&1 || { tail -5 "$out/tlr_tile_idle.log"; exit 1; }
tile_mw=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
    "$out/tlr_tile_idle/report.json")

# 2. The top after ECO 1, its tiles at the tile's idle figure
cat > "$src/signoff/tlr_eco1_idle.toml" <<EOF
include = "signoff/tlr_eco1.toml"
[power]
workload = "$top_run"
$window
macro_mw.tlr_tile = $tile_mw
EOF
(cd "$src" && signoff run signoff/tlr_eco1_idle.toml --only power --out "$out/tlr_eco1_idle" -j 4) \
    > "$out/tlr_eco1_idle.log" 2>&1 || { tail -5 "$out/tlr_eco1_idle.log"; exit 1; }

for level in tlr_tile_idle tlr_eco1_idle; do
    python3 - "$out/$level/report.json" "$level" <<'EOF2'
import json
import sys

figures = json.load(open(sys.argv[1]))["figures"]
print(f"IDLE {sys.argv[2]}: power_mw {figures['power_mw']:.3f} (clock {figures['clock_power_mw']:.3f}, "
      f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
      f"macros {figures['macro_power_mw']:.3f}), window {figures['workload_ns']:.0f} ns")
EOF2
done
