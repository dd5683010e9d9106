name,figure,value
tas,bench_ahb_wait_states_max,10
tas,bench_hypothesis_tones_per_cycle,24
tas,bench_request_latency_cycles,539
tas,cell_area_um2,1741.84
tas,core_area_um2,88480.2
tas,die_area_um2,88480.2
tas,excepted_endpoints,3470
tas,exceptions,12
tas,hold_slack_ns,0.014083
tas,max_delays_ns,10.8333
tas,period_ns,0.8333
tas,power_mw,139.679
tas,setup_slack_ns,0.023224
tas,synth_cells,6549
tas,timed_endpoints,12744
tas,wire_length_um,213270
tas_tile,bench_ahb_wait_states_max,10
tas_tile,bench_hypothesis_tones_per_cycle,24
tas_tile,bench_request_latency_cycles,539
tas_tile,cell_area_um2,3329.46
tas_tile,core_area_um2,5563.26
tas_tile,die_area_um2,5899.65
tas_tile,excepted_endpoints,0
tas_tile,exceptions,1
tas_tile,hold_slack_ns,0.013708
tas_tile,period_ns,0.8333
tas_tile,power_mw,10.4908
tas_tile,setup_slack_ns,0.022473
tas_tile,synth_cells,22986
tas_tile,timed_endpoints,11047
tas_tile,wire_length_um,100883
