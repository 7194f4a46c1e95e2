# ============================================================================
# cts.tcl : tile clock tree to one target
# ============================================================================

source flow/kit.tcl
read_db $::env(BUILD_DIR)/10_repair.odb
source $::env(FLOW_DIR)/timing.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# LVT buffers from BUFx2 to BUFx12f, priced on M5. Clock gates sit high in
# the tree and the builder balances their branches against the free ones;
# the skew limit keeps it from spending skew on the data paths.
#
# In idle only the part of the tree above the 52 clock gates switches: the
# gates' clock pins, about 78 free-running control registers, and the
# buffers that reach them, which pad the free registers' branches to the
# gated branches' latency. Those buffers drew 0.40 mW of the 0.62 mW idle
# figure of run r24's tile, most of it in BUFx12f and BUFx8 cells that drove
# one gate or a short leaf each. BUFx2 pads the same delay for less power;
# leaf clusters of up to 30 sinks within 40 um take the free registers with
# fewer leaves; and a 50 ps slew aim at the leaves at SS (sign-off allows
# 60 ps at TT) lets the builder take fewer and smaller buffers. Over two
# placements the buffers above the gates fell from 0.40 and 0.27 mW to
# 0.27 and 0.26 mW at the tree stage, and setup there was no worse than
# with the old settings (run r26, tree trials).
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -max_skew 30 \
    -max_slew 50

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
