name,figure,value
abg_tile,bench_ds_latency_cycles,8
abg_tile,bench_lanes,16
abg_tile,bench_pass_cycles,8192
abg_tile,cell_area_um2,17711.3
abg_tile,core_area_um2,59481.7
abg_tile,die_area_um2,61639.1
abg_tile,excepted_endpoints,272
abg_tile,exceptions,18
abg_tile,hold_slack_ns,0.005151
abg_tile,max_delays_ns,16.111
abg_tile,pass_throughput,1
abg_tile,period_ns,1.111
abg_tile,power_mw,148.106
abg_tile,setup_slack_ns,0.010313
abg_tile,synth_cells,133653
abg_tile,timed_endpoints,44386
abg_tile,wire_length_um,783448
abg_tile_1ghz,bench_ds_latency_cycles,8
abg_tile_1ghz,bench_lanes,16
abg_tile_1ghz,bench_pass_cycles,8192
abg_tile_1ghz,cell_area_um2,13099.7
abg_tile_1ghz,core_area_um2,49031.7
abg_tile_1ghz,die_area_um2,50993.1
abg_tile_1ghz,excepted_endpoints,20756
abg_tile_1ghz,exceptions,17
abg_tile_1ghz,hold_slack_ns,0.004066
abg_tile_1ghz,max_delays_ns,16
abg_tile_1ghz,pass_throughput,1
abg_tile_1ghz,period_ns,1
abg_tile_1ghz,power_mw,150.432
abg_tile_1ghz,setup_slack_ns,0.002842
abg_tile_1ghz,synth_cells,84021
abg_tile_1ghz,timed_endpoints,53956
abg_tile_1ghz,wire_length_um,490573
abg_tile_compact,bench_ds_latency_cycles,8
abg_tile_compact,bench_lanes,16
abg_tile_compact,bench_pass_cycles,8192
abg_tile_compact,cell_area_um2,12925.2
abg_tile_compact,core_area_um2,48951.5
abg_tile_compact,die_area_um2,50911
abg_tile_compact,excepted_endpoints,272
abg_tile_compact,exceptions,18
abg_tile_compact,hold_slack_ns,0.005675
abg_tile_compact,max_delays_ns,16.111
abg_tile_compact,pass_throughput,1
abg_tile_compact,period_ns,1.111
abg_tile_compact,power_mw,135.132
abg_tile_compact,setup_slack_ns,0.036987
abg_tile_compact,synth_cells,83883
abg_tile_compact,timed_endpoints,43612
abg_tile_compact,wire_length_um,484944
abg_tile_v1eco,bench_ds_latency_cycles,8
abg_tile_v1eco,bench_lanes,16
abg_tile_v1eco,bench_pass_cycles,8192
abg_tile_v1eco,cell_area_um2,17711.3
abg_tile_v1eco,core_area_um2,59481.7
abg_tile_v1eco,die_area_um2,61639.1
abg_tile_v1eco,excepted_endpoints,272
abg_tile_v1eco,exceptions,18
abg_tile_v1eco,hold_slack_ns,0.005346
abg_tile_v1eco,max_delays_ns,16.111
abg_tile_v1eco,pass_throughput,1
abg_tile_v1eco,period_ns,1.111
abg_tile_v1eco,power_mw,148.107
abg_tile_v1eco,setup_slack_ns,0.010549
abg_tile_v1eco,synth_cells,133653
abg_tile_v1eco,timed_endpoints,44386
abg_tile_v1eco,wire_length_um,783452
