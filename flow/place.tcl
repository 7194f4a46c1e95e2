# ============================================================================
# place.tcl : timing-driven global placement and electrical repair
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/7_stitch.odb
source $::env(FLOW_DIR)/timing.tcl

# A level may place its cells less densely in its own margins.tcl (see
# there why); the default packs them to 70% in each bin.
set place_density 0.70
if {[file exists $::env(FLOW_DIR)/margins.tcl]} {
    source $::env(FLOW_DIR)/margins.tcl
}
global_placement -timing_driven -density $place_density

# A buffer at every port, as sign-off asks of each port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $::env(BUILD_DIR)/8_place.odb
