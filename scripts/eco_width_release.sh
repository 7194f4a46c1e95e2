#!/bin/bash
# ============================================================================
# eco_width_release.sh : ECO 1 bench checks on release 1.0's RTL
# ============================================================================
# Usage: scripts/eco_width_release.sh OUT
#   OUT  folder for the design descriptions, configurations and sign-off runs
#
# The patched bench and cases run three times on release 1.0's RTL and on
# the patched copy's: the width case with the STALL_COUNT check off, a case
# with stalls (margin) with the check on, and the same case with it off.
# Release 1.0 must fail the first on records alone and the second on
# STALL_COUNT alone, and pass the third; the patched copy passes all three.

set -uo pipefail

out=$1
source=build/eco1/src
cases=$source/tests/cases

runs=(
    "+case=min_width +no_stall_check +max_errors=32 +case_dir=$cases"
    "+case=margin +case_dir=$cases"
    "+case=margin +no_stall_check +case_dir=$cases"
)

# Design descriptions and configurations
rm -rf "$out" && mkdir -p "$out"
for design in release patched; do
    python3 - "$source/design.json" "$out/$design.json" "$design" "${runs[@]}" <<'EOF'
import json
import sys

source, target, design, *runs = sys.argv[1:]
with open(source) as handle:
    description = json.load(handle)
if design == "release":
    description["files"] = [name.replace("build/eco1/src/rtl/", "rtl/") for name in description["files"]]
description["bench"]["plusargs"] = runs
with open(target, "w") as handle:
    json.dump(description, handle, indent=2)
EOF
    sed -e "s|^design *=.*|design   = \"$out/$design.json\"|" \
        -e "s|^name *=.*|name     = \"tlr-eco1-$design\"|" \
        signoff/tlr_eco1.toml > "$out/$design.toml"
done

# Bench runs
for design in release patched; do
    signoff run "$out/$design.toml" --only design,bench --out "$out/signoff_$design" -j 3 > "$out/$design.log" 2>&1
done

# Outcome of each run: verdict, records wrong or missing, STALL_COUNT errors
status=0
printf '%-8s %-52s %-8s %8s %8s  %s\n' design run verdict records stalls expected
for design in release patched; do
    for index in 0 1 2; do
        name=$(echo "${runs[$index]}" | sed -e 's/^+//' -e 's/ +/,/g' -e 's|build/eco1/src/tests/||')
        log=$(ls "$out/signoff_$design"/bench/run.*.log | grep -F "run.${name:0:60}" | head -1)
        verdict=$(grep -q '^BENCH PASS' "$log" && echo PASS || echo FAIL)
        records=$(grep -c -E 'BENCH FAIL .*(expected .* got|never arrived|unexpected record)' "$log")
        stalls=$(grep -c 'BENCH FAIL .*STALL_COUNT' "$log")
        case "$design/$index" in
            release/0) wanted="FAIL records" ; good=$([ "$verdict" = FAIL ] && [ "$records" -gt 0 ] && [ "$stalls" -eq 0 ] && echo 1) ;;
            release/1) wanted="FAIL STALL_COUNT" ; good=$([ "$verdict" = FAIL ] && [ "$records" -eq 0 ] && [ "$stalls" -gt 0 ] && echo 1) ;;
            *)         wanted="PASS" ; good=$([ "$verdict" = PASS ] && echo 1) ;;
        esac
        printf '%-8s %-52s %-8s %8d %8d  %s\n' "$design" "${runs[$index]%% +case_dir*}" "$verdict" "$records" "$stalls" "$wanted"
        [ "$good" = 1 ] || status=1
    done
done
grep -h 'BENCH FAIL' "$out"/signoff_release/bench/run.*.log | head -12
[ $status -eq 0 ] && echo "ECO WIDTH RELEASE PASS" || echo "ECO WIDTH RELEASE FAIL"
exit $status
