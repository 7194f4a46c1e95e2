name,figure,value
tlr,bench_accept_pct,100
tlr,bench_commit_wait_aclk,217
tlr,bench_cycles,4279
tlr,bench_draw_rate_accept_pct,100
tlr,bench_draw_rate_flush_rate,157
tlr,bench_flush_rate,102
tlr,bench_one_column_accept_pct,100
tlr,bench_one_column_flush_rate,148
tlr,bench_peak_flush_accept_pct,100
tlr,bench_peak_flush_flush_rate,197
tlr,cell_area_um2,7905.32
tlr,core_area_um2,131995
tlr,die_area_um2,133570
tlr,excepted_endpoints,16
tlr,exceptions,3
tlr,hold_slack_ns,0.005501
tlr,period_ns,0.889
tlr,power_mw,146.341
tlr,setup_slack_ns,0.011145
tlr,synth_cells,28997
tlr,timed_endpoints,57798
tlr,wire_length_um,591912
tlr-eco1,bench_accept_pct,100
tlr-eco1,bench_commit_wait_aclk,217
tlr-eco1,bench_cycles,4297
tlr-eco1,bench_draw_rate_accept_pct,100
tlr-eco1,bench_draw_rate_flush_rate,157
tlr-eco1,bench_flush_rate,102
tlr-eco1,bench_one_column_accept_pct,100
tlr-eco1,bench_one_column_flush_rate,148
tlr-eco1,bench_peak_flush_accept_pct,100
tlr-eco1,bench_peak_flush_flush_rate,197
tlr-eco1,cell_area_um2,7932.13
tlr-eco1,core_area_um2,131995
tlr-eco1,die_area_um2,133570
tlr-eco1,excepted_endpoints,16
tlr-eco1,exceptions,3
tlr-eco1,hold_slack_ns,0.005459
tlr-eco1,period_ns,0.889
tlr-eco1,power_mw,146.232
tlr-eco1,setup_slack_ns,0.006885
tlr-eco1,synth_cells,29127
tlr-eco1,timed_endpoints,57934
tlr-eco1,wire_length_um,598040
tlr_tile,bench_accept_pct,100
tlr_tile,bench_cycles,4279
tlr_tile,bench_flush_rate,102
tlr_tile,cell_area_um2,3385.26
tlr_tile,core_area_um2,5351.44
tlr_tile,die_area_um2,5703.23
tlr_tile,excepted_endpoints,0
tlr_tile,exceptions,2
tlr_tile,hold_slack_ns,0.00574
tlr_tile,period_ns,0.889
tlr_tile,power_mw,5.4437
tlr_tile,setup_slack_ns,0.008208
tlr_tile,synth_cells,13360
tlr_tile,timed_endpoints,24430
tlr_tile,wire_length_um,139456
