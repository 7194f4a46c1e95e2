# ============================================================================
# timing.tcl : top constraints as the layout stages time them
# ============================================================================
# As in the tile: scan_en is left free for hold repair of shift paths, and
# out of setup, since it is constant in functional mode. Stages behind the
# clock tree set ::clock_tree_built first. Clocks may cross the tiles on M7
# like any signal.

source flow/top/views.tcl
read_sdc constraints/tlr_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $flow_dont_use
