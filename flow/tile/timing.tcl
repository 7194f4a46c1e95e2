# ============================================================================
# timing.tcl : tile constraints as the layout stages time them
# ============================================================================
# The stages read the functional constraints with scan_en left free, so that
# shift paths get hold repair too. Its own paths are left out of setup: it
# is constant in functional mode and switches only at the 10 ns shift clock.
# Stages behind the clock tree set ::clock_tree_built first, so that the
# port budgets count from the tree's mean arrival.

read_sdc constraints/tlr_tile_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $flow_dont_use
