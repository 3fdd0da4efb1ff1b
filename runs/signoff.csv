name,figure,value
sf_slice,bench_cycles,6231
sf_slice,bench_latency_cycles,5
sf_slice,bench_requests_per_clock,4
sf_slice,bench_workload_end_ns,5013.9
sf_slice,bench_workload_start_ns,569.9
sf_slice,cell_area_um2,3168.22
sf_slice,core_area_um2,15945
sf_slice,die_area_um2,16528.1
sf_slice,excepted_endpoints,4
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.006197
sf_slice,multicycles,17
sf_slice,period_ns,1.111
sf_slice,power_mw,25.4783
sf_slice,setup_slack_ns,0.002418
sf_slice,synth_cells,16990
sf_slice,timed_endpoints,9304
sf_slice,wire_length_um,341258
sf_top,bench_cycles,6231
sf_top,bench_latency_cycles,5
sf_top,bench_requests_per_clock,4
sf_top,bench_workload_end_ns,5013.9
sf_top,bench_workload_start_ns,569.9
sf_top,cell_area_um2,3096.38
sf_top,core_area_um2,164559
sf_top,die_area_um2,166719
sf_top,excepted_endpoints,182
sf_top,exceptions,8
sf_top,hold_slack_ns,0.006844
sf_top,max_delays_ns,1
sf_top,multicycles,17
sf_top,period_ns,1.111
sf_top,power_mw,215.06
sf_top,setup_slack_ns,0.035714
sf_top,synth_cells,14175
sf_top,timed_endpoints,11787
sf_top,wire_length_um,331814
