# ============================================================================
# tlr_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/tlr_tile.limits.toml"
design  = "designs/tlr_tile.json"

[files]
synth = "build/tlr_tile/synth.v"
def   = "build/tlr_tile/final.def"
gds   = "build/tlr_tile/final.gds"

# ----------------------------------------------------------------------------
# Power goal of release 1.2
# ----------------------------------------------------------------------------
# Workload power, TT, at least 10% below release 1.1's 5.44 mW a tile (design review P-4).
[[goal]]
figure = "power_mw"
max    = 4.89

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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The tile's abstract and timing views are committed in handoff/, and equal
# the ones that make handoff builds from the routed tile.
[[rebuilt]]
committed = "handoff/tlr_tile.lef"
built     = "build/handoff/tlr_tile.lef"

[[rebuilt]]
committed = "handoff/tlr_tile_*.lib"
built     = "build/handoff/tlr_tile_*.lib"
