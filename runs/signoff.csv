name,figure,value
ctu_part,bench_partition_latency_cycles,9
ctu_part,cell_area_um2,5403.38
ctu_part,core_area_um2,28529.7
ctu_part,die_area_um2,32551
ctu_part,excepted_endpoints,408
ctu_part,exceptions,7
ctu_part,hold_slack_ns,0.009714
ctu_part,max_delays_ns,0.84
ctu_part,period_ns,0.84
ctu_part,power_mw,21.1964
ctu_part,setup_slack_ns,0.052853
ctu_part,synth_cells,30223
ctu_part,timed_endpoints,47277
ctu_part,wire_length_um,396582
ctu_top,bench_bist_cycles,3025
ctu_top,bench_even_updates_per_1000_cycles,4000
ctu_top,bench_random_updates_per_kcycle,3632
ctu_top,bench_reorder_updates_per_kcycle,3611
ctu_top,bench_updates_per_kcycle,4000
ctu_top,bench_verdict_latency_cycles,19
ctu_top,cell_area_um2,23074.1
ctu_top,core_area_um2,340338
ctu_top,die_area_um2,340338
ctu_top,excepted_endpoints,936
ctu_top,exceptions,10
ctu_top,hold_slack_ns,0.002776
ctu_top,max_delays_ns,2.52
ctu_top,period_ns,0.84
ctu_top,power_mw,217.74
ctu_top,setup_slack_ns,0.014825
ctu_top,synth_cells,73598
ctu_top,timed_endpoints,238891
ctu_top,wire_length_um,3.38996e+06
