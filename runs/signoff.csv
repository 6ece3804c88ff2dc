name,figure,value
tlsu_part,bench_cycles,4578
tlsu_part,bench_lines_per_cycle_miss,0.79
tlsu_part,bench_return_latency_max,8
tlsu_part,bench_rob_entries,64
tlsu_part,bench_rows_in_flight_max,8
tlsu_part,bench_tile_cycles_aligned,8
tlsu_part,bench_tile_cycles_unaligned,16
tlsu_part,cell_area_um2,3887.67
tlsu_part,core_area_um2,10882
tlsu_part,die_area_um2,10882
tlsu_part,excepted_endpoints,0
tlsu_part,exceptions,1
tlsu_part,hold_slack_ns,0.008251
tlsu_part,period_ns,0.909
tlsu_part,power_mw,78.0637
tlsu_part,setup_slack_ns,0.063084
tlsu_part,synth_cells,16133
tlsu_part,timed_endpoints,24626
tlsu_part,wire_length_um,272302
