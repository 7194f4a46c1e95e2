# ============================================================================
# trial_tile.patch : qualification trial of the fix stage on the tile
# ============================================================================
# Not a release fix: every change keeps the function. It names cells and
# nets of the release layouts (run r26).

# Write pointer bit 0 of the record queue: its AND2 made again as a spare
# NAND2 and a spare inverter.
spare   pointer_nand nand2
spare   pointer_inv  inv2
net     fix_write_ptr0_n
connect pointer_nand/A net99
connect pointer_nand/B _13133_
connect pointer_nand/Y fix_write_ptr0_n
connect pointer_inv/A  fix_write_ptr0_n
retire  _20712_
connect pointer_inv/Y  _13134_

# The two hold cells (HB3 hold5825 and HB2 hold5826) on the feedthrough
# from rt_in[1] into the return slot 0's payload bit 1 made again as one
# faster spare buffer. The stage's hold repair must then add delay from
# spares.
spare   payload_buffer buf2
connect payload_buffer/A net1910
retire  hold5825
retire  hold5826
connect payload_buffer/Y net4544

# A net beside the tile's clock trunk: _09748_ runs on M4 on the track next
# to the clock root net clknet_0_clk (0.096 um apart, 0.111 um of parallel
# run). Its driver, the AND2 remap3116, made again as a spare NAND2 and a
# spare inverter, so that the net is routed again beside the trunk while
# the trunk's wiring is held.
spare   trunk_nand nand2
spare   trunk_inv  inv2
net     fix_trunk_n
connect trunk_nand/A net2952
connect trunk_nand/B _09746_
connect trunk_nand/Y fix_trunk_n
connect trunk_inv/A  fix_trunk_n
retire  remap3116
connect trunk_inv/Y  _09748_
