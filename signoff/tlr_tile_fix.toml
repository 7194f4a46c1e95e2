# ============================================================================
# tlr_tile_fix.toml : sign-off of a metal-only fix of the tile (template)
# ============================================================================
# The tile's sign-off configuration for a layout made by the fix stage on
# the routed base. make tile-fix writes it to build/fix_tlr_tile/signoff.toml
# by scripts/fix_config.py, with FIX_DIR, BASE_DEF and FIX_NETS replaced by
# the fix's folder, the base's DEF and the number of nets that the patch
# changes. The rest is signoff/tlr_tile.toml with the files of the fix.
#
# The hand-off views are not compared ([[rebuilt]]): a fix's views are
# written again for the release that takes it.

include = "signoff/tlr_tile.limits.toml"
design  = "designs/tlr_tile.json"
name    = "tlr_tile_fix"

[files]
synth = "build/tlr_tile/synth.v"
def   = "FIX_DIR/final.def"
gds   = "FIX_DIR/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Only metal and via layers may change: the cells, their places and the
# fill stay the base's, as do ports, pins and outline. The router may
# touch no net beyond the patch's own.
[frozen]
start  = "BASE_DEF"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only fix on the routed base, made from spare cells"

[[goal]]
figure = "nets_rerouted"
max    = FIX_NETS

# ----------------------------------------------------------------------------
# Power goal of release 2.0
# ----------------------------------------------------------------------------
# Workload power, TT, at 800 ps: energy per cycle at most 5% above release
# 1.2's 4.071 mW at 889 ps, so 4.071 x 889 / 800 x 1.05 = 4.75 mW a tile.
[[goal]]
figure = "power_mw"
max    = 4.75

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tlr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlr_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# A neighbour tile takes 65% of the period outside this one (520 ps), and
# its clock may lead by 40 ps. Ports are driven and loaded like a neighbour's.
[[timing.port]]
name      = "*"
input_ns  = [-0.040, 0.520]
output_ns = [0.000, 0.520]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the layout stages"
