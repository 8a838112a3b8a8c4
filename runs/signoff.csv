name,figure,value
puccoon_dic,bench_cycles_per_cell,2
puccoon_dic,cell_area_um2,884415
puccoon_dic,core_area_um2,3.98338e+06
puccoon_dic,die_area_um2,7.16633e+06
puccoon_dic,excepted_endpoints,5160
puccoon_dic,exceptions,16
puccoon_dic,hold_slack_ns,0.076033
puccoon_dic,max_delays_ns,73
puccoon_dic,period_ns,8.695
puccoon_dic,power_mw,124.048
puccoon_dic,setup_slack_ns,0.725653
puccoon_dic,synth_cells,39970
puccoon_dic,timed_endpoints,35769
puccoon_dic,wire_length_um,3.10497e+06
puccoon_dic_eco,bench_cycles_per_cell,2
puccoon_dic_eco,cell_area_um2,897355
puccoon_dic_eco,core_area_um2,3.98338e+06
puccoon_dic_eco,die_area_um2,7.16633e+06
puccoon_dic_eco,eco_changed_cells_pct,1.55524
puccoon_dic_eco,excepted_endpoints,5466
puccoon_dic_eco,exceptions,16
puccoon_dic_eco,hold_slack_ns,0.03205
puccoon_dic_eco,max_delays_ns,73
puccoon_dic_eco,period_ns,8.695
puccoon_dic_eco,power_mw,125.086
puccoon_dic_eco,setup_slack_ns,0.608817
puccoon_dic_eco,synth_cells,40713
puccoon_dic_eco,timed_endpoints,36495
puccoon_dic_eco,wire_length_um,3.2222e+06
puccoon_dic_s6,bench_cycles_per_cell,2
puccoon_dic_s6,cell_area_um2,823792
puccoon_dic_s6,core_area_um2,3.51518e+06
puccoon_dic_s6,die_area_um2,6.5536e+06
puccoon_dic_s6,excepted_endpoints,5002
puccoon_dic_s6,exceptions,16
puccoon_dic_s6,hold_slack_ns,0.078059
puccoon_dic_s6,max_delays_ns,73
puccoon_dic_s6,period_ns,8.695
puccoon_dic_s6,power_mw,112.567
puccoon_dic_s6,setup_slack_ns,0.778424
puccoon_dic_s6,synth_cells,36963
puccoon_dic_s6,timed_endpoints,33823
puccoon_dic_s6,wire_length_um,2.54519e+06
