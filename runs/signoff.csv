name,figure,value
puccoon_dic,bench_cycles_per_cell,2
puccoon_dic,cell_area_um2,811879
puccoon_dic,core_area_um2,3.51518e+06
puccoon_dic,die_area_um2,6.5536e+06
puccoon_dic,excepted_endpoints,4740
puccoon_dic,exceptions,16
puccoon_dic,hold_slack_ns,0.085987
puccoon_dic,max_delays_ns,73
puccoon_dic,period_ns,8.695
puccoon_dic,power_mw,112.096
puccoon_dic,setup_slack_ns,0.813849
puccoon_dic,synth_cells,36186
puccoon_dic,timed_endpoints,33229
puccoon_dic,wire_length_um,2.49378e+06
puccoon_dic_eco,bench_cycles_per_cell,2
puccoon_dic_eco,cell_area_um2,822616
puccoon_dic_eco,core_area_um2,3.51518e+06
puccoon_dic_eco,die_area_um2,6.5536e+06
puccoon_dic_eco,eco_changed_cells_pct,1.40348
puccoon_dic_eco,excepted_endpoints,5002
puccoon_dic_eco,exceptions,16
puccoon_dic_eco,hold_slack_ns,0.02335
puccoon_dic_eco,max_delays_ns,73
puccoon_dic_eco,period_ns,8.695
puccoon_dic_eco,power_mw,112.997
puccoon_dic_eco,setup_slack_ns,0.813735
puccoon_dic_eco,synth_cells,36654
puccoon_dic_eco,timed_endpoints,33823
puccoon_dic_eco,wire_length_um,2.60716e+06
