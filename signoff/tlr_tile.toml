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

# The spare list of the routed tile (release 2.1)
[[rebuilt]]
committed = "handoff/tlr_tile_spares.txt"
built     = "build/handoff/tlr_tile_spares.txt"
