# ============================================================================
# trial_tile.patch : qualification trial of the fix stage on the tile
# ============================================================================
# Not a release fix: every change keeps the function.

# Write pointer bit 0 of the record queue: its AND2 made again as a spare
# NAND2 and a spare inverter. Its input _08986_ runs beside the clock root
# net clknet_0_clk on M4.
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
retire  hold4938
retire  hold4939
connect payload_buffer/Y net4002
