name,figure,value
pur_group,bench_cycles,27860
pur_group,bench_events_per_kcycle,249.9
pur_group,cell_area_um2,259477
pur_group,core_area_um2,976445
pur_group,die_area_um2,996102
pur_group,excepted_endpoints,0
pur_group,exceptions,4
pur_group,hold_slack_ns,0.089676
pur_group,period_ns,6.666
pur_group,power_mw,30.2246
pur_group,setup_slack_ns,0.101802
pur_group,synth_cells,10399
pur_group,timed_endpoints,11863
pur_group,wire_length_um,721838
pur_group_eco,bench_cycles,27860
pur_group_eco,bench_events_per_kcycle,249.9
pur_group_eco,cell_area_um2,278011
pur_group_eco,core_area_um2,976445
pur_group_eco,die_area_um2,996102
pur_group_eco,excepted_endpoints,0
pur_group_eco,exceptions,4
pur_group_eco,hold_slack_ns,0.092143
pur_group_eco,period_ns,6.666
pur_group_eco,power_mw,31.072
pur_group_eco,setup_slack_ns,0.108079
pur_group_eco,synth_cells,10944
pur_group_eco,timed_endpoints,12443
pur_group_eco,wire_length_um,877119
pur_top,bench_cycles,27860
pur_top,bench_events_per_kcycle,249.9
pur_top,cell_area_um2,1.04272e+06
pur_top,core_area_um2,6.89044e+06
pur_top,die_area_um2,6.91559e+06
pur_top,excepted_endpoints,8
pur_top,exceptions,12
pur_top,hold_slack_ns,0.068374
pur_top,max_delays_ns,6.666
pur_top,period_ns,6.666
pur_top,power_mw,186.605
pur_top,setup_slack_ns,0.480473
pur_top,synth_cells,44582
pur_top,timed_endpoints,46234
pur_top,wire_length_um,3.4912e+06
pur_top_eco,bench_cycles,27860
pur_top_eco,bench_events_per_kcycle,249.9
pur_top_eco,cell_area_um2,1.04272e+06
pur_top_eco,core_area_um2,6.89044e+06
pur_top_eco,die_area_um2,6.91559e+06
pur_top_eco,excepted_endpoints,8
pur_top_eco,exceptions,12
pur_top_eco,hold_slack_ns,0.068374
pur_top_eco,max_delays_ns,6.666
pur_top_eco,period_ns,6.666
pur_top_eco,power_mw,189.462
pur_top_eco,setup_slack_ns,0.480473
pur_top_eco,synth_cells,44582
pur_top_eco,timed_endpoints,46234
pur_top_eco,wire_length_um,3.4912e+06
