name,figure,value
rbc_chip,bench_host_latency_ns_share128,48263
rbc_chip,bench_host_latency_ns_share32,32924
rbc_chip,bench_host_latency_ns_share64,32217
rbc_chip,bench_mbist_cycles,5130
rbc_chip,bench_rebuild_window_ns,13427
rbc_chip,bench_sweep_pct_share128,27.7
rbc_chip,bench_sweep_pct_share32,18.4
rbc_chip,bench_sweep_pct_share64,27.9
rbc_chip,bench_xor_window_cycles,259
rbc_chip,cell_area_um2,1.00406e+06
rbc_chip,core_area_um2,3.28073e+06
rbc_chip,die_area_um2,6.65306e+06
rbc_chip,excepted_endpoints,7416
rbc_chip,exceptions,18
rbc_chip,hold_slack_ns,0.046738
rbc_chip,max_delays_ns,7
rbc_chip,multicycles,1
rbc_chip,period_ns,7.299
rbc_chip,power_mw,231.938
rbc_chip,setup_slack_ns,0.113074
rbc_chip,synth_cells,38176
rbc_chip,timed_endpoints,80371
rbc_chip,wire_length_um,4.56789e+06
