name,figure,value
appledore_lsu,power_mw,324.841
bank_partition,bench_coalesced_global_loads_per_cycle,1
bank_partition,bench_coalesced_global_store_lines_per_cycle,1
bank_partition,bench_conflict_free_load_latency,7
bank_partition,bench_cycles,3674
bank_partition,bench_warp_accesses_per_cycle,1
bank_partition,cell_area_um2,7104.72
bank_partition,core_area_um2,23561.3
bank_partition,die_area_um2,24270.5
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.006607
bank_partition,period_ns,0.952
bank_partition,power_mw,62.5217
bank_partition,setup_slack_ns,0.041415
bank_partition,synth_cells,36614
bank_partition,timed_endpoints,25016
bank_partition,wire_length_um,753992
