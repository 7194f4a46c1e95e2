# ============================================================================
# place_initial.tcl : first global placement, for scan stitching
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/5_pins.odb
source $::env(FLOW_DIR)/timing.tcl

global_placement -density 0.70

write_db $::env(BUILD_DIR)/6_place_initial.odb
