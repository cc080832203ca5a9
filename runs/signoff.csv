name,figure,value
memc,bench_blanking_end_ns,226356
memc,bench_blanking_start_ns,193020
memc,bench_blend_cycles_per_kpixel,1000
memc,bench_block_cycles,186
memc,bench_block_row_cycles,5911
memc,bench_passthrough_end_ns,766224
memc,bench_passthrough_start_ns,358491
memc,bench_sad_lanes,8
memc,bench_workload_end_ns,763482
memc,bench_workload_start_ns,111380
memc,cell_area_um2,1.26126e+06
memc,core_area_um2,3.47509e+06
memc,die_area_um2,3.55732e+06
memc,excepted_endpoints,3316
memc,exceptions,14
memc,hold_slack_ns,-0.075609
memc,max_delays_ns,64.999
memc,period_ns,8.333
memc,power_mw,67.9489
memc,search_lane_cycles,1488
memc,setup_slack_ns,-1.04956
memc,synth_cells,105203
memc,timed_endpoints,48064
memc,wire_length_um,4.25604e+06
