# ============================================================================
# detail_route.tcl : detailed route and repair on extracted wires
# ============================================================================

set corners {SS FF}
source flow/kit.tcl
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_extraction_rules_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set reports $::env(BUILD_DIR)/$::env(STAGE)
global_route
detailed_route -output_drc $reports.drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# A level may ask for more setup or hold margin on the extracted wires in
# its own margins.tcl (see there why).
set routed_setup_margin 2
set routed_hold_margin  2
if {[file exists $::env(FLOW_DIR)/margins.tcl]} {
    source $::env(FLOW_DIR)/margins.tcl
}
repair_routed_timing \
    -setup_margin $routed_setup_margin \
    -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -hold_args {-max_buffer_percent 40} \
    -route_args [list -output_drc $reports.drc.rpt]

write_db $::env(BUILD_DIR)/$::env(STAGE).odb
