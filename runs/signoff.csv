name,figure,value
nat64_engine,bench_cycles,12000
nat64_engine,bench_headers_per_kcycle,999.8
nat64_engine,bench_idle_latency_cycles,15
nat64_engine,bench_inbound_heavy_headers_per_kcycle,990.5
nat64_engine,bench_one_slice_headers_per_kcycle,574
nat64_engine,bench_tracking_depth,10
nat64_engine,cell_area_um2,7853.74
nat64_engine,core_area_um2,96165.4
nat64_engine,die_area_um2,96377.4
nat64_engine,excepted_endpoints,4156
nat64_engine,exceptions,14
nat64_engine,hold_slack_ns,0.00912
nat64_engine,max_delays_ns,11.111
nat64_engine,period_ns,1.111
nat64_engine,power_mw,220.978
nat64_engine,setup_slack_ns,0.025411
nat64_engine,synth_cells,31168
nat64_engine,throughput_margin_per_kcycle,49.8
nat64_engine,timed_endpoints,46973
nat64_engine,wire_length_um,611988
nat64_engine_b0,bench_cycles,12000
nat64_engine_b0,bench_headers_per_kcycle,999.8
nat64_engine_b0,bench_idle_latency_cycles,15
nat64_engine_b0,bench_inbound_heavy_headers_per_kcycle,990.5
nat64_engine_b0,bench_one_slice_headers_per_kcycle,574
nat64_engine_b0,bench_tracking_depth,10
nat64_engine_b0,cell_area_um2,7853.79
nat64_engine_b0,core_area_um2,96165.4
nat64_engine_b0,die_area_um2,96377.4
nat64_engine_b0,excepted_endpoints,4156
nat64_engine_b0,exceptions,14
nat64_engine_b0,hold_slack_ns,0.006072
nat64_engine_b0,max_delays_ns,11.111
nat64_engine_b0,period_ns,1.111
nat64_engine_b0,power_mw,220.979
nat64_engine_b0,setup_slack_ns,0.025411
nat64_engine_b0,synth_cells,31168
nat64_engine_b0,throughput_margin_per_kcycle,49.8
nat64_engine_b0,timed_endpoints,46973
nat64_engine_b0,wire_length_um,611988
nat64_slice,bench_slice_latency_cycles,6
nat64_slice,bench_slice_requests_per_kcycle,265.9
nat64_slice,bench_workload_end_ns,18077.1
nat64_slice,cell_area_um2,4624.13
nat64_slice,core_area_um2,15778.7
nat64_slice,die_area_um2,15856.2
nat64_slice,excepted_endpoints,0
nat64_slice,exceptions,2
nat64_slice,hold_slack_ns,0.007926
nat64_slice,period_ns,1.111
nat64_slice,power_mw,39.0929
nat64_slice,setup_slack_ns,0.014926
nat64_slice,synth_cells,20981
nat64_slice,timed_endpoints,23308
nat64_slice,wire_length_um,278730
nat64_slice_b0,bench_slice_latency_cycles,6
nat64_slice_b0,bench_slice_requests_per_kcycle,265.9
nat64_slice_b0,bench_workload_end_ns,18077.1
nat64_slice_b0,cell_area_um2,4624.13
nat64_slice_b0,core_area_um2,15778.7
nat64_slice_b0,die_area_um2,15856.2
nat64_slice_b0,excepted_endpoints,0
nat64_slice_b0,exceptions,2
nat64_slice_b0,hold_slack_ns,0.005371
nat64_slice_b0,period_ns,1.111
nat64_slice_b0,power_mw,39.0932
nat64_slice_b0,setup_slack_ns,0.014926
nat64_slice_b0,synth_cells,20981
nat64_slice_b0,timed_endpoints,23308
nat64_slice_b0,wire_length_um,278730
