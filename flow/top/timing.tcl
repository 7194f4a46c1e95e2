# ============================================================================
# timing.tcl : top constraints as the layout stages time them
# ============================================================================
# As in the tile: scan_en is left free for hold repair of shift paths, and
# out of setup, since it is constant in functional mode.

source flow/top/views.tcl
read_sdc constraints/tlr_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M6
set_dont_use $flow_dont_use
