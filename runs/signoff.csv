name,figure,value
ccu,bench_clusters_per_cycle,0.9989
ccu,bench_hit_clusters_per_cycle,1
ccu,cell_area_um2,12706.7
ccu,core_area_um2,43281.8
ccu,die_area_um2,45117.3
ccu,excepted_endpoints,328
ccu,exceptions,12
ccu,hold_slack_ns,0.008727
ccu,max_delays_ns,10.943
ccu,period_ns,0.943
ccu,power_mw,59.6665
ccu,setup_slack_ns,0.034054
ccu,synth_cells,73293
ccu,timed_endpoints,61022
ccu,wire_length_um,412837
