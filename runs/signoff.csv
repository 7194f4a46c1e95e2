name,figure,value
tlr,bench_accept_pct,100
tlr,bench_commit_wait_aclk,217
tlr,bench_cycles,4297
tlr,bench_draw_rate_accept_pct,100
tlr,bench_draw_rate_flush_rate,157
tlr,bench_flush_rate,102
tlr,bench_one_column_accept_pct,100
tlr,bench_one_column_flush_rate,127
tlr,bench_peak_flush_accept_pct,100
tlr,bench_peak_flush_flush_rate,197
tlr,cell_area_um2,8285.45
tlr,core_area_um2,131995
tlr,die_area_um2,133570
tlr,excepted_endpoints,16
tlr,exceptions,3
tlr,hold_slack_ns,0.008471
tlr,period_ns,0.8
tlr,power_mw,133.566
tlr,setup_slack_ns,0.024593
tlr,synth_cells,30275
tlr,timed_endpoints,58030
tlr,wire_length_um,589928
tlr_fix,bench_accept_pct,100
tlr_fix,bench_commit_wait_aclk,217
tlr_fix,bench_cycles,4297
tlr_fix,bench_draw_rate_accept_pct,100
tlr_fix,bench_draw_rate_flush_rate,157
tlr_fix,bench_flush_rate,102
tlr_fix,bench_one_column_accept_pct,100
tlr_fix,bench_one_column_flush_rate,127
tlr_fix,bench_peak_flush_accept_pct,100
tlr_fix,bench_peak_flush_flush_rate,197
tlr_fix,cell_area_um2,8285.45
tlr_fix,core_area_um2,131995
tlr_fix,die_area_um2,133570
tlr_fix,excepted_endpoints,16
tlr_fix,exceptions,3
tlr_fix,hold_slack_ns,0.008471
tlr_fix,period_ns,0.8
tlr_fix,power_mw,133.566
tlr_fix,setup_slack_ns,0.024593
tlr_fix,synth_cells,30275
tlr_fix,timed_endpoints,58030
tlr_fix,wire_length_um,590010
tlr_tile,bench_accept_pct,100
tlr_tile,bench_cycles,4297
tlr_tile,bench_flush_rate,102
tlr_tile,bench_one_column_accept_pct,100
tlr_tile,bench_one_column_flush_rate,127
tlr_tile,cell_area_um2,3458.46
tlr_tile,core_area_um2,5351.44
tlr_tile,die_area_um2,5703.23
tlr_tile,excepted_endpoints,0
tlr_tile,exceptions,2
tlr_tile,hold_slack_ns,0.001032
tlr_tile,period_ns,0.8
tlr_tile,power_mw,4.51649
tlr_tile,setup_slack_ns,0.004857
tlr_tile,synth_cells,13442
tlr_tile,timed_endpoints,24438
tlr_tile,wire_length_um,142460
tlr_tile_fix,bench_accept_pct,100
tlr_tile_fix,bench_cycles,4297
tlr_tile_fix,bench_flush_rate,102
tlr_tile_fix,bench_one_column_accept_pct,100
tlr_tile_fix,bench_one_column_flush_rate,127
tlr_tile_fix,cell_area_um2,3458.46
tlr_tile_fix,core_area_um2,5351.44
tlr_tile_fix,die_area_um2,5703.23
tlr_tile_fix,excepted_endpoints,0
tlr_tile_fix,exceptions,2
tlr_tile_fix,hold_slack_ns,0.000226
tlr_tile_fix,period_ns,0.8
tlr_tile_fix,power_mw,4.51704
tlr_tile_fix,setup_slack_ns,0.004688
tlr_tile_fix,synth_cells,13442
tlr_tile_fix,timed_endpoints,24438
tlr_tile_fix,wire_length_um,142523
