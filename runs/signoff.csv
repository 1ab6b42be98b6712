name,figure,value
almonte_tpg,bench_cycles,21489
almonte_tpg,bench_samples_per_cycle,4
almonte_tpg,cell_area_um2,714226
almonte_tpg,core_area_um2,8.6665e+06
almonte_tpg,die_area_um2,8.71816e+06
almonte_tpg,excepted_endpoints,16
almonte_tpg,exceptions,6
almonte_tpg,hold_slack_ns,0.106187
almonte_tpg,max_delays_ns,8.5
almonte_tpg,period_ns,8.5333
almonte_tpg,power_mw,214.505
almonte_tpg,setup_slack_ns,0.449216
almonte_tpg,synth_cells,26424
almonte_tpg,timed_endpoints,40069
almonte_tpg,wire_length_um,3.84248e+06
tpg_partition,bench_cycles,21489
tpg_partition,bench_samples_per_cycle,4
tpg_partition,cell_area_um2,626567
tpg_partition,core_area_um2,1.65974e+06
tpg_partition,die_area_um2,1.68191e+06
tpg_partition,excepted_endpoints,8
tpg_partition,exceptions,6
tpg_partition,hold_slack_ns,0.088402
tpg_partition,max_delays_ns,8.5
tpg_partition,period_ns,8.5333
tpg_partition,power_mw,42.0397
tpg_partition,setup_slack_ns,1.53086
tpg_partition,synth_cells,26423
tpg_partition,timed_endpoints,44240
tpg_partition,wire_length_um,1.80471e+06
