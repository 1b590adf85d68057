name,figure,value
sfrx_chip,bench_link_mwps,50
sfrx_chip,bench_retry_latency_cycles,13.6
sfrx_chip,bench_window_from_ns,26120
sfrx_chip,bench_window_to_ns,56120
sfrx_chip,cell_area_um2,641167
sfrx_chip,core_area_um2,4.85951e+06
sfrx_chip,die_area_um2,9.03604e+06
sfrx_chip,excepted_endpoints,12268
sfrx_chip,exceptions,18
sfrx_chip,hold_slack_ns,0.054571
sfrx_chip,max_delays_ns,59.434
sfrx_chip,multicycles,3
sfrx_chip,period_ns,9.434
sfrx_chip,power_mw,113.829
sfrx_chip,setup_slack_ns,0.220427
sfrx_chip,synth_cells,27063
sfrx_chip,timed_endpoints,49747
sfrx_chip,wire_length_um,2.45085e+06
sfrx_chip_c10,bench_link_mwps,50
sfrx_chip_c10,bench_retry_latency_cycles,13.61
sfrx_chip_c10,bench_window_from_ns,31300
sfrx_chip_c10,bench_window_to_ns,61300
sfrx_chip_c10,cell_area_um2,738624
sfrx_chip_c10,core_area_um2,6.0149e+06
sfrx_chip_c10,die_area_um2,1.05885e+07
sfrx_chip_c10,excepted_endpoints,13604
sfrx_chip_c10,exceptions,18
sfrx_chip_c10,hold_slack_ns,0.050805
sfrx_chip_c10,max_delays_ns,59.434
sfrx_chip_c10,multicycles,3
sfrx_chip_c10,period_ns,9.434
sfrx_chip_c10,power_mw,117.398
sfrx_chip_c10,setup_slack_ns,0.251792
sfrx_chip_c10,synth_cells,30857
sfrx_chip_c10,timed_endpoints,56471
sfrx_chip_c10,wire_length_um,3.05876e+06
