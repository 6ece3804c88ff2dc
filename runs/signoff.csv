name,figure,value
tlsu,bench_cycles,5403
tlsu,bench_lines_per_cycle_miss,2
tlsu,bench_return_latency_max,9
tlsu,bench_rob_entries,32
tlsu,bench_rows_in_flight_max,16
tlsu,bench_store_tile_cycles_aligned,8
tlsu,bench_store_tile_cycles_unaligned,16
tlsu,bench_tile_cycles_aligned,8
tlsu,bench_tile_cycles_unaligned,16
tlsu,cell_area_um2,28101.8
tlsu,core_area_um2,158117
tlsu,die_area_um2,159953
tlsu,hold_slack_ns,0.010127
tlsu,period_ns,0.909
tlsu,power_mw,684.768
tlsu,setup_slack_ns,-0.066589
tlsu,synth_cells,107133
tlsu,wire_length_um,2.20377e+06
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
