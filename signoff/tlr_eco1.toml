# ============================================================================
# tlr_eco1.toml : sign-off configuration of the top after ECO 1
# ============================================================================
# Release 1.0's top with ECO 1 (minimum line width and STALL_COUNT). The
# limits are the top's locked ones. The entries below repeat the top's,
# with the design and files of the patched copy and the ECO's layout.

include  = ["signoff/tlr.limits.toml", "signoff/tlr_eco1_frozen.toml"]
name     = "tlr-eco1"
design   = "build/eco1/src/design.json"
patience = 3                  # the top's flat layout takes each tool longer

# The tile's views and layout, from its own flow; the tile is not changed
[vars]
tile = "build/tlr_tile"

[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/final.def"
gds   = "build/eco1/final.gds"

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
# Frozen release
# ----------------------------------------------------------------------------
# The ECO starts from release 1.0's routed top. Its ports, pin shapes, pin
# order, outline, placement and clock tree stay. The exceptions, listed in
# signoff/tlr_eco1_frozen.toml, are the gates of the old cones that the ECO
# removes and the new registers, which the clock tree gains as sinks.
[frozen]
start  = "build/tlr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the old cones of the 42 rejoined register inputs (10 LINE_WIDTH bits, 32 read-data bits), which no other endpoint reads, and adds 34 clk registers (STALL_COUNT, its flag and its stall register) as sinks of the nearest clk leaves"

# Goals of the ECO, from its cones (scripts/eco_cones.py on the two
# synthesised netlists): 373 gates and 34 registers come in, and the old
# cones hold 256 gates. Repair of the new logic and hold delay cells may add
# a quarter of the new cells again. No release cell moves or changes size.
# The router may redo at most twice the nets that the ECO connects or
# disconnects: the new cones' 407 nets and 747 existing ones.
[[goal]]
figure = "cells_added"
max    = 509                  # (373 + 34) x 1.25

[[goal]]
figure = "cells_removed"
max    = 256                  # the old cones' gates

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2308                 # (407 + 747) x 2

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------
# The project's own gate-level test of the chains runs on the ECO's routed
# netlist, with chain 16 three dozen flops longer, and on the tile's. It
# must pass as built, and fail when one link of a tile chain skips a flop
# or one link of a top chain is tied low.
[[fault]]
name    = "scan_tile_link_skipped"
build   = "python3 tests/cases/scan_fault.py build/tlr_tile/final.v skip"
command = "make eco-scan-test"
says    = "FAIL chain"
needs   = ["build/eco1/final.v", "build/eco1/stitch.log", "build/tlr_tile/final.v"]

[[fault]]
name    = "scan_top_link_open"
build   = "python3 tests/cases/scan_fault.py build/eco1/final.v open"
command = "make eco-scan-test"
says    = "FAIL chain"
needs   = ["build/eco1/final.v", "build/eco1/stitch.log", "build/tlr_tile/final.v"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The top's constraints of each mode, written to stand alone from the ECO's
# routed top, are committed in handoff/ and equal the ones that make
# handoff builds. The frozen check's exceptions equal those that the ECO
# stage writes.
[[rebuilt]]
committed = "handoff/tlr_*.sdc"
built     = "build/handoff/tlr_*.sdc"

[[rebuilt]]
committed = "signoff/tlr_eco1_frozen.toml"
built     = "build/eco1/frozen.toml"

# ----------------------------------------------------------------------------
# Faults of the own reports
# ----------------------------------------------------------------------------
# Each is planted in the views that the reports read on the ECO's layout: a
# tile pin moved one track off its pair, a tile clocked late, one wire
# between two tiles made slow, and a wire inside the tile, then the tile's
# clock wire, left without parasitics.
[[fault]]
name    = "moved_tile_pin"
build   = "tclsh tests/faults/move_tile_pin.tcl"
command = "make --no-print-directory eco-alignment"
says    = "FAIL: 12 of 12 boundaries not clean"
needs   = ["build/eco1/final.def", "build/tlr_tile/final.def"]

[[fault]]
name    = "late_tile_clock"
build   = "tclsh tests/faults/late_tile_clock.tcl"
command = "make --no-print-directory eco-neighbours"
says    = "FAIL, hold violated"
needs   = ["build/eco1/final.v", "build/eco1/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

[[fault]]
name    = "slow_boundary_wire"
build   = "tclsh tests/faults/slow_boundary_wire.tcl"
command = "make --no-print-directory eco-neighbours"
says    = "setup violated"
needs   = ["build/eco1/final.v", "build/eco1/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

[[fault]]
name    = "tile_wire_without_parasitics"
build   = "tclsh tests/faults/drop_tile_wire.tcl"
command = "make --no-print-directory eco-neighbours"
says    = "drivers reach a load without parasitics"
needs   = ["build/eco1/final.v", "build/eco1/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]

[[fault]]
name    = "tile_clock_wire_without_parasitics"
build   = "tclsh tests/faults/drop_tile_wire.tcl clk"
command = "make --no-print-directory eco-neighbours"
says    = "tile pins have no wire in the tile's parasitics"
needs   = ["build/eco1/final.v", "build/eco1/final.spef", "build/tlr_tile/final.v", "build/tlr_tile/final.spef"]
