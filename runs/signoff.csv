name,figure,value
memc,bench_blanking_end_ns,226906
memc,bench_blanking_start_ns,193570
memc,bench_blend_cycles_per_kpixel,1000
memc,bench_block_cycles,186
memc,bench_block_row_cycles,5911
memc,bench_passthrough_end_ns,766982
memc,bench_passthrough_start_ns,358758
memc,bench_sad_lanes,8
memc,bench_workload_end_ns,762382
memc,bench_workload_start_ns,111646
memc,cell_area_um2,1.29464e+06
memc,core_area_um2,3.77663e+06
memc,die_area_um2,3.86233e+06
memc,excepted_endpoints,3138
memc,exceptions,14
memc,hold_slack_ns,0.096571
memc,max_delays_ns,64.999
memc,period_ns,8.333
memc,power_mw,56.445
memc,search_lane_cycles,1488
memc,setup_slack_ns,0.412478
memc,synth_cells,105377
memc,timed_endpoints,48355
memc,wire_length_um,4.03483e+06
