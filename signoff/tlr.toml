# ============================================================================
# tlr.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/tlr.limits.toml"
design  = "design.json"

[files]
synth = "build/tlr/synth.v"
def   = "build/tlr/final.def"
gds   = "build/tlr/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tlr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tlr_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Reset and scan ports have no specified budget and take the primitive
# port's. In shift every port keeps its functional budget, the least of
# which is the strip port's. Every port is driven and loaded alike.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.000, 0.400]
output_ns = [0.000, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.000, 0.355]
output_ns = [0.000, 0.355]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "tlr_tile"
lef  = "build/tlr_tile/tlr_tile.lef"
gds  = "build/tlr_tile/final.gds"
lib  = { slow = "build/tlr_tile/tlr_tile_ss.lib", typical = "build/tlr_tile/tlr_tile_tt.lib", fast = "build/tlr_tile/tlr_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the layout stages"
