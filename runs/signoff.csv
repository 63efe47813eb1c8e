name,figure,value
dfs_detector-base,bench_frame_period_cycles,320
dfs_detector-base,bench_frames_lost,0
dfs_detector-base,bench_mask_latency_cycles,168
dfs_detector-base,cell_area_um2,11591.1
dfs_detector-base,core_area_um2,33613.3
dfs_detector-base,die_area_um2,34458.1
dfs_detector-base,excepted_endpoints,3676
dfs_detector-base,exceptions,32
dfs_detector-base,hold_slack_ns,0.004228
dfs_detector-base,max_delays_ns,13
dfs_detector-base,period_ns,1
dfs_detector-base,power_mw,78.3475
dfs_detector-base,setup_slack_ns,0.007692
dfs_detector-base,synth_cells,74128
dfs_detector-base,timed_endpoints,70295
dfs_detector-base,wire_length_um,498321
dfs_detector-short,bench_frame_period_cycles,320
dfs_detector-short,bench_frames_lost,0
dfs_detector-short,bench_mask_latency_cycles,168
dfs_detector-short,cell_area_um2,11627.3
dfs_detector-short,core_area_um2,30532.1
dfs_detector-short,die_area_um2,31351.3
dfs_detector-short,excepted_endpoints,3676
dfs_detector-short,exceptions,32
dfs_detector-short,hold_slack_ns,0.007756
dfs_detector-short,max_delays_ns,13
dfs_detector-short,period_ns,1
dfs_detector-short,power_mw,78.4236
dfs_detector-short,setup_slack_ns,0.007423
dfs_detector-short,synth_cells,74128
dfs_detector-short,timed_endpoints,70295
dfs_detector-short,wire_length_um,506931
