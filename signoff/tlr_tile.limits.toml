# Sign-off limits of the tile partition (tlr_tile), as the specification sets them,
# at the 1.25 GHz speed grade (release 2.0).
kind = "block"
kit = "asap7"
cells = 27000                 # twice the tile's synthesised size of 13,360 cells at PFIFO_DEPTH 6,
                              # which replaces the estimate of 24,000

[limits]
ir_drop_pct = 0.6             # the tile's share of the 3% per rail: its pins to its rails;
                              # the top takes 2.4% from its supply to the tile pins

[routing]
top_layer = "M6"              # the tile uses M1 to M6
top_supply_layer = "M6"

[[timing.clock]]              # core clock, 1.25 GHz at SS 0.63 V 100 C; releases 1.0 to 1.2
name = "clk"                  # were closed at 1.125 GHz
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]              # scan shift at 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]                      # outline at the 62% utilisation of the specification:
figure = "die_area_um2"       # routed cell area 3,385 um2 / 0.62 = 5,460 um2 of core, plus
max = 5815                    # a ring of 355 um2 between core and die
