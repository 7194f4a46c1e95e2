#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : the design description's bench runs on built copies
# ============================================================================
# Usage: run_bench.sh LIMIT_S DIR...
# Each DIR holds obj/trace from build.sh. Run N takes the N-th plusargs of
# design.json (bench.plusargs) and leaves DIR/runs/N.log and N.trace. At
# most four runs go at once over all DIRs.
set -euo pipefail

limit=$1
shift

# One line a run: its number and its plusargs
plusargs=$(python3 -c '
import json
for number, args in enumerate(json.load(open("design.json"))["bench"]["plusargs"], 1):
    print(f"{number:02d} {args}")')

jobs=()
for dir in "$@"; do
    rm -rf "$dir/runs"
    mkdir -p "$dir/runs"
    printf '%s\n' "$plusargs" > "$dir/runs/plusargs.txt"
    while read -r number args; do
        jobs+=("$dir $number $args")
    done <<< "$plusargs"
done

# The seed and case folder are those that the sign-off passes
one_run() {
    local dir=$1 number=$2
    shift 2
    # shellcheck disable=SC2086
    timeout "$limit" "$dir/obj/trace" +verilator+seed+1 "$@" +case_dir=tests/cases +period_ns=0.800 \
        +port_trace="$dir/runs/$number.trace" > "$dir/runs/$number.log" 2>&1
    echo "exit $?" >> "$dir/runs/$number.log"
}
export -f one_run
export limit

printf '%s\n' "${jobs[@]}" | xargs -P 4 -I{} bash -c 'one_run {}'
