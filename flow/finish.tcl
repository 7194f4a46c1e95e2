# ============================================================================
# finish.tcl : fill, checks, parasitics and the final views
# ============================================================================

set corners {SS FF}
source flow/kit.tcl
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set reports $::env(BUILD_DIR)/$::env(STAGE)
check_wiring
drt::check_drc -output_file $reports.drc.rpt

# The DEF and database keep the router's patches, which extraction drops.
write_db      $::env(BUILD_DIR)/$::env(STAGE).odb
write_def     $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

report_worst_slack -max -digits 1                 > $reports.wns.txt
report_worst_slack -min -digits 1                >> $reports.wns.txt
report_tns -digits 1                             >> $reports.wns.txt
report_tns -min -digits 1                        >> $reports.wns.txt
report_design_area                               >> $reports.wns.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports.paths.txt
foreach scene {ss ff} {
    report_checks -path_delay max -corner $scene -format end -group_path_count 5 -digits 1 >> $reports.paths.txt
    report_checks -path_delay min -corner $scene -format end -group_path_count 5 -digits 1 >> $reports.paths.txt
    report_checks -path_delay min -corner $scene -format full_clock_expanded -digits 1 >> $reports.paths.txt
}
foreach scene {ss ff} {
    report_clock_latency -corner $scene -digits 1  > $reports.clock_$scene.txt
    report_clock_skew -corner $scene -digits 1   >> $reports.clock_$scene.txt
}
report_wire_length -summary -detailed_route       > $reports.wires.txt
