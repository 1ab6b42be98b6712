name,figure,value
almonte_tpg,bench_cycles,21489
almonte_tpg,bench_samples_per_cycle,4
almonte_tpg,cell_area_um2,667349
almonte_tpg,core_area_um2,8.6665e+06
almonte_tpg,die_area_um2,8.71816e+06
almonte_tpg,excepted_endpoints,16
almonte_tpg,exceptions,6
almonte_tpg,hold_slack_ns,0.08628
almonte_tpg,max_delays_ns,8.5
almonte_tpg,period_ns,8.5333
almonte_tpg,power_mw,213.11
almonte_tpg,setup_slack_ns,0.604473
almonte_tpg,synth_cells,24745
almonte_tpg,timed_endpoints,39520
almonte_tpg,wire_length_um,3.95664e+06
tpg_partition,bench_cycles,21489
tpg_partition,bench_samples_per_cycle,4
tpg_partition,cell_area_um2,626119
tpg_partition,core_area_um2,1.65974e+06
tpg_partition,die_area_um2,1.68191e+06
tpg_partition,excepted_endpoints,8
tpg_partition,exceptions,6
tpg_partition,hold_slack_ns,0.067927
tpg_partition,max_delays_ns,8.5
tpg_partition,period_ns,8.5333
tpg_partition,power_mw,42.0466
tpg_partition,setup_slack_ns,1.49492
tpg_partition,synth_cells,26413
tpg_partition,timed_endpoints,44231
tpg_partition,wire_length_um,1.82888e+06
