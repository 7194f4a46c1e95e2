# ============================================================================
# tlr.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/tlr.limits.toml"
design   = "design.json"
patience = 3                  # the top's flat layout takes each tool longer

# The tile's views and layout, from its own flow
[vars]
tile = "build/tlr_tile"

[files]
synth = "build/tlr/synth.v"
def   = "build/tlr/final.def"
gds   = "build/tlr/final.gds"

# ----------------------------------------------------------------------------
# Power goal of release 2.0
# ----------------------------------------------------------------------------
# Workload power, TT, at 800 ps: energy per cycle of the logic at most 5%
# above release 1.2's, whose 121.74 mW hold 12.0 mW assumed for the register
# files that do not scale with the clock (design review S-3):
# (121.74 - 12.0) x 889 / 800 x 1.05 + 12.0 = 140.0 mW.
[[goal]]
figure = "power_mw"
max    = 140.0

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
lef  = "$tile/tlr_tile.lef"
gds  = "$tile/final.gds"
lib  = { slow = "$tile/tlr_tile_ss.lib", typical = "$tile/tlr_tile_tt.lib", fast = "$tile/tlr_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops and the chains are stitched by the layout stages"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "prim_data[202]", "prim_data[203]", "prim_data[204]", "prim_data[205]", "prim_data[206]", "prim_data[207]",
    "prim_data[208]", "prim_data[209]", "prim_data[210]", "prim_data[211]", "prim_data[212]", "prim_data[213]",
    "prim_data[214]", "prim_data[215]", "prim_data[216]", "prim_data[217]", "prim_data[218]", "prim_data[219]",
    "prim_data[220]", "prim_data[221]", "prim_data[222]", "prim_data[223]", "prim_data[224]", "prim_data[225]",
    "prim_data[226]", "prim_data[227]", "prim_data[228]", "prim_data[229]", "prim_data[230]", "prim_data[231]",
    "prim_data[232]", "prim_data[233]", "prim_data[234]", "prim_data[235]", "prim_data[236]", "prim_data[237]",
    "prim_data[238]", "prim_data[239]", "prim_data[240]", "prim_data[241]", "prim_data[242]", "prim_data[243]",
    "prim_data[244]", "prim_data[245]", "prim_data[246]", "prim_data[247]", "prim_data[248]", "prim_data[249]",
    "prim_data[250]", "prim_data[251]", "prim_data[252]", "prim_data[253]", "prim_data[254]", "prim_data[255]",
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "reserved primitive bits 255:202 are ignored, AXI byte-address bits 1:0 are ignored, and no register has a field above bit 27 (interface, sections 1.4 and 2)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY (interface, section 1.4)"

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------
# The project's own gate-level test of the chains runs on the routed
# netlists of both levels. It must pass as built, and fail when one link of
# a tile chain skips a flop or one link of a top chain is tied low.
[[fault]]
name    = "scan_tile_link_skipped"
build   = "python3 tests/cases/scan_fault.py build/tlr_tile/final.v skip"
command = "make scan-test"
says    = "FAIL chain"
needs   = ["build/tlr/final.v", "build/tlr_tile/final.v"]

[[fault]]
name    = "scan_top_link_open"
build   = "python3 tests/cases/scan_fault.py build/tlr/final.v open"
command = "make scan-test"
says    = "FAIL chain"
needs   = ["build/tlr/final.v", "build/tlr_tile/final.v"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The top's constraints of each mode, written to stand alone, are committed
# in handoff/ and equal the ones that make handoff builds from the routed top.
[[rebuilt]]
committed = "handoff/tlr_*.sdc"
built     = "build/handoff/tlr_*.sdc"

# The spare list of the routed top (release 2.1)
[[rebuilt]]
committed = "handoff/tlr_spares.txt"
built     = "build/handoff/tlr_spares.txt"

# Faults of the own reports
# ----------------------------------------------------------------------------
# Each is planted in the levels' final views as they stand: a tile pin moved
# one track off its pair, a tile clocked late, one wire between two tiles
# made slow, and a wire inside the tile, then the tile's clock wire, left
# without parasitics.
[[fault]]
name    = "moved_tile_pin"
build   = "tclsh tests/faults/move_tile_pin.tcl"
command = "make --no-print-directory alignment"
says    = "FAIL: 12 of 12 boundaries not clean"
needs   = ["build/tlr/final.def", "build/tlr_tile/final.def"]

[[fault]]
name    = "late_tile_clock"
build   = "tclsh tests/faults/late_tile_clock.tcl"
command = "make --no-print-directory neighbours"
says    = "FAIL, hold violated"
needs   = ["build/tlr/final.v", "build/tlr/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

[[fault]]
name    = "slow_boundary_wire"
build   = "tclsh tests/faults/slow_boundary_wire.tcl"
command = "make --no-print-directory neighbours"
says    = "setup violated"
needs   = ["build/tlr/final.v", "build/tlr/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

[[fault]]
name    = "tile_wire_without_parasitics"
build   = "tclsh tests/faults/drop_tile_wire.tcl"
command = "make --no-print-directory neighbours"
says    = "drivers reach a load without parasitics"
needs   = ["build/tlr/final.v", "build/tlr/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

[[fault]]
name    = "tile_clock_wire_without_parasitics"
build   = "tclsh tests/faults/drop_tile_wire.tcl clk"
command = "make --no-print-directory neighbours"
says    = "tile pins have no wire in the tile's parasitics"
needs   = ["build/tlr/final.v", "build/tlr/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

# A free spare flop joined to a leaf of clk, its output open: the clock
# report fails on a spare on the tree (specification, section 12.4).
[[fault]]
name    = "clocked_spare"
build   = "python3 tests/faults/clocked_spare.py"
command = "make --no-print-directory clocks"
says    = "spare flops on a clock tree"
needs   = ["build/tlr/final.v", "build/tlr/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]
