name,figure,value
dir_bank,bench_invalidation_latency_cycles,10
dir_bank,bench_requests_per_kcycle,1000
dir_bank,cell_area_um2,4221.32
dir_bank,core_area_um2,23828.4
dir_bank,die_area_um2,23828.4
dir_bank,excepted_endpoints,0
dir_bank,exceptions,2
dir_bank,hold_slack_ns,0.004404
dir_bank,period_ns,1.176
dir_bank,power_mw,36.0398
dir_bank,setup_slack_ns,0.021699
dir_bank,synth_cells,24572
dir_bank,timed_endpoints,13916
dir_bank,wire_length_um,246371
dir_bank-b0,bench_invalidation_latency_cycles,10
dir_bank-b0,bench_requests_per_kcycle,1000
dir_bank-b0,cell_area_um2,4239.48
dir_bank-b0,core_area_um2,23828.4
dir_bank-b0,die_area_um2,23828.4
dir_bank-b0,excepted_endpoints,0
dir_bank-b0,exceptions,2
dir_bank-b0,hold_slack_ns,0.00361
dir_bank-b0,period_ns,1.176
dir_bank-b0,power_mw,36.094
dir_bank-b0,setup_slack_ns,0.005756
dir_bank-b0,synth_cells,24572
dir_bank-b0,timed_endpoints,13916
dir_bank-b0,wire_length_um,246396
dir_slice,bench_invalidation_latency_cycles,10
dir_slice,bench_requests_per_kcycle,1000
dir_slice,cell_area_um2,10045.2
dir_slice,core_area_um2,281579
dir_slice,die_area_um2,281579
dir_slice,excepted_endpoints,414
dir_slice,exceptions,23
dir_slice,hold_slack_ns,-0.026526
dir_slice,max_delays_ns,3.528
dir_slice,period_ns,1.176
dir_slice,power_mw,298.431
dir_slice,setup_slack_ns,-0.375349
dir_slice,synth_cells,19272
dir_slice,timed_endpoints,35305
dir_slice,wire_length_um,1.65437e+06
dir_slice-b0,bench_invalidation_latency_cycles,10
dir_slice-b0,bench_requests_per_kcycle,1000
dir_slice-b0,cell_area_um2,10336.7
dir_slice-b0,core_area_um2,281579
dir_slice-b0,die_area_um2,281579
dir_slice-b0,excepted_endpoints,414
dir_slice-b0,exceptions,23
dir_slice-b0,hold_slack_ns,-0.055685
dir_slice-b0,max_delays_ns,3.528
dir_slice-b0,period_ns,1.176
dir_slice-b0,power_mw,299.255
dir_slice-b0,setup_slack_ns,-0.3548
dir_slice-b0,synth_cells,19272
dir_slice-b0,timed_endpoints,35305
dir_slice-b0,wire_length_um,1.64882e+06
