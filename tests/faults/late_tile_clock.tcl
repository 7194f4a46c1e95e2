# ============================================================================
# late_tile_clock.tcl : deliberate test bug, one tile clocked late
# ============================================================================
# Gives each cell on the clk net inside tile c1 r2 a delay of 250 ps, in the
# functional constraints that the neighbour report reads, so that the tile's
# registers are clocked over 200 ps after their neighbours'.

set channel [open constraints/tlr_func.sdc a]
puts $channel {
# deliberate test bug: tile c1 r2 clocked late
foreach tile_clock_pin [get_pins -of_objects [get_nets u_tile_c1_r2/clk]] {
    if {[get_property $tile_clock_pin is_hierarchical] || [get_property $tile_clock_pin direction] ne "input"} continue
    foreach tile_clock_out [get_pins -of_objects [get_cells -of_objects $tile_clock_pin]] {
        if {[get_property $tile_clock_out direction] eq "output"} {
            set_assigned_delay -cell -from $tile_clock_pin -to $tile_clock_out 250
        }
    }
}}
close $channel
