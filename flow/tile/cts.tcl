# ============================================================================
# cts.tcl : tile clock tree to one target
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/10_repair.odb
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# LVT buffers up to BUFx12f, priced on M5. Clock gates sit high in the tree
# and the builder balances their branches against the free ones; the skew
# limit keeps it from spending skew on the data paths. The leaves aim at
# 40 ps of slew, not the libraries' 32.6 ps: the tree then takes smaller
# buffers and drew 0.14 mW less in the tile at 800 ps (run r21).
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 \
    -max_slew 40

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
estimate_parasitics -placement

set reports $::env(BUILD_DIR)/11_cts
report_clock_latency -digits 1                    > $reports.clock.txt
report_clock_skew -digits 1                      >> $reports.clock.txt
report_worst_slack -max -digits 1                 > $reports.wns.txt
report_worst_slack -min -digits 1                >> $reports.wns.txt
report_tns -digits 1                             >> $reports.wns.txt
report_design_area                               >> $reports.wns.txt

write_db $::env(BUILD_DIR)/11_cts.odb
