#!/usr/bin/env bash
# ============================================================================
# build.sh : bench, monitors and one RTL copy built in Verilator
# ============================================================================
# Usage: build.sh SRC OBJ JOBS
# SRC holds rtl/ and design.json of one release or copy; the bench is the
# project's tb/tlr_tb.sv. The options are those with which the sign-off
# builds the bench. The build is skipped when its inputs are unchanged.
set -euo pipefail

src=$1
obj=$2
jobs=$3
here=$(cd "$(dirname "$0")" && pwd)

# RTL files in the order of the copy's own design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$src/design.json")
files=("$here/icg_cell.sv")
for file in "${rtl[@]}"; do
    files+=("$src/$file")
done
files+=(tb/tlr_tb.sv "$here/port_trace.sv" "$here/gate_enable_count.sv" "$here/binds.sv")

options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
         --x-initial unique --x-assign unique
         --cc --main --exe --build -j "$jobs" --prefix Vtrace --top-module tlr_tb -o trace
         -I"$src/rtl" -I"$src/rtl/macros")

# Skip an unchanged build
mkdir -p "$obj"
stamp="$obj/inputs.sha256"
new=$(mktemp)
{ sha256sum "${files[@]}"; echo "${options[*]}"; verilator --version; } > "$new"
if [ -x "$obj/trace" ] && cmp -s "$new" "$stamp"; then
    rm "$new"
    echo "BUILD $obj unchanged"
    exit 0
fi

rm -f "$obj/trace" "$stamp"
if ! verilator "${options[@]}" --Mdir "$obj" "${files[@]}" > "$obj/build.log" 2>&1; then
    rm "$new"
    echo "BUILD FAIL $obj (see $obj/build.log)"
    exit 1
fi
mv "$new" "$stamp"
echo "BUILD $obj done"
