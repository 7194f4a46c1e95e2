# ============================================================================
# trial_tile.patch : qualification trial of the fix stage on the tile
# ============================================================================
# Not a release fix: every change keeps the function.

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

# The two hold cells HB3 on the feedthrough from rt_in[1] into the return
# slot 0's payload bit 1 made again as one faster spare buffer. The stage's
# hold repair must then add delay from spares.
spare   payload_buffer buf2
connect payload_buffer/A net1836
retire  hold6276
retire  hold6277
connect payload_buffer/Y net4851

# A net beside the tile's clock trunk: _07495_ runs on M4 on the track next
# to the clock root net clknet_0_clk (0.096 um apart). Its driver, the XOR2
# _15702_, made again as a spare XOR2, so that the net is routed again
# beside the trunk while the trunk's wiring is held.
spare   trunk_xor xor2
connect trunk_xor/A _02687_
connect trunk_xor/B _07494_
retire  _15702_
connect trunk_xor/Y _07495_
