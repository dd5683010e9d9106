name,figure,value
tas,bench_ahb_wait_states_max,11
tas,bench_hypothesis_tones_per_cycle,24
tas,bench_request_latency_cycles,538
tas,cell_area_um2,1573.69
tas,core_area_um2,88480.2
tas,die_area_um2,88480.2
tas,excepted_endpoints,3374
tas,exceptions,12
tas,hold_slack_ns,0.004848
tas,max_delays_ns,10.8928
tas,period_ns,0.8928
tas,power_mw,157.681
tas,setup_slack_ns,0.019401
tas,synth_cells,7053
tas,timed_endpoints,12552
tas,wire_length_um,239194
tas_eco1,bench_ahb_wait_states_max,11
tas_eco1,bench_hypothesis_tones_per_cycle,24
tas_eco1,bench_request_latency_cycles,539
tas_eco1,cell_area_um2,1607.43
tas_eco1,core_area_um2,88480.2
tas_eco1,die_area_um2,88480.2
tas_eco1,excepted_endpoints,3470
tas_eco1,exceptions,12
tas_eco1,hold_slack_ns,0.004853
tas_eco1,max_delays_ns,10.8928
tas_eco1,period_ns,0.8928
tas_eco1,power_mw,157.773
tas_eco1,setup_slack_ns,0.018742
tas_eco1,synth_cells,7198
tas_eco1,timed_endpoints,12708
tas_eco1,wire_length_um,248693
tas_tile,bench_ahb_wait_states_max,11
tas_tile,bench_hypothesis_tones_per_cycle,24
tas_tile,bench_request_latency_cycles,538
tas_tile,cell_area_um2,3231.07
tas_tile,core_area_um2,5563.26
tas_tile,die_area_um2,5899.65
tas_tile,excepted_endpoints,0
tas_tile,exceptions,1
tas_tile,hold_slack_ns,0.011726
tas_tile,period_ns,0.8928
tas_tile,power_mw,9.91121
tas_tile,setup_slack_ns,0.023804
tas_tile,synth_cells,22309
tas_tile,timed_endpoints,11010
tas_tile,wire_length_um,102318
