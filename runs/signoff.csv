name,figure,value
sfrx_chip,bench_link_mwps,50
sfrx_chip,bench_retry_latency_cycles,13.6
sfrx_chip,bench_window_from_ns,26070
sfrx_chip,bench_window_to_ns,56070
sfrx_chip,cell_area_um2,621764
sfrx_chip,core_area_um2,4.85951e+06
sfrx_chip,die_area_um2,9.03604e+06
sfrx_chip,excepted_endpoints,12632
sfrx_chip,exceptions,18
sfrx_chip,hold_slack_ns,0.079619
sfrx_chip,max_delays_ns,59.434
sfrx_chip,multicycles,3
sfrx_chip,period_ns,9.434
sfrx_chip,power_mw,112.878
sfrx_chip,setup_slack_ns,0.284245
sfrx_chip,synth_cells,27185
sfrx_chip,timed_endpoints,49734
sfrx_chip,wire_length_um,2.37684e+06
