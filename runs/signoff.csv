name,figure,value
orthosie,bench_chirp_cycles,1024
orthosie,bench_full_load_end_ns,4392.5
orthosie,bench_full_load_start_ns,1321.5
orthosie,bench_idle_end_ns,3942
orthosie,bench_idle_start_ns,1984.5
orthosie,bench_lanes,2
orthosie,bench_latency_cycles,13
orthosie,bench_short_range_end_ns,4393.5
orthosie,bench_short_range_start_ns,1322.5
orthosie,cell_area_um2,2258.47
orthosie,chirp_cycles_times_lanes,2048
orthosie,core_area_um2,108154
orthosie,die_area_um2,113426
orthosie,excepted_endpoints,8
orthosie,exceptions,8
orthosie,hold_slack_ns,0.011704
orthosie,max_delays_ns,2.25
orthosie,period_ns,1
orthosie,power_mw,308.959
orthosie,setup_slack_ns,0.024471
orthosie,synth_cells,8360
orthosie,timed_endpoints,17110
orthosie,wire_length_um,497360
orthosie-alarm,bench_chirp_cycles,1024
orthosie-alarm,bench_full_load_end_ns,4392.5
orthosie-alarm,bench_full_load_start_ns,1321.5
orthosie-alarm,bench_lanes,2
orthosie-alarm,bench_latency_cycles,13
orthosie-alarm,bench_short_range_end_ns,4393.5
orthosie-alarm,bench_short_range_start_ns,1322.5
orthosie-alarm,cell_area_um2,2349.41
orthosie-alarm,chirp_cycles_times_lanes,2048
orthosie-alarm,core_area_um2,108154
orthosie-alarm,die_area_um2,113426
orthosie-alarm,excepted_endpoints,8
orthosie-alarm,exceptions,8
orthosie-alarm,hold_slack_ns,0.011763
orthosie-alarm,max_delays_ns,2.25
orthosie-alarm,period_ns,1
orthosie-alarm,power_mw,309.203
orthosie-alarm,setup_slack_ns,0.020583
orthosie-alarm,synth_cells,8887
orthosie-alarm,timed_endpoints,17642
orthosie-alarm,wire_length_um,504957
slice,bench_chirp_cycles,1024
slice,bench_full_load_end_ns,4392.5
slice,bench_full_load_start_ns,1321.5
slice,bench_idle_end_ns,3942
slice,bench_idle_start_ns,1984.5
slice,bench_lanes,2
slice,bench_latency_cycles,13
slice,bench_short_range_end_ns,4393.5
slice,bench_short_range_start_ns,1322.5
slice,cell_area_um2,4022.21
slice,core_area_um2,20733.1
slice,die_area_um2,20800.6
slice,excepted_endpoints,0
slice,exceptions,3
slice,hold_slack_ns,0.010266
slice,period_ns,1
slice,power_mw,71.1383
slice,setup_slack_ns,0.047679
slice,synth_cells,21548
slice,timed_endpoints,26687
slice,wire_length_um,163620
