#!/bin/bash
# ============================================================================
# fold_equiv.sh : equivalence of the folded RTL with release 1.0 plus ECO 1
# ============================================================================
# Usage: scripts/fold_equiv.sh OUT [RTL]
#   OUT  a folder for the reference, the scripts and the logs
#   RTL  the folded RTL folder (default rtl)
#
# Release 1.1's function is release 1.0's RTL (commit d09bcf1) with ECO 1's
# RTL patch (eco/1_rtl.patch of commit 6c70167). Both are taken from git,
# the patch is applied to a copy, and each of the two levels is proved
# equal to the folded RTL by Yosys's equivalence commands: the tile alone,
# and the top, which the reader elaborates into one module with its sixteen
# tiles and the register files' behavioural models. The proof is one of
# sequential equivalence from equal state: every register is matched by
# name, and equiv_induct proves what equiv_simple leaves. It passes only
# when equiv_status -assert finds no unproven cell. The top takes about 45
# minutes on one core.

set -euo pipefail

out=$1
folded=$(realpath "${2:-rtl}")
mkdir -p "$out"
out=$(realpath "$out")
ref=$out/ref

# Reference: release 1.0's RTL with ECO 1's RTL patch
rm -rf "$ref" && mkdir -p "$ref"
git archive d09bcf1 rtl | tar -x -C "$ref"
git show 6c70167:eco/1_rtl.patch > "$out/1_rtl.patch"
patch -s -d "$ref" -p1 --no-backup-if-mismatch < "$out/1_rtl.patch"

# The kit's sequential cells, for the clock gate cell behind the wrapper
cells=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib | head -1)

files_of() {
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

# $(read_level SIDE RTL_DIR TOP): Yosys commands that read one side,
# flatten it and stash it under SIDE
read_level() {
    local side=$1 dir=$2 top=$3 list=""
    for file in $(files_of design.json); do
        list="$list $dir/${file#rtl/}"
    done
    echo "design -reset"
    echo "read_liberty -lib $cells"
    echo "read_slang --top $top $list"
    echo "hierarchy -top $top"
    echo "proc; flatten; memory; opt_clean"
    echo "rename $top $side"
    echo "design -stash $side"
}

# $(prove LEVEL TOP)
prove() {
    local level=$1 top=$2 script=$out/$1.ys
    {
        read_level gold "$ref/rtl" "$top"
        read_level gate "$folded" "$top"
        echo "design -copy-from gold -as gold gold"
        echo "design -copy-from gate -as gate gate"
        echo "equiv_make gold gate equiv"
        echo "hierarchy -top equiv"
        echo "equiv_simple -seq 2"
        echo "equiv_induct -seq 2"
        echo "equiv_status -assert"
    } > "$script"
    if yosys -q -l "$out/$level.log" -s "$script" > /dev/null 2>&1; then
        echo "PASS fold_equiv $level: $(grep -m1 -o 'Found [0-9]* \$equiv cells' "$out/$level.log" || echo 'equiv cells'), all proven"
    else
        echo "FAIL fold_equiv $level (see $out/$level.log)"
        return 1
    fi
}

status=0
prove tile tlr_tile || status=1
prove top tlr || status=1
exit $status
