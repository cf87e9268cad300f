name,figure,value
malekula_dce,bench_coords_per_cycle,4
malekula_dce,bench_swap_cycles,36
malekula_dce,bench_workload_coords_per_cycle,3.20375
malekula_dce,cell_area_um2,770735
malekula_dce,core_area_um2,5.54133e+06
malekula_dce,die_area_um2,5.64528e+06
malekula_dce,excepted_endpoints,0
malekula_dce,exceptions,4
malekula_dce,hold_slack_ns,0.000155
malekula_dce,period_ns,12.121
malekula_dce,power_mw,128.806
malekula_dce,setup_slack_ns,-0.18912
malekula_dce,synth_cells,73232
malekula_dce,timed_endpoints,39630
malekula_dce,wire_length_um,5.41322e+06
malekula_dce_b0,bench_coords_per_cycle,4
malekula_dce_b0,bench_swap_cycles,36
malekula_dce_b0,bench_workload_coords_per_cycle,3.20375
malekula_dce_b0,cell_area_um2,772664
malekula_dce_b0,core_area_um2,5.54133e+06
malekula_dce_b0,die_area_um2,5.64528e+06
malekula_dce_b0,excepted_endpoints,0
malekula_dce_b0,exceptions,4
malekula_dce_b0,hold_slack_ns,0.000155
malekula_dce_b0,period_ns,12.121
malekula_dce_b0,power_mw,129.247
malekula_dce_b0,setup_slack_ns,-0.188852
malekula_dce_b0,synth_cells,73232
malekula_dce_b0,timed_endpoints,39630
malekula_dce_b0,wire_length_um,5.55197e+06
