name,figure,value
pur_group,bench_cycles,27860
pur_group,bench_events_per_kcycle,249.9
pur_group,cell_area_um2,259272
pur_group,core_area_um2,976445
pur_group,die_area_um2,996102
pur_group,excepted_endpoints,0
pur_group,exceptions,4
pur_group,hold_slack_ns,0.088041
pur_group,period_ns,6.666
pur_group,power_mw,30.0407
pur_group,setup_slack_ns,0.324862
pur_group,synth_cells,10399
pur_group,timed_endpoints,11863
pur_group,wire_length_um,721678
pur_top,bench_cycles,27860
pur_top,bench_events_per_kcycle,249.9
pur_top,cell_area_um2,1.01357e+06
pur_top,core_area_um2,6.89044e+06
pur_top,die_area_um2,6.91559e+06
pur_top,excepted_endpoints,8
pur_top,exceptions,12
pur_top,hold_slack_ns,0.104679
pur_top,max_delays_ns,6.666
pur_top,period_ns,6.666
pur_top,power_mw,181.429
pur_top,setup_slack_ns,0.491811
pur_top,synth_cells,43466
pur_top,timed_endpoints,45114
pur_top,wire_length_um,3.60271e+06
