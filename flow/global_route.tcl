# ============================================================================
# global_route.tcl : global route and repair on its wires, SS and FF
# ============================================================================

set corners {SS FF}
source flow/kit.tcl
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set reports $::env(BUILD_DIR)/$::env(STAGE)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports.congestion.rpt

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
# No repair_design here: on global routes it buffers every net into a tile
# for sharper edges against crosstalk, which no limit asks for (11,800
# buffers at the top). The limits themselves are repaired after detailed
# routing.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 4 -max_buffer_percent 40
detailed_placement
check_placement
global_route -congestion_report_file $reports.congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1                 > $reports.wns.txt
report_worst_slack -min -digits 1                >> $reports.wns.txt
report_tns -digits 1                             >> $reports.wns.txt
report_tns -min -digits 1                        >> $reports.wns.txt
report_design_area                               >> $reports.wns.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports.paths.txt
foreach scene {ss ff} {
    report_checks -path_delay max -corner $scene -format end -group_path_count 5 -digits 1 >> $reports.paths.txt
    report_checks -path_delay min -corner $scene -format end -group_path_count 5 -digits 1 >> $reports.paths.txt
}
report_clock_latency -digits 1                    > $reports.clock.txt

write_db $::env(BUILD_DIR)/$::env(STAGE).odb
