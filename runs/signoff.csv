name,figure,value
rbc_chip,bench_host_latency_ns_share128,41602
rbc_chip,bench_host_latency_ns_share32,36131
rbc_chip,bench_host_latency_ns_share64,37385
rbc_chip,bench_mbist_cycles,5130
rbc_chip,bench_sweep_pct_share128,30.7
rbc_chip,bench_sweep_pct_share32,18.5
rbc_chip,bench_sweep_pct_share64,21.6
rbc_chip,bench_xor_window_cycles,259
rbc_chip,cell_area_um2,1.01918e+06
rbc_chip,core_area_um2,3.3277e+06
rbc_chip,die_area_um2,6.71954e+06
rbc_chip,excepted_endpoints,6954
rbc_chip,exceptions,20
rbc_chip,hold_slack_ns,0.052384
rbc_chip,max_delays_ns,7
rbc_chip,multicycles,1
rbc_chip,period_ns,7.299
rbc_chip,power_mw,256.657
rbc_chip,setup_slack_ns,0.030231
rbc_chip,synth_cells,37072
rbc_chip,timed_endpoints,78462
rbc_chip,wire_length_um,4.53023e+06
