#!/usr/bin/env bash
# ============================================================================
# run_reports.sh : alignment, flat timing, neighbour and clock reports
# ============================================================================
# Usage: scripts/run_reports.sh [alignment_report] [flat_timing]
#                               [neighbour_report] [clock_report]
# Runs from any folder and writes to build/reports. TILE_SIGNOFF and
# TOP_SIGNOFF may name sign-off output folders whose netlists and extracted
# parasitics are then used. The alignment report reads the levels' final
# layouts and runs once; the others run at each corner. A report that can't
# run counts as failed, and the exit status is 1 if any report failed.

set -uo pipefail
cd "$(dirname "$0")/.."

reports=("$@")
if [[ ${#reports[@]} -eq 0 ]]; then
    reports=(alignment_report flat_timing neighbour_report clock_report)
fi

export REPORT_DIR=${REPORT_DIR:-build/reports}
export SDC=${SDC:-constraints/tlr_func.sdc}
corners=${CORNERS:-SS FF}
tile_dir=${TILE_DIR:-build/tlr_tile}
top_dir=${TOP_DIR:-build/tlr}

inputs=$REPORT_DIR/inputs
mkdir -p "$inputs"

timing_reports=0
for report in "${reports[@]}"; do
    [[ $report == alignment_report ]] || timing_reports=1
done

# The layout tool's command line comes from the tools' make include.
if [[ $timing_reports -eq 1 && -z "${LAYOUT_SESSION:-}" ]]; then
    echo "run_reports: LAYOUT_SESSION is not set; run it as 'make reports'" >&2
    exit 1
fi

layout_session() {
    $LAYOUT_SESSION "$@"
}

# ----------------------------------------------------------------------------
# Netlist and parasitics of a level
# ----------------------------------------------------------------------------
# A level's last stage writes final.v and final.spef, which serve both
# corners, since the kit has one set of extraction rules. Before that, or
# when a stage has run again since, the netlist is written from the level's
# last stage database and the parasitics are estimated from its placement.
declare -A netlist spef parasitics origin

cat > "$inputs/export_level.tcl" <<'EOF'
source flow/kit.tcl
read_db $::env(DATABASE)
source $::env(FLOW_DIR)/timing.tcl
set_propagated_clock [all_clocks]
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(ESTIMATE)
EOF

prepare_level() {
    local level=$1 dir=$2 flow_dir=$3 signoff_dir=$4
    local newest database

    # A sign-off run's own netlist and extracted parasitics come first: they
    # are what that run judged, one SPEF a corner.
    if [[ -n $signoff_dir && -f $signoff_dir/layout/final.v && -f $signoff_dir/parasitics/SS.spef ]]; then
        netlist[$level]=$signoff_dir/layout/final.v
        spef[$level]=$signoff_dir/parasitics/CORNER.spef
        parasitics[$level]=extracted
        origin[$level]="the sign-off run in $signoff_dir, $(date -r "$signoff_dir/layout/final.v" '+%F %T')"
        return 0
    fi

    newest=$(ls -t "$dir"/[0-9]*_*.odb 2>/dev/null | head -1)
    if [[ -f $dir/final.v && -f $dir/final.spef && ( -z $newest || $dir/final.spef -nt $newest ) ]]; then
        netlist[$level]=$dir/final.v
        spef[$level]=$dir/final.spef
        parasitics[$level]=extracted
        origin[$level]="the last stage of the flow, $(date -r "$dir/final.v" '+%F %T')"
        return 0
    fi

    database=$(ls "$dir"/[0-9]*_*.odb 2>/dev/null | sort -V | tail -1)
    if [[ -z $database ]]; then
        echo "no database of $level in $dir: nothing to time" >&2
        return 1
    fi
    DATABASE=$database FLOW_DIR=$flow_dir BUILD_DIR=$dir CORNER=SS \
        NETLIST=$inputs/$level.v ESTIMATE=$inputs/$level.estimated.spef \
        layout_session "$inputs/export_level.tcl" > "$inputs/$level.log" 2>&1 || {
        echo "export of $database failed: see $inputs/$level.log" >&2
        return 1
    }
    netlist[$level]=$inputs/$level.v
    spef[$level]=$inputs/$level.estimated.spef
    parasitics[$level]=estimated
    origin[$level]="$database, $(date -r "$database" '+%F %T')"
}

if [[ $timing_reports -eq 1 ]]; then
    prepare_level tlr_tile "$tile_dir" flow/tile "${TILE_SIGNOFF:-}" || exit 1
    prepare_level tlr "$top_dir" flow/top "${TOP_SIGNOFF:-}" || exit 1
fi

# ----------------------------------------------------------------------------
# Reports, one session a corner
# ----------------------------------------------------------------------------
passed=0
failed=0
summary=()
for report in "${reports[@]}"; do
    if [[ ! -f scripts/$report.tcl ]]; then
        echo "no report named $report" >&2
        exit 1
    fi

    # Pin alignment, on the routed layouts of both levels
    if [[ $report == alignment_report ]]; then
        log=$REPORT_DIR/alignment.log
        rm -f "$REPORT_DIR/alignment.txt"
        TOP_DEF=$top_dir/final.def TILE_DEF=$tile_dir/final.def TILE_LEF=$tile_dir/tlr_tile.lef \
            tclsh scripts/alignment_report.tcl > "$log" 2>&1
        status=$?
        if [[ -f $REPORT_DIR/alignment.txt ]]; then
            cat "$REPORT_DIR/alignment.txt"
        fi
        echo
        if [[ $status -eq 0 ]]; then
            passed=$((passed + 1))
            summary+=("PASS  $report")
        else
            failed=$((failed + 1))
            summary+=("FAIL  $report (exit $status, log $log)")
        fi
        continue
    fi

    for corner in $corners; do
        log=$REPORT_DIR/${report}_$corner.log
        report_file=$REPORT_DIR/${report%_report}_$corner.txt
        rm -f "$report_file"
        CORNER=$corner \
        TILE_NETLIST=${netlist[tlr_tile]} TILE_SPEF=${spef[tlr_tile]/CORNER/$corner} \
        TILE_PARASITICS=${parasitics[tlr_tile]} TILE_SOURCE=${origin[tlr_tile]} \
        TOP_NETLIST=${netlist[tlr]} TOP_SPEF=${spef[tlr]/CORNER/$corner} \
        TOP_PARASITICS=${parasitics[tlr]} TOP_SOURCE=${origin[tlr]} \
            layout_session scripts/$report.tcl > "$log" 2>&1
        status=$?
        if [[ -f $report_file ]]; then
            cat "$report_file"
        fi
        echo
        if [[ $status -eq 0 ]]; then
            passed=$((passed + 1))
            summary+=("PASS  $report $corner")
        else
            failed=$((failed + 1))
            summary+=("FAIL  $report $corner (exit $status, log $log)")
        fi
    done
done

printf '%s\n' "${summary[@]}"
echo "reports: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
