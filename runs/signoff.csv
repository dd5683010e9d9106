name,figure,value
tas,bench_ahb_wait_states_max,10
tas,bench_hypothesis_tones_per_cycle,24
tas,bench_request_latency_cycles,539
tas,cell_area_um2,1772.18
tas,core_area_um2,88480.2
tas,die_area_um2,88480.2
tas,excepted_endpoints,3470
tas,exceptions,12
tas,hold_slack_ns,0.00855
tas,max_delays_ns,10.8333
tas,period_ns,0.8333
tas,power_mw,169.93
tas,setup_slack_ns,0.021037
tas,synth_cells,7223
tas,timed_endpoints,12708
tas,wire_length_um,253590
tas_eco2,bench_ahb_wait_states_max,10
tas_eco2,bench_hypothesis_tones_per_cycle,24
tas_eco2,bench_request_latency_cycles,539
tas_eco2,cell_area_um2,1772.18
tas_eco2,core_area_um2,88480.2
tas_eco2,die_area_um2,88480.2
tas_eco2,excepted_endpoints,3470
tas_eco2,exceptions,12
tas_eco2,hold_slack_ns,0.00855
tas_eco2,max_delays_ns,10.8333
tas_eco2,period_ns,0.8333
tas_eco2,power_mw,169.93
tas_eco2,setup_slack_ns,0.021225
tas_eco2,synth_cells,7347
tas_eco2,timed_endpoints,12708
tas_eco2,wire_length_um,253714
tas_tile,bench_ahb_wait_states_max,10
tas_tile,bench_hypothesis_tones_per_cycle,24
tas_tile,bench_request_latency_cycles,539
tas_tile,cell_area_um2,3344.49
tas_tile,core_area_um2,5563.26
tas_tile,die_area_um2,5899.65
tas_tile,excepted_endpoints,0
tas_tile,exceptions,1
tas_tile,hold_slack_ns,0.012599
tas_tile,period_ns,0.8333
tas_tile,power_mw,11.1254
tas_tile,setup_slack_ns,0.023752
tas_tile,synth_cells,23801
tas_tile,timed_endpoints,11010
tas_tile,wire_length_um,102057
