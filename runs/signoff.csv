name,figure,value
tlr_tile,bench_accept_pct,100
tlr_tile,bench_cycles,4279
tlr_tile,bench_flush_rate,102
tlr_tile,cell_area_um2,3385.07
tlr_tile,core_area_um2,5351.44
tlr_tile,die_area_um2,5703.23
tlr_tile,excepted_endpoints,0
tlr_tile,exceptions,2
tlr_tile,hold_slack_ns,0.006171
tlr_tile,period_ns,0.889
tlr_tile,power_mw,5.44409
tlr_tile,setup_slack_ns,0.0108
tlr_tile,synth_cells,13360
tlr_tile,timed_endpoints,24430
tlr_tile,wire_length_um,139598
