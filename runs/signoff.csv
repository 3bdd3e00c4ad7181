name,figure,value
hvn_switched,bench_cycles,7091
hvn_switched,bench_input_bytes_per_kcycle,4000
hvn_switched,bench_traffic_end_ns,5670
hvn_switched,bench_traffic_start_ns,3270
hvn_switched,bench_verdict_latency_max_cycles,8
hvn_switched,cell_area_um2,1802.2
hvn_switched,core_area_um2,23671.4
hvn_switched,die_area_um2,24435.6
hvn_switched,excepted_endpoints,0
hvn_switched,exceptions,2
hvn_switched,hold_slack_ns,0.000113
hvn_switched,period_ns,0.8
hvn_switched,power_mw,72.0124
hvn_switched,setup_slack_ns,0.000352
hvn_switched,synth_cells,8276
hvn_switched,timed_endpoints,13298
hvn_switched,wire_length_um,141173
hvn_top,bench_cycles,7091
hvn_top,bench_input_bytes_per_kcycle,4000
hvn_top,bench_traffic_end_ns,5670
hvn_top,bench_traffic_start_ns,3270
hvn_top,bench_verdict_latency_max_cycles,8
hvn_top,cell_area_um2,8163.63
hvn_top,core_area_um2,51358.9
hvn_top,die_area_um2,53374.5
hvn_top,excepted_endpoints,68
hvn_top,exceptions,7
hvn_top,hold_slack_ns,0.008103
hvn_top,max_delays_ns,0.8
hvn_top,period_ns,0.8
hvn_top,power_mw,150.666
hvn_top,setup_slack_ns,0.003271
hvn_top,synth_cells,28688
hvn_top,timed_endpoints,75344
hvn_top,wire_length_um,437357
