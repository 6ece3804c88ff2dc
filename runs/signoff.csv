name,figure,value
tlsu_part,bench_cycles,5403
tlsu_part,bench_lines_per_cycle_miss,2
tlsu_part,bench_return_latency_max,9
tlsu_part,bench_rob_entries,32
tlsu_part,bench_rows_in_flight_max,16
tlsu_part,bench_store_tile_cycles_aligned,8
tlsu_part,bench_store_tile_cycles_unaligned,16
tlsu_part,bench_tile_cycles_aligned,8
tlsu_part,bench_tile_cycles_unaligned,16
tlsu_part,cell_area_um2,3784.55
tlsu_part,core_area_um2,10088.9
tlsu_part,die_area_um2,10088.9
tlsu_part,excepted_endpoints,0
tlsu_part,exceptions,1
tlsu_part,hold_slack_ns,0.005773
tlsu_part,period_ns,0.909
tlsu_part,power_mw,79.0211
tlsu_part,setup_slack_ns,0.032434
tlsu_part,synth_cells,14597
tlsu_part,timed_endpoints,21286
tlsu_part,wire_length_um,372823
