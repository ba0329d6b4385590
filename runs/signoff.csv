name,figure,value
slice,bench_chirp_cycles,1024
slice,bench_full_load_end_ns,4392.5
slice,bench_full_load_start_ns,1321.5
slice,bench_idle_end_ns,3942
slice,bench_idle_start_ns,1984.5
slice,bench_lanes,2
slice,bench_latency_cycles,13
slice,bench_short_range_end_ns,4393.5
slice,bench_short_range_start_ns,1322.5
slice,cell_area_um2,4261.75
slice,core_area_um2,20733.1
slice,die_area_um2,20800.6
slice,excepted_endpoints,0
slice,exceptions,3
slice,hold_slack_ns,0.007223
slice,period_ns,1
slice,power_mw,71.5431
slice,setup_slack_ns,0.033037
slice,synth_cells,21548
slice,timed_endpoints,26687
slice,wire_length_um,152591
