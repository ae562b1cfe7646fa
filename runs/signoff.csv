name,figure,value
dir_bank,bench_invalidation_latency_cycles,10
dir_bank,bench_requests_per_kcycle,1000
dir_bank,cell_area_um2,4220.44
dir_bank,core_area_um2,23828.4
dir_bank,die_area_um2,23828.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.005375
dir_bank,period_ns,1.176
dir_bank,power_mw,36.0217
dir_bank,setup_slack_ns,0.02267
dir_bank,synth_cells,24572
dir_bank,timed_endpoints,13916
dir_bank,wire_length_um,246359
