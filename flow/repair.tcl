# ============================================================================
# repair.tcl : setup repair at placement
# ============================================================================

source flow/kit.tcl
read_db $::env(PREVIOUS)
source $::env(FLOW_DIR)/timing.tcl

# Every port keeps the buffer that placement gave it: its net is fixed for
# the rest of the flow, so no repair takes the buffer out or hangs logic on
# the port itself (the tile's dn_in[407] lost its buffer to the clock gate's
# enable in run r21). Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
}

estimate_parasitics -placement
repair_timing -setup

# At 800 ps the repair spends more area than the slack needs: the tile drew
# 4.79 mW against its goal of 4.75 (run r21). The spare slack goes back to
# power, and a second setup repair restores 10 ps of margin for the tree
# and the wires.
repair_timing -recover_power 100
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/10_repair
report_worst_slack -max -digits 1                  > $reports.wns.txt
report_tns -digits 1                              >> $reports.wns.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports.paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports.paths.txt
report_design_area                                >> $reports.wns.txt

# The sign-off, the checks and the pictures read the DEF, and the
# equivalence check the netlist
write_db      $::env(BUILD_DIR)/10_repair.odb
write_def     $::env(BUILD_DIR)/10_repair.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(BUILD_DIR)/10_repair.v
