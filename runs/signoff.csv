name,figure,value
dfs_detector-base,bench_frame_period_cycles,320
dfs_detector-base,bench_frames_lost,0
dfs_detector-base,bench_mask_latency_cycles,168
dfs_detector-base,cell_area_um2,11381.9
dfs_detector-base,core_area_um2,33613.3
dfs_detector-base,die_area_um2,34458.1
dfs_detector-base,excepted_endpoints,2306
dfs_detector-base,exceptions,22
dfs_detector-base,hold_slack_ns,0.00268
dfs_detector-base,max_delays_ns,13
dfs_detector-base,period_ns,1
dfs_detector-base,power_mw,78.2632
dfs_detector-base,setup_slack_ns,0.017484
dfs_detector-base,synth_cells,74129
dfs_detector-base,timed_endpoints,46469
dfs_detector-base,wire_length_um,488309
dfs_detector-short,bench_frame_period_cycles,320
dfs_detector-short,bench_frames_lost,0
dfs_detector-short,bench_mask_latency_cycles,168
dfs_detector-short,cell_area_um2,11376.1
dfs_detector-short,core_area_um2,30532.1
dfs_detector-short,die_area_um2,31351.3
dfs_detector-short,excepted_endpoints,2306
dfs_detector-short,exceptions,22
dfs_detector-short,hold_slack_ns,0.0066
dfs_detector-short,max_delays_ns,13
dfs_detector-short,period_ns,1
dfs_detector-short,power_mw,78.3235
dfs_detector-short,setup_slack_ns,0.006035
dfs_detector-short,synth_cells,74129
dfs_detector-short,timed_endpoints,46469
dfs_detector-short,wire_length_um,500192
