# ============================================================================
# patch.tcl : ECO 1 placed on the routed top, for timing
# ============================================================================
# The change as the ECO stage makes it, without routing. Flat timing of this
# database, with both levels' parasitics, gives the new endpoints that the
# ECO stage repairs.

source flow/kit.tcl
read_db $::env(START)
set ::clock_tree_built 1
source flow/top/timing.tcl
source $::env(CONES)

remove_fillers
source flow/eco1/cones.tcl
source flow/eco1/scan_plan.tcl

write_db $::env(BUILD_DIR)/$::env(STAGE).odb
