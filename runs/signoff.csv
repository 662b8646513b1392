name,figure,value
failover_pipe,bench_cycles_per_beat,1
failover_pipe,bench_event_latency_cycles,4
failover_pipe,bench_lookup_latency_cycles,7
failover_pipe,bench_lookups_per_cycle,7
failover_pipe,cell_area_um2,2704.04
failover_pipe,core_area_um2,9399.43
failover_pipe,die_area_um2,9834.5
failover_pipe,excepted_endpoints,0
failover_pipe,exceptions,2
failover_pipe,hold_slack_ns,0.010072
failover_pipe,period_ns,0.941
failover_pipe,power_mw,20.1971
failover_pipe,setup_slack_ns,0.102941
failover_pipe,synth_cells,14205
failover_pipe,timed_endpoints,16500
failover_pipe,wire_length_um,150891
failover_pipe_1200,bench_cycles_per_beat,1
failover_pipe_1200,bench_event_latency_cycles,4
failover_pipe_1200,bench_lookup_latency_cycles,7
failover_pipe_1200,bench_lookups_per_cycle,7
failover_pipe_1200,cell_area_um2,2704.04
failover_pipe_1200,core_area_um2,9399.43
failover_pipe_1200,die_area_um2,9834.5
failover_pipe_1200,excepted_endpoints,0
failover_pipe_1200,exceptions,2
failover_pipe_1200,hold_slack_ns,0.010072
failover_pipe_1200,period_ns,0.833
failover_pipe_1200,power_mw,22.7167
failover_pipe_1200,setup_slack_ns,0.102941
failover_pipe_1200,synth_cells,14205
failover_pipe_1200,timed_endpoints,16500
failover_pipe_1200,wire_length_um,150891
failover_top,bench_cycles_per_beat,1
failover_top,bench_event_latency_cycles,4
failover_top,bench_lookup_latency_cycles,7
failover_top,bench_lookups_per_cycle,7
failover_top,cell_area_um2,6779.79
failover_top,core_area_um2,117007
failover_top,die_area_um2,117007
failover_top,excepted_endpoints,416
failover_top,exceptions,20
failover_top,hold_slack_ns,0.010796
failover_top,max_delays_ns,10.941
failover_top,period_ns,0.941
failover_top,power_mw,167.385
failover_top,setup_slack_ns,0.132045
failover_top,synth_cells,31380
failover_top,timed_endpoints,40572
failover_top,wire_length_um,1.00165e+06
failover_top_1200,bench_cycles_per_beat,1
failover_top_1200,bench_event_latency_cycles,4
failover_top_1200,bench_lookup_latency_cycles,7
failover_top_1200,bench_lookups_per_cycle,7
failover_top_1200,cell_area_um2,6779.79
failover_top_1200,core_area_um2,117007
failover_top_1200,die_area_um2,117007
failover_top_1200,excepted_endpoints,416
failover_top_1200,exceptions,20
failover_top_1200,hold_slack_ns,0.010796
failover_top_1200,max_delays_ns,10.833
failover_top_1200,period_ns,0.833
failover_top_1200,power_mw,188.096
failover_top_1200,setup_slack_ns,0.024046
failover_top_1200,synth_cells,31380
failover_top_1200,timed_endpoints,40572
failover_top_1200,wire_length_um,1.00165e+06
failover_top_eco,bench_cycles_per_beat,1
failover_top_eco,bench_event_latency_cycles,4
failover_top_eco,bench_lookup_latency_cycles,7
failover_top_eco,bench_lookups_per_cycle,7
failover_top_eco,cell_area_um2,6732.42
failover_top_eco,core_area_um2,117007
failover_top_eco,die_area_um2,117007
failover_top_eco,excepted_endpoints,396
failover_top_eco,exceptions,20
failover_top_eco,hold_slack_ns,0.006054
failover_top_eco,max_delays_ns,10.941
failover_top_eco,period_ns,0.941
failover_top_eco,power_mw,167.119
failover_top_eco,setup_slack_ns,0.074003
failover_top_eco,synth_cells,31961
failover_top_eco,timed_endpoints,40571
failover_top_eco,wire_length_um,1.04483e+06
