# Sign-off limits of the tile partition (tlr_tile), from the statement of work.
kind = "block"
kit = "asap7"
cells = 48000                 # twice the estimate of 24,000 cells per tile

[limits]
ir_drop_pct = 3               # IR drop at most 3% per rail

[routing]
top_layer = "M6"              # the tile uses M1 to M6
top_supply_layer = "M6"

[[timing.clock]]              # core clock, 1.125 GHz at SS 0.63 V 100 C
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]              # scan shift at 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
