name,figure,value
tavistock,bench_cycles_per_mb,114
tavistock,bench_halfrate_cycles_per_mb,183.92
tavistock,bench_idle_end_ns,7237.5
tavistock,bench_idle_start_ns,2237.5
tavistock,bench_lanes,8
tavistock,bench_latency_cycles,146
tavistock,bench_quarter_end_ns,7978.5
tavistock,bench_quarter_start_ns,3418.5
tavistock,bench_workload_end_ns,28840.5
tavistock,bench_workload_start_ns,15160.5
tavistock,cell_area_um2,10460.7
tavistock,core_area_um2,33577.4
tavistock,die_area_um2,34390.1
tavistock,excepted_endpoints,666
tavistock,exceptions,15
tavistock,hold_slack_ns,0.015817
tavistock,latency_budget_ratio,0.9125
tavistock,max_delays_ns,1
tavistock,period_ns,1
tavistock,power_mw,118.961
tavistock,setup_slack_ns,0.030762
tavistock,synth_cells,51342
tavistock,throughput_budget_ratio,0.890625
tavistock,timed_endpoints,57970
tavistock,wire_length_um,431646
tavistock_1200,bench_cycles_per_mb,114
tavistock_1200,bench_halfrate_cycles_per_mb,183.92
tavistock_1200,bench_idle_end_ns,6229.33
tavistock_1200,bench_idle_start_ns,2062.83
tavistock_1200,bench_lanes,8
tavistock_1200,bench_latency_cycles,146
tavistock_1200,bench_quarter_end_ns,6846.81
tavistock_1200,bench_quarter_start_ns,3046.96
tavistock_1200,bench_workload_end_ns,24231.1
tavistock_1200,bench_workload_start_ns,12831.6
tavistock_1200,cell_area_um2,10556.5
tavistock_1200,core_area_um2,33577.4
tavistock_1200,die_area_um2,34390.1
tavistock_1200,excepted_endpoints,666
tavistock_1200,exceptions,15
tavistock_1200,hold_slack_ns,0.013013
tavistock_1200,latency_budget_ratio,0.9125
tavistock_1200,max_delays_ns,0.8333
tavistock_1200,period_ns,0.8333
tavistock_1200,power_mw,143.741
tavistock_1200,setup_slack_ns,0.01665
tavistock_1200,synth_cells,53138
tavistock_1200,throughput_budget_ratio,0.890625
tavistock_1200,timed_endpoints,58044
tavistock_1200,wire_length_um,451327
tavistock_compact,bench_cycles_per_mb,114
tavistock_compact,bench_halfrate_cycles_per_mb,183.92
tavistock_compact,bench_idle_end_ns,7237.5
tavistock_compact,bench_idle_start_ns,2237.5
tavistock_compact,bench_lanes,8
tavistock_compact,bench_latency_cycles,146
tavistock_compact,bench_quarter_end_ns,7978.5
tavistock_compact,bench_quarter_start_ns,3418.5
tavistock_compact,bench_workload_end_ns,28840.5
tavistock_compact,bench_workload_start_ns,15160.5
tavistock_compact,cell_area_um2,10420.7
tavistock_compact,core_area_um2,26724.8
tavistock_compact,die_area_um2,27450.6
tavistock_compact,excepted_endpoints,666
tavistock_compact,exceptions,15
tavistock_compact,hold_slack_ns,0.015776
tavistock_compact,latency_budget_ratio,0.9125
tavistock_compact,max_delays_ns,1
tavistock_compact,period_ns,1
tavistock_compact,power_mw,119.666
tavistock_compact,setup_slack_ns,0.075174
tavistock_compact,synth_cells,51509
tavistock_compact,throughput_budget_ratio,0.890625
tavistock_compact,timed_endpoints,58044
tavistock_compact,wire_length_um,432070
tavistock_eco1,bench_cycles_per_mb,114
tavistock_eco1,bench_halfrate_cycles_per_mb,183.92
tavistock_eco1,bench_idle_end_ns,7237.5
tavistock_eco1,bench_idle_start_ns,2237.5
tavistock_eco1,bench_lanes,8
tavistock_eco1,bench_latency_cycles,146
tavistock_eco1,bench_quarter_end_ns,7978.5
tavistock_eco1,bench_quarter_start_ns,3418.5
tavistock_eco1,bench_workload_end_ns,28840.5
tavistock_eco1,bench_workload_start_ns,15160.5
tavistock_eco1,cell_area_um2,10474
tavistock_eco1,core_area_um2,33577.4
tavistock_eco1,die_area_um2,34390.1
tavistock_eco1,excepted_endpoints,666
tavistock_eco1,exceptions,15
tavistock_eco1,hold_slack_ns,0.015817
tavistock_eco1,latency_budget_ratio,0.9125
tavistock_eco1,max_delays_ns,1
tavistock_eco1,period_ns,1
tavistock_eco1,power_mw,118.963
tavistock_eco1,setup_slack_ns,0.030762
tavistock_eco1,synth_cells,51509
tavistock_eco1,throughput_budget_ratio,0.890625
tavistock_eco1,timed_endpoints,58042
tavistock_eco1,wire_length_um,433609
