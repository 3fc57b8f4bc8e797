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
