name,figure,value
sf_slice,bench_cycles,6231
sf_slice,bench_latency_cycles,5
sf_slice,bench_requests_per_clock,4
sf_slice,bench_workload_end_ns,5013.9
sf_slice,bench_workload_start_ns,569.9
sf_slice,cell_area_um2,2877.3
sf_slice,core_area_um2,15945
sf_slice,die_area_um2,16528.1
sf_slice,excepted_endpoints,4
sf_slice,exceptions,4
sf_slice,hold_slack_ns,-0.00735
sf_slice,multicycles,17
sf_slice,period_ns,1.111
sf_slice,power_mw,25.2863
sf_slice,setup_slack_ns,-0.063847
sf_slice,synth_cells,16990
sf_slice,timed_endpoints,9304
sf_slice,wire_length_um,334218
