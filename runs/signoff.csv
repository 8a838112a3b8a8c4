name,figure,value
puccoon_dic,bench_cycles_per_cell,2
puccoon_dic,cell_area_um2,884057
puccoon_dic,core_area_um2,3.98338e+06
puccoon_dic,die_area_um2,7.16633e+06
puccoon_dic,excepted_endpoints,5160
puccoon_dic,exceptions,16
puccoon_dic,hold_slack_ns,0.069764
puccoon_dic,max_delays_ns,73
puccoon_dic,period_ns,8.695
puccoon_dic,power_mw,123.073
puccoon_dic,setup_slack_ns,0.649272
puccoon_dic,synth_cells,39980
puccoon_dic,timed_endpoints,35771
puccoon_dic,wire_length_um,3.0543e+06
puccoon_dic_eco,bench_cycles_per_cell,2
puccoon_dic_eco,cell_area_um2,897106
puccoon_dic_eco,core_area_um2,3.98338e+06
puccoon_dic_eco,die_area_um2,7.16633e+06
puccoon_dic_eco,eco_changed_cells_pct,1.55158
puccoon_dic_eco,excepted_endpoints,5466
puccoon_dic_eco,exceptions,16
puccoon_dic_eco,hold_slack_ns,0.073013
puccoon_dic_eco,max_delays_ns,73
puccoon_dic_eco,period_ns,8.695
puccoon_dic_eco,power_mw,124.145
puccoon_dic_eco,setup_slack_ns,0.630602
puccoon_dic_eco,synth_cells,40667
puccoon_dic_eco,timed_endpoints,36497
puccoon_dic_eco,wire_length_um,3.15779e+06
