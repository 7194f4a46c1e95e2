#!/bin/bash
# ============================================================================
# eco_bad_counter.sh : the STALL_COUNT checks against two faulty counters
# ============================================================================
# Usage: scripts/eco_bad_counter.sh OUT
#   OUT  folder for the faulty copies, configurations and sign-off runs
#
# Deliberate test bugs, each in a copy of the patched RTL: a counter that
# counts from the end of the internal reset without its flag, and one that
# reset does not clear. The patched bench's reset case must fail on
# STALL_COUNT with each, and pass on the patched copy as it is.

set -uo pipefail

out=$1
source=build/eco1/src
run="+case=reset +case_dir=$source/tests/cases"

rm -rf "$out" && mkdir -p "$out"

# Faulty copies of tlr_in.sv
declare -A faults=(
    [no_flag]='s/stall_armed <= stall_armed || prim_ready;/stall_armed <= 1'"'"'b1;/'
    [no_clear]='s/      stall_count <= '"'"'0;/      stall_count <= stall_count;/'
)

status=0
for fault in no_flag no_clear patched; do
    mkdir -p "$out/$fault/rtl"
    cp -r "$source/rtl/." "$out/$fault/rtl/"
    if [[ $fault != patched ]]; then
        sed -i -e "${faults[$fault]}" "$out/$fault/rtl/tlr_in.sv"
        if cmp -s "$source/rtl/tlr_in.sv" "$out/$fault/rtl/tlr_in.sv"; then
            echo "FAIL $fault: the fault did not change tlr_in.sv"
            status=1
            continue
        fi
    fi
    python3 - "$source/design.json" "$out/$fault.json" "$out/$fault/rtl/" "$run" <<'PYTHON'
import json
import sys

source, target, rtl, run = sys.argv[1:]
with open(source) as handle:
    description = json.load(handle)
description["files"] = [name.replace("build/eco1/src/rtl/", rtl) for name in description["files"]]
description["bench"]["plusargs"] = [run]
with open(target, "w") as handle:
    json.dump(description, handle, indent=2)
PYTHON
    sed -e "s|^design *=.*|design   = \"$out/$fault.json\"|" \
        -e "s|^name *=.*|name     = \"tlr-eco1-$fault\"|" \
        signoff/tlr_eco1.toml > "$out/$fault.toml"
    signoff run "$out/$fault.toml" --only design,bench --out "$out/signoff_$fault" -j 2 > "$out/$fault.log" 2>&1
    log=$(ls "$out/signoff_$fault"/bench/run.*.log | head -1)
    verdict=$(grep -q '^BENCH PASS' "$log" && echo PASS || echo FAIL)
    stalls=$(grep -c 'BENCH FAIL .*STALL_COUNT' "$log")
    wanted=$([[ $fault == patched ]] && echo PASS || echo FAIL)
    printf '%-10s %-6s STALL_COUNT errors %4d  expected %s\n' "$fault" "$verdict" "$stalls" "$wanted"
    grep -m2 'BENCH FAIL .*STALL_COUNT' "$log"
    if [[ $verdict != "$wanted" ]] || [[ $fault != patched && $stalls -eq 0 ]]; then
        status=1
    fi
done

[[ $status -eq 0 ]] && echo "ECO BAD COUNTER PASS" || echo "ECO BAD COUNTER FAIL"
exit $status
