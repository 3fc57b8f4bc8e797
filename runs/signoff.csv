name,figure,value
ccu,bench_clusters_per_cycle,0.9989
ccu,bench_hit_clusters_per_cycle,1
ccu,bench_miss_clusters_per_cycle,0.73
ccu,bench_misses_per_cluster,0.0917
ccu,cell_area_um2,12631
ccu,core_area_um2,43281.8
ccu,die_area_um2,45117.3
ccu,excepted_endpoints,328
ccu,exceptions,12
ccu,hold_slack_ns,0.007587
ccu,max_delays_ns,10.943
ccu,period_ns,0.943
ccu,power_mw,60.5837
ccu,setup_slack_ns,0.035641
ccu,synth_cells,73293
ccu,timed_endpoints,61022
ccu,wire_length_um,434516
ccu_1150,bench_clusters_per_cycle,0.9989
ccu_1150,bench_hit_clusters_per_cycle,1
ccu_1150,bench_miss_clusters_per_cycle,0.7295
ccu_1150,bench_misses_per_cluster,0.0924
ccu_1150,cell_area_um2,13168.1
ccu_1150,core_area_um2,43281.8
ccu_1150,die_area_um2,45117.3
ccu_1150,excepted_endpoints,328
ccu_1150,exceptions,12
ccu_1150,hold_slack_ns,0.007018
ccu_1150,max_delays_ns,10.87
ccu_1150,period_ns,0.87
ccu_1150,power_mw,65.278
ccu_1150,setup_slack_ns,0.021047
ccu_1150,synth_cells,78457
ccu_1150,timed_endpoints,61052
ccu_1150,wire_length_um,455399
ccu_compact,bench_clusters_per_cycle,0.9989
ccu_compact,bench_hit_clusters_per_cycle,1
ccu_compact,bench_miss_clusters_per_cycle,0.73
ccu_compact,bench_misses_per_cluster,0.0917
ccu_compact,cell_area_um2,12670.3
ccu_compact,core_area_um2,36584.1
ccu_compact,die_area_um2,38273.1
ccu_compact,excepted_endpoints,328
ccu_compact,exceptions,12
ccu_compact,hold_slack_ns,0.008049
ccu_compact,max_delays_ns,10.943
ccu_compact,period_ns,0.943
ccu_compact,power_mw,59.3308
ccu_compact,setup_slack_ns,0.029137
ccu_compact,synth_cells,75329
ccu_compact,timed_endpoints,61052
ccu_compact,wire_length_um,406435
ccu_eco1,bench_clusters_per_cycle,0.9989
ccu_eco1,bench_hit_clusters_per_cycle,1
ccu_eco1,bench_miss_clusters_per_cycle,0.73
ccu_eco1,bench_misses_per_cluster,0.0917
ccu_eco1,cell_area_um2,12631
ccu_eco1,core_area_um2,43281.8
ccu_eco1,die_area_um2,45117.3
ccu_eco1,excepted_endpoints,328
ccu_eco1,exceptions,12
ccu_eco1,hold_slack_ns,0.00759
ccu_eco1,max_delays_ns,10.943
ccu_eco1,period_ns,0.943
ccu_eco1,power_mw,60.595
ccu_eco1,setup_slack_ns,0.020736
ccu_eco1,synth_cells,73163
ccu_eco1,timed_endpoints,61052
ccu_eco1,wire_length_um,436883
ccu_lp,bench_clusters_per_cycle,0.9989
ccu_lp,bench_hit_clusters_per_cycle,1
ccu_lp,bench_miss_clusters_per_cycle,0.73
ccu_lp,bench_misses_per_cluster,0.0917
ccu_lp,cell_area_um2,13003.4
ccu_lp,core_area_um2,43281.8
ccu_lp,die_area_um2,45117.3
ccu_lp,excepted_endpoints,328
ccu_lp,exceptions,12
ccu_lp,hold_slack_ns,0.008827
ccu_lp,max_delays_ns,10.943
ccu_lp,period_ns,0.943
ccu_lp,power_mw,50.4357
ccu_lp,setup_slack_ns,0.033447
ccu_lp,synth_cells,76237
ccu_lp,timed_endpoints,61096
ccu_lp,wire_length_um,440955
