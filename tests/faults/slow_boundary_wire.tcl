# ============================================================================
# slow_boundary_wire.tcl : deliberate test bug, one boundary wire delayed
# ============================================================================
# Gives the wire of dn[7] from tile c2 r1 to tile c2 r2 a delay of 800 ps,
# in the functional constraints that the neighbour report reads.

set channel [open constraints/tlr_func.sdc a]
puts $channel {
# deliberate test bug: dn[7] from c2 r1 to c2 r2 delayed
proc leaf_pins {net direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}
foreach boundary_load [leaf_pins {u_tile_c2_r2/dn_in[7]} input] {
    set_assigned_delay -net -from [leaf_pins {u_tile_c2_r1/dn_out[7]} output] -to $boundary_load 800
}}
close $channel
