name,figure,value
nat64_slice,bench_cycles,12000
nat64_slice,bench_headers_per_kcycle,999.8
nat64_slice,bench_idle_latency_cycles,15
nat64_slice,bench_inbound_heavy_headers_per_kcycle,990.5
nat64_slice,bench_one_slice_headers_per_kcycle,573.2
nat64_slice,bench_tracking_depth,10
nat64_slice,cell_area_um2,4894.49
nat64_slice,core_area_um2,15778.7
nat64_slice,die_area_um2,15856.2
nat64_slice,excepted_endpoints,0
nat64_slice,exceptions,2
nat64_slice,hold_slack_ns,0.002854
nat64_slice,period_ns,1.111
nat64_slice,power_mw,39.0655
nat64_slice,setup_slack_ns,0.020732
nat64_slice,synth_cells,20981
nat64_slice,timed_endpoints,23308
nat64_slice,wire_length_um,286198
