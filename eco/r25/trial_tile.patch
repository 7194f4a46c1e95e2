# ============================================================================
# trial_tile.patch : qualification trial of the fix stage on the tile
# ============================================================================
# Not a release fix: every change keeps the function.
# It names cells and nets of the layouts of commit 93478c1 (run r25,
# section 0) and runs only on a base built at that commit.

# Write pointer bit 0 of the record queue: its AND2 made again as a spare
# NAND2 and a spare inverter.
spare   pointer_nand nand2
spare   pointer_inv  inv2
net     fix_write_ptr0_n
connect pointer_nand/A _08986_
connect pointer_nand/B _09658_
connect pointer_nand/Y fix_write_ptr0_n
connect pointer_inv/A  fix_write_ptr0_n
retire  _21282_
connect pointer_inv/Y  _13439_

# Two of the three hold cells (HB3 hold6588 and HB4 hold6589) on the
# feedthrough from rt_in[1] into the return slot 0's payload bit 1 made
# again as one faster spare buffer. The stage's hold repair must then add
# delay from spares.
spare   payload_buffer buf2
connect payload_buffer/A net6189
retire  hold6588
retire  hold6589
connect payload_buffer/Y net5089

# A net beside the tile's clock trunk: _07997_ runs on M4 on the track next
# to the clock root net clknet_0_clk (0.096 um apart). Its driver, the OR2
# _16178_, made again as a spare NOR2 and a spare inverter, so that the net
# is routed again beside the trunk while the trunk's wiring is held.
spare   trunk_nor nor2
spare   trunk_inv inv2
net     fix_trunk_n
connect trunk_nor/A _07994_
connect trunk_nor/B net95
connect trunk_nor/Y fix_trunk_n
connect trunk_inv/A fix_trunk_n
retire  _16178_
connect trunk_inv/Y _07997_
