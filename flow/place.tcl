# ============================================================================
# place.tcl : timing-driven global placement and electrical repair
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/7_stitch.odb
source $::env(FLOW_DIR)/timing.tcl

global_placement -timing_driven -density 0.70

# A buffer at every port, as sign-off asks of each port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $::env(BUILD_DIR)/8_place.odb
