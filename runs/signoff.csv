name,figure,value
hvn_switched,bench_cycles,7091
hvn_switched,bench_input_bytes_per_kcycle,4000
hvn_switched,bench_traffic_end_ns,5670
hvn_switched,bench_traffic_start_ns,3270
hvn_switched,bench_verdict_latency_max_cycles,8
hvn_switched,cell_area_um2,1786.75
hvn_switched,core_area_um2,23671.4
hvn_switched,die_area_um2,24435.6
hvn_switched,excepted_endpoints,0
hvn_switched,exceptions,2
hvn_switched,hold_slack_ns,0.008368
hvn_switched,period_ns,0.8
hvn_switched,power_mw,91.8313
hvn_switched,setup_slack_ns,0.002772
hvn_switched,synth_cells,8229
hvn_switched,timed_endpoints,13270
hvn_switched,wire_length_um,142787
hvn_switched_eco,bench_cycles,7091
hvn_switched_eco,bench_input_bytes_per_kcycle,4000
hvn_switched_eco,bench_traffic_end_ns,5670
hvn_switched_eco,bench_traffic_start_ns,3270
hvn_switched_eco,bench_verdict_latency_max_cycles,8
hvn_switched_eco,cell_area_um2,1786.75
hvn_switched_eco,core_area_um2,23671.4
hvn_switched_eco,die_area_um2,24435.6
hvn_switched_eco,excepted_endpoints,0
hvn_switched_eco,exceptions,2
hvn_switched_eco,hold_slack_ns,0.008659
hvn_switched_eco,period_ns,0.8
hvn_switched_eco,power_mw,91.8328
hvn_switched_eco,setup_slack_ns,0.004484
hvn_switched_eco,synth_cells,8251
hvn_switched_eco,timed_endpoints,13278
hvn_switched_eco,wire_length_um,143169
hvn_top,bench_cycles,7091
hvn_top,bench_input_bytes_per_kcycle,4000
hvn_top,bench_traffic_end_ns,5670
hvn_top,bench_traffic_start_ns,3270
hvn_top,bench_verdict_latency_max_cycles,8
hvn_top,cell_area_um2,8201.6
hvn_top,core_area_um2,51358.9
hvn_top,die_area_um2,53374.5
hvn_top,excepted_endpoints,68
hvn_top,exceptions,7
hvn_top,hold_slack_ns,0.005383
hvn_top,max_delays_ns,0.8
hvn_top,period_ns,0.8
hvn_top,power_mw,191.147
hvn_top,setup_slack_ns,0.008369
hvn_top,synth_cells,28527
hvn_top,timed_endpoints,75296
hvn_top,wire_length_um,443707
hvn_top_eco,bench_cycles,7091
hvn_top_eco,bench_input_bytes_per_kcycle,4000
hvn_top_eco,bench_traffic_end_ns,5670
hvn_top_eco,bench_traffic_start_ns,3270
hvn_top_eco,bench_verdict_latency_max_cycles,8
hvn_top_eco,cell_area_um2,8201.6
hvn_top_eco,core_area_um2,51358.9
hvn_top_eco,die_area_um2,53374.5
hvn_top_eco,excepted_endpoints,68
hvn_top_eco,exceptions,7
hvn_top_eco,hold_slack_ns,0.004605
hvn_top_eco,max_delays_ns,0.8
hvn_top_eco,period_ns,0.8
hvn_top_eco,power_mw,191.157
hvn_top_eco,setup_slack_ns,0.005972
hvn_top_eco,synth_cells,28507
hvn_top_eco,timed_endpoints,75314
hvn_top_eco,wire_length_um,445635
