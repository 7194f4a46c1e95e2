# Sign-off limits of the top level (tlr), as the specification sets them,
# at the 1.25 GHz speed grade (release 2.0).
kind = "block"
kit = "asap7"
cells = 58000                 # twice the top's own synthesised size of 29,017 cells, which
                              # replaces the estimate of 15,000 (four landing FIFOs of the
                              # two-slot return bus)

[limits]
ir_drop_pct = 2.4             # the top's share of the 3% per rail: its supply to the tile pins;
                              # the tile takes 0.6% inside

[routing]
top_layer = "M7"              # top signals up to M7; M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # 3 mW per SRAM assumed for analysis

[[timing.clock]]              # core clock, 1.25 GHz at SS 0.63 V 100 C; releases 1.0 to 1.2
name = "clk"                  # were closed at 1.125 GHz
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]              # AXI4-Lite clock, 625 MHz, clk divided 2:1
name = "aclk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]              # scan shift at 100 MHz
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]               # primitive interface: 400 ps outside, both directions
name = "prim_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]               # strip interface: 355 ps outside, both directions
name = "strip_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]               # AXI4-Lite: 890 ps in and out, against aclk
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[goal]]                      # one primitive accepted every cycle in the workload run
figure = "bench_accept_pct"
min = 100

[[goal]]                      # the same, with a new draw every ten primitives
figure = "bench_draw_rate_accept_pct"
min = 100

[[goal]]                      # the same, with the records of one column only
figure = "bench_one_column_accept_pct"
min = 100

[[goal]]                      # the same at the flush-rate limit: run peak_flush, primitives up
figure = "bench_peak_flush_accept_pct"   # to 16 bands tall, records flushed at 1.9 to 2
min = 100                     # a cycle on average

[[goal]]                      # run peak_flush reaches the flush-rate limit: at least
figure = "bench_peak_flush_flush_rate"   # 190 records per 100 cycles
min = 190

[[goal]]                      # block outline: four columns of four tiles at the 62% outline
figure = "die_area_um2"       # (83.5 x 69.6 um), 8 um channels, a 49.68 um top strip
max = 135500
