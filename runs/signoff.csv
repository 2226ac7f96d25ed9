name,figure,value
rbc_chip,bench_host_latency_ns_share128,57221
rbc_chip,bench_host_latency_ns_share32,40479
rbc_chip,bench_host_latency_ns_share64,52049
rbc_chip,bench_mbist_cycles,5130
rbc_chip,bench_rebuild_window_ns,13430
rbc_chip,bench_sweep_pct_share128,31.3
rbc_chip,bench_sweep_pct_share32,18.5
rbc_chip,bench_sweep_pct_share64,24.8
rbc_chip,bench_xor_window_cycles,259
rbc_chip,cell_area_um2,1.00407e+06
rbc_chip,core_area_um2,3.28073e+06
rbc_chip,die_area_um2,6.65306e+06
rbc_chip,excepted_endpoints,7416
rbc_chip,exceptions,18
rbc_chip,hold_slack_ns,0.046753
rbc_chip,max_delays_ns,7
rbc_chip,multicycles,1
rbc_chip,period_ns,7.299
rbc_chip,power_mw,231.93
rbc_chip,setup_slack_ns,0.149877
rbc_chip,synth_cells,38176
rbc_chip,timed_endpoints,80371
rbc_chip,wire_length_um,4.56801e+06
