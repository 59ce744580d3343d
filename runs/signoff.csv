name,figure,value
amu,bench_evict_stream_ops_per_cycle,1
amu,bench_hit_latency_cycles,8
amu,bench_hot_line_cycles_per_op,4
amu,bench_random_way_ops_per_cycle,0.78
amu,bench_reduce_bytes_per_lane_cycle,4
amu,bench_scalar_ops_per_cycle,1
amu,bench_stride_two_ops_per_cycle,1
amu,cell_area_um2,12687.5
amu,core_area_um2,39424.3
amu,die_area_um2,40338.8
amu,excepted_endpoints,472
amu,exceptions,14
amu,hold_slack_ns,0.003859
amu,max_delays_ns,1.25
amu,period_ns,1.25
amu,power_mw,69.1138
amu,setup_slack_ns,0.021557
amu,synth_cells,74746
amu,timed_endpoints,67564
amu,wire_length_um,648086
amu_eco,bench_evict_stream_ops_per_cycle,1
amu_eco,bench_hit_latency_cycles,8
amu_eco,bench_hot_line_cycles_per_op,4
amu_eco,bench_random_way_ops_per_cycle,0.78
amu_eco,bench_reduce_bytes_per_lane_cycle,4
amu_eco,bench_scalar_ops_per_cycle,1
amu_eco,bench_stride_two_ops_per_cycle,1
amu_eco,cell_area_um2,12694.3
amu_eco,core_area_um2,39424.3
amu_eco,die_area_um2,40338.8
amu_eco,excepted_endpoints,480
amu_eco,exceptions,14
amu_eco,hold_slack_ns,0.002137
amu_eco,max_delays_ns,1.25
amu_eco,period_ns,1.25
amu_eco,power_mw,68.9187
amu_eco,setup_slack_ns,0.005757
amu_eco,synth_cells,74777
amu_eco,timed_endpoints,67550
amu_eco,wire_length_um,655368
