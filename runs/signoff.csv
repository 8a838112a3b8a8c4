name,figure,value
puccoon_dic,bench_cycles_per_cell,2
puccoon_dic,cell_area_um2,986927
puccoon_dic,core_area_um2,4.35373e+06
puccoon_dic,die_area_um2,7.65629e+06
puccoon_dic,excepted_endpoints,5174
puccoon_dic,exceptions,16
puccoon_dic,hold_slack_ns,0.045646
puccoon_dic,max_delays_ns,73
puccoon_dic,period_ns,8.695
puccoon_dic,power_mw,126.492
puccoon_dic,setup_slack_ns,0.864098
puccoon_dic,synth_cells,41829
puccoon_dic,timed_endpoints,41619
puccoon_dic,wire_length_um,3.19023e+06
puccoon_dic_eco,bench_cycles_per_cell,2
puccoon_dic_eco,cell_area_um2,1.0003e+06
puccoon_dic_eco,core_area_um2,4.35373e+06
puccoon_dic_eco,die_area_um2,7.65629e+06
puccoon_dic_eco,eco_changed_cells_pct,1.53165
puccoon_dic_eco,excepted_endpoints,5480
puccoon_dic_eco,exceptions,16
puccoon_dic_eco,hold_slack_ns,0.045833
puccoon_dic_eco,max_delays_ns,73
puccoon_dic_eco,period_ns,8.695
puccoon_dic_eco,power_mw,127.509
puccoon_dic_eco,setup_slack_ns,0.861739
puccoon_dic_eco,synth_cells,42332
puccoon_dic_eco,timed_endpoints,42345
puccoon_dic_eco,wire_length_um,3.3142e+06
