name,figure,value
puccoon_dic,bench_cycles_per_cell,2
puccoon_dic,cell_area_um2,811855
puccoon_dic,core_area_um2,3.51518e+06
puccoon_dic,die_area_um2,6.5536e+06
puccoon_dic,excepted_endpoints,4765
puccoon_dic,exceptions,17
puccoon_dic,hold_slack_ns,0.078729
puccoon_dic,max_delays_ns,73
puccoon_dic,period_ns,8.695
puccoon_dic,power_mw,111.612
puccoon_dic,setup_slack_ns,0.868858
puccoon_dic,synth_cells,36380
puccoon_dic,timed_endpoints,33289
puccoon_dic,wire_length_um,2.51608e+06
puccoon_dic_eco,bench_cycles_per_cell,2
puccoon_dic_eco,cell_area_um2,823055
puccoon_dic_eco,core_area_um2,3.51518e+06
puccoon_dic_eco,die_area_um2,6.5536e+06
puccoon_dic_eco,eco_changed_cells_pct,1.52971
puccoon_dic_eco,excepted_endpoints,5027
puccoon_dic_eco,exceptions,17
puccoon_dic_eco,hold_slack_ns,0.066142
puccoon_dic_eco,max_delays_ns,73
puccoon_dic_eco,period_ns,8.695
puccoon_dic_eco,power_mw,112.458
puccoon_dic_eco,setup_slack_ns,0.528079
puccoon_dic_eco,synth_cells,36789
puccoon_dic_eco,timed_endpoints,33883
puccoon_dic_eco,wire_length_um,2.63935e+06
