name,figure,value
ctu_part,bench_partition_latency_cycles,9
ctu_part,cell_area_um2,5429.78
ctu_part,core_area_um2,28529.7
ctu_part,die_area_um2,32551
ctu_part,excepted_endpoints,408
ctu_part,exceptions,7
ctu_part,hold_slack_ns,0.009958
ctu_part,max_delays_ns,0.84
ctu_part,period_ns,0.84
ctu_part,power_mw,21.3745
ctu_part,setup_slack_ns,0.02086
ctu_part,synth_cells,29585
ctu_part,timed_endpoints,47217
ctu_part,wire_length_um,444487
