name,figure,value
rbc_chip,bench_mbist_cycles,5130
rbc_chip,bench_xor_window_cycles,259
rbc_chip,cell_area_um2,994534
rbc_chip,core_area_um2,3.06739e+06
rbc_chip,die_area_um2,6.34651e+06
rbc_chip,excepted_endpoints,6392
rbc_chip,exceptions,20
rbc_chip,hold_slack_ns,-0.107533
rbc_chip,max_delays_ns,7
rbc_chip,multicycles,1
rbc_chip,period_ns,7.299
rbc_chip,power_mw,248.635
rbc_chip,setup_slack_ns,-0.62988
rbc_chip,synth_cells,37147
rbc_chip,timed_endpoints,77697
rbc_chip,wire_length_um,4.45362e+06
