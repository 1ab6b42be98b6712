name,figure,value
almonte_tpg,bench_cycles,21489
almonte_tpg,bench_samples_per_cycle,4
almonte_tpg,cell_area_um2,636174
almonte_tpg,core_area_um2,8.6665e+06
almonte_tpg,die_area_um2,8.71816e+06
almonte_tpg,excepted_endpoints,16
almonte_tpg,exceptions,6
almonte_tpg,hold_slack_ns,0.062909
almonte_tpg,max_delays_ns,8.5
almonte_tpg,period_ns,8.5333
almonte_tpg,power_mw,310.089
almonte_tpg,setup_slack_ns,0.414683
almonte_tpg,synth_cells,24682
almonte_tpg,timed_endpoints,39520
almonte_tpg,wire_length_um,4.00691e+06
almonte_tpg_eco,bench_cycles,21489
almonte_tpg_eco,bench_samples_per_cycle,4
almonte_tpg_eco,cell_area_um2,636854
almonte_tpg_eco,core_area_um2,8.6665e+06
almonte_tpg_eco,die_area_um2,8.71816e+06
almonte_tpg_eco,excepted_endpoints,16
almonte_tpg_eco,exceptions,6
almonte_tpg_eco,hold_slack_ns,0.063005
almonte_tpg_eco,max_delays_ns,8.5
almonte_tpg_eco,period_ns,8.5333
almonte_tpg_eco,power_mw,310.135
almonte_tpg_eco,setup_slack_ns,0.429339
almonte_tpg_eco,synth_cells,24745
almonte_tpg_eco,timed_endpoints,39520
almonte_tpg_eco,wire_length_um,4.02227e+06
tpg_partition,bench_cycles,21489
tpg_partition,bench_samples_per_cycle,4
tpg_partition,cell_area_um2,597451
tpg_partition,core_area_um2,1.65974e+06
tpg_partition,die_area_um2,1.68191e+06
tpg_partition,excepted_endpoints,8
tpg_partition,exceptions,6
tpg_partition,hold_slack_ns,0.072213
tpg_partition,max_delays_ns,8.5
tpg_partition,period_ns,8.5333
tpg_partition,power_mw,66.2589
tpg_partition,setup_slack_ns,1.69941
tpg_partition,synth_cells,28292
tpg_partition,timed_endpoints,43361
tpg_partition,wire_length_um,1.78795e+06
