name,figure,value
eor_slice,bench_resolutions_per_cycle,4
eor_slice,bench_resolve_latency_cycles,11
eor_slice,bench_window_latency_cycles,3
eor_slice,cell_area_um2,2101.2
eor_slice,core_area_um2,20858.5
eor_slice,die_area_um2,22560.4
eor_slice,excepted_endpoints,0
eor_slice,exceptions,2
eor_slice,hold_slack_ns,-0.016588
eor_slice,period_ns,0.943
eor_slice,power_mw,83.6001
eor_slice,setup_slack_ns,0.025375
eor_slice,synth_cells,9057
eor_slice,timed_endpoints,12668
eor_slice,wire_length_um,157134
