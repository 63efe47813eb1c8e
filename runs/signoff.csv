name,figure,value
dfs_detector-base,bench_frame_period_cycles,320
dfs_detector-base,bench_frames_lost,0
dfs_detector-base,bench_mask_latency_cycles,168
dfs_detector-base,cell_area_um2,11807.9
dfs_detector-base,core_area_um2,33613.3
dfs_detector-base,die_area_um2,34458.1
dfs_detector-base,excepted_endpoints,2298
dfs_detector-base,exceptions,20
dfs_detector-base,hold_slack_ns,-0.035346
dfs_detector-base,max_delays_ns,13
dfs_detector-base,period_ns,1
dfs_detector-base,power_mw,78.3893
dfs_detector-base,setup_slack_ns,0.008383
dfs_detector-base,synth_cells,75591
dfs_detector-base,timed_endpoints,47676
dfs_detector-base,wire_length_um,462660
