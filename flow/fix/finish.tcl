# ============================================================================
# finish.tcl : fill check, wiring checks, netlist and parasitics of a fix
# ============================================================================
# The spliced DEF is the fix's final.def as it stands; this session only
# reads it. Extraction uses the rules of the flow's own finish stage.

source flow/kit.tcl
foreach lef [concat $kit_lefs $::env(EXTRA_LEFS)] { read_lef $lef }
read_def $::env(BUILD_DIR)/final.def
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/finish

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# No cell moved, so the base's fill must still close every row. Filler
# placement is run to prove it: any filler that it adds is a gap, and
# fails the stage (the added cells are never written).
set before [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gaps [expr {[llength [$block getInsts]] - $before}]
puts "finish: fill check, $gaps fillers added"
if {$gaps} { error "finish: $gaps gaps in the rows" }
check_placement

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# Both stop the stage: a fault here is the fix's, since the base was clean.
set wiring_faults [check_wiring]
puts "finish: check_wiring $wiring_faults faults"
if {$wiring_faults != 0} { error "finish: $wiring_faults wiring faults" }
drt::check_drc -output_file $reports.drc.rpt
set drc_report [open $reports.drc.rpt]
set drc_text [string trim [read $drc_report]]
close $drc_report
if {$drc_text ne ""} { error "finish: design rule violations, see $reports.drc.rpt" }
puts "finish: design rule check clean"

write_db      $::env(BUILD_DIR)/final.odb
write_verilog $::env(BUILD_DIR)/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
