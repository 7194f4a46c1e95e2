#!/usr/bin/env bash
# ============================================================================
# scan_inputs.sh : netlists, cell models and lengths for the scan test
# ============================================================================
# Usage: scan_inputs.sh OUT_DIR TOP_NETLIST TILE_NETLIST TOP_STITCH_LOG TILE_STITCH_LOG
set -euo pipefail

# Byte-wise matching: a UTF-8 locale makes grep thirty times slower here.
export LC_ALL=C

out=$1
top_netlist=$2
tile_netlist=$3
top_plan=$4
tile_plan=$5
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Fill and tap cells have no pins and no model, so the copies leave them out.
pinless='^ +(FILLER|FILLERxp5|TAPCELL|DECAP[a-z0-9]*)_ASAP7_75t_S?L [^ ]+ \(\);$'
grep -v -E "$pinless" "$top_netlist" > "$out/top.v"
grep -v -E "$pinless" "$tile_netlist" > "$out/tile.v"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Verilog names the RVT cells only. The netlists use LVT and SLVT,
# whose function is the same, so each gets a renamed copy. The SLVT copy
# leaves out the primitives, which the LVT copy already defines.
kit_files=(
    "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v
    "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v
    "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v
    "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
cat "${kit_files[@]}" | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out/cells_lvt.v"
cat "${kit_files[@]}" | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive /,/^endprimitive/d' > "$out/cells_slvt.v"

# ----------------------------------------------------------------------------
# Scan flops of a netlist
# ----------------------------------------------------------------------------
# A spare flop (an instance name that starts with spare_) is a scan flop
# outside the chains, as the layout's scan stages take it.
scan_flop_lines() {
    grep -E '^ +SDFH[a-z0-9]*_ASAP7_75t_S?L ' "$1" || [[ $? -eq 1 ]]
}

chain_flops() {
    scan_flop_lines "$1" | grep -c -v -E '^ +[^ ]+ \\?spare_' || [[ $? -eq 1 ]]
}

spare_flops() {
    scan_flop_lines "$1" | grep -c -E '^ +[^ ]+ \\?spare_' || [[ $? -eq 1 ]]
}

# ----------------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------------
# Column chain 4C+K runs through tile chain K of the four tiles of column C,
# so it is four times that chain. The top's chains 16 to 19 hold its own
# flops.
declare -A tile_length
while read -r chain flops; do
    tile_length[$chain]=$flops
done < <(sed -n -E 's/^restitch: chain ([0-9]+) holds ([0-9]+) flops$/\1 \2/p' "$tile_plan")

declare -A top_length
while read -r chain flops; do
    top_length[$chain]=$flops
done < <(sed -n -E 's/^stitch: chain ([0-9]+) holds ([0-9]+) flops$/\1 \2/p' "$top_plan")

for chain in 0 1 2 3; do
    if [[ -z ${tile_length[$chain]:-} ]]; then
        echo "FAIL tile chain $chain has no length in $tile_plan"
        exit 1
    fi
done
for chain in 16 17 18 19; do
    if [[ -z ${top_length[$chain]:-} ]]; then
        echo "FAIL top chain $chain has no length in $top_plan"
        exit 1
    fi
done

{
    for column in 0 1 2 3; do
        for chain in 0 1 2 3; do
            echo "+expected_$((4 * column + chain))=$((4 * ${tile_length[$chain]}))"
        done
    done
    for chain in 16 17 18 19; do
        echo "+expected_$chain=${top_length[$chain]}"
    done

    # Every scan flop of both netlists but the spares must lie on one chain.
    echo "+scan_flops=$((16 * $(chain_flops "$tile_netlist") + $(chain_flops "$top_netlist")))"
} > "$out/plusargs.f"

echo "scan_inputs: $(spare_flops "$tile_netlist") spare flops in the tile, $(spare_flops "$top_netlist") in the top, outside the chains"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
{
    echo "$out/cells_lvt.v"
    echo "$out/cells_slvt.v"
    echo rtl/macros/fakeregfile_128x64.sv
    echo "$out/tile.v"
    echo "$out/top.v"
    echo tb/tlr_scan_tb.sv
} > "$out/files.f"
