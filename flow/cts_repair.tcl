# ============================================================================
# cts_repair.tcl : setup and hold repair behind the tree, SS and FF
# ============================================================================

set corners {SS FF}
source flow/kit.tcl
read_db $::env(PREVIOUS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

# The HB delay cells give hold repair the most delay for their area. They
# are barred with the other small cells everywhere else.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

estimate_parasitics -placement
repair_timing -setup -setup_margin 5

# Hold keeps 6 ps in hand: timed flat with the other level, hold inside a
# partition reads a few picoseconds worse than alone.
repair_timing -hold -hold_margin 6 -max_buffer_percent 40

# ----------------------------------------------------------------------------
# Cells without loads
# ----------------------------------------------------------------------------
# Repair can leave a cell whose output no longer reaches a load (an inverter
# whose loads moved to its copy, a tie whose pins were remapped). Such cells
# serve no function and are removed before routing, repeated until none is
# left, since a removal can leave the cell ahead without loads. Spare cells
# drive nothing by design: the spare flops are not dont_touch (the tree
# builder stops at such a flop), so every spare_ name is skipped here.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {![drives_nothing $inst]} {
            continue
        }
        puts "removed [$inst getName] ([[$inst getMaster] getName]): its output drives nothing"
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
puts "removed $removed cells without loads"

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/$::env(STAGE)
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
