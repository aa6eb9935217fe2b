name,figure,value
appledore_lsu,bench_coalesced_global_loads_per_cycle,1
appledore_lsu,bench_coalesced_global_store_lines_per_cycle,1
appledore_lsu,bench_conflict_free_load_latency,7
appledore_lsu,bench_cycles,3778
appledore_lsu,bench_line_requests_per_cycle,1
appledore_lsu,bench_line_responses_per_cycle,1
appledore_lsu,bench_warp_accesses_per_cycle,1
appledore_lsu,cell_area_um2,20736.9
appledore_lsu,core_area_um2,67996.5
appledore_lsu,die_area_um2,182565
appledore_lsu,excepted_endpoints,0
appledore_lsu,exceptions,2
appledore_lsu,hold_slack_ns,0.008025
appledore_lsu,period_ns,0.952
appledore_lsu,power_mw,329.873
appledore_lsu,setup_slack_ns,0.037951
appledore_lsu,synth_cells,83750
appledore_lsu,timed_endpoints,122864
appledore_lsu,wire_length_um,3.69132e+06
appledore_lsu-eco,bench_coalesced_global_loads_per_cycle,1
appledore_lsu-eco,bench_coalesced_global_store_lines_per_cycle,1
appledore_lsu-eco,bench_conflict_free_load_latency,7
appledore_lsu-eco,bench_cycles,3778
appledore_lsu-eco,bench_line_requests_per_cycle,1
appledore_lsu-eco,bench_line_responses_per_cycle,1
appledore_lsu-eco,bench_warp_accesses_per_cycle,1
appledore_lsu-eco,cell_area_um2,20759.5
appledore_lsu-eco,core_area_um2,67996.5
appledore_lsu-eco,die_area_um2,182565
appledore_lsu-eco,excepted_endpoints,0
appledore_lsu-eco,exceptions,2
appledore_lsu-eco,hold_slack_ns,0.007921
appledore_lsu-eco,period_ns,0.952
appledore_lsu-eco,power_mw,329.963
appledore_lsu-eco,setup_slack_ns,0.014865
appledore_lsu-eco,synth_cells,83503
appledore_lsu-eco,timed_endpoints,122868
appledore_lsu-eco,wire_length_um,3.69783e+06
bank_partition,bench_coalesced_global_loads_per_cycle,1
bank_partition,bench_coalesced_global_store_lines_per_cycle,1
bank_partition,bench_conflict_free_load_latency,7
bank_partition,bench_cycles,3778
bank_partition,bench_line_requests_per_cycle,1
bank_partition,bench_line_responses_per_cycle,1
bank_partition,bench_warp_accesses_per_cycle,1
bank_partition,cell_area_um2,6957.85
bank_partition,core_area_um2,23561.3
bank_partition,die_area_um2,24270.5
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.003281
bank_partition,period_ns,0.952
bank_partition,power_mw,63.8194
bank_partition,setup_slack_ns,0.008134
bank_partition,synth_cells,36614
bank_partition,timed_endpoints,25016
bank_partition,wire_length_um,759768
