#!/bin/bash
# ============================================================================
# excerpts.sh : report excerpts of a release run for runs/excerpts/
# ============================================================================
# Usage: scripts/excerpts.sh RUN COMMIT LOG BUILD
#   RUN     the run's name in runs/runs.csv, e.g. r13
#   COMMIT  the commit that the run built
#   LOG     the output of 'make signoff' of that run
#   BUILD   that run's build folder
#
# The own reports are copied whole. Of the sign-off runs and the scan test,
# the lines of the log that state a check's result are kept, with a line
# that names the run. LEVELS names the sign-off configurations (release
# 1.0's by default), REPORTS the folder of the own reports and OUT the
# folder of the excerpts. Paths in the build folder are quoted relative to
# the project (build/...), whatever folder the run's build link named.

set -euo pipefail

run=$1
commit=$2
log=$3
build=$4
out=${OUT:-runs/excerpts}
levels=${LEVELS:-tlr_tile tlr}
reports=${REPORTS:-$build/reports}
mkdir -p "$out"


# $(relative): the run's build folder, and the folder that its link names,
# as build/
real_build=$(realpath "$build")
relative() {
    sed -e "s|\.\./\.\.$real_build/|build/|g" -e "s|$real_build/|build/|g" -e "s|$build/|build/|g"
}

for report in alignment flat_timing_SS flat_timing_FF neighbour_SS neighbour_FF clock_SS clock_FF; do
    relative < "$reports/$report.txt" > "$out/$report.txt"
done

# $(signoff_block LEVEL [FOLDER]): from the run's command line to its
# verdict; the configuration lies in signoff/ unless FOLDER names another
signoff_block() {
    awk -v level="$1" -v folder="${2:-signoff}" '
        $0 == "signoff run " folder "/" level ".toml" || index($0, "signoff run " folder "/" level ".toml ") == 1 { keep = 1 }
        keep { print }
        keep && index($0, "SIGNOFF ") == 1 { exit }
    ' "$log"
}

for level in $levels; do
    block=$(signoff_block "$level")
    if [ -z "$block" ] || ! grep -q '^SIGNOFF ' <<< "$block"; then
        echo "excerpts.sh: no sign-off run of $level with a verdict in $log" >&2
        exit 1
    fi
    {
        echo "Output of make signoff's run of $level on commit $commit (run $run)."
        echo
        echo "$block" | relative
    } > "$out/signoff_$level.txt"
done

# The idle power runs, where the log has them
for idle in "tlr_tile_idle signoff" "tlr_idle build/idle"; do
    set -- $idle
    block=$(signoff_block "$1" "$2")
    if [ -n "$block" ]; then
        {
            echo "Output of make signoff's idle power run of $1 on commit $commit (run $run)."
            echo
            echo "$block" | relative
        } > "$out/idle_$1.txt"
    fi
done

scan=$(grep -E '^(PASS|FAIL) [a-z-]+ |^(PASS|FAIL)  ir_sum|^SCAN |^SLVT share|^release check' "$log" || true)
if ! grep -q '^SCAN PASS' <<< "$scan"; then
    echo "excerpts.sh: no passing scan shift test in $log" >&2
    exit 1
fi
{
    echo "Output of make signoff's floorplan checks, Vt share, clock targets, scan shift test and IR sum on commit $commit (run $run)."
    echo
    echo "$scan" | relative
} > "$out/scan_test.txt"
