name,figure,value
grackle_dpd,bench_cg_iteration_cycles,280
grackle_dpd,bench_lanes,8
grackle_dpd,cell_area_um2,22552.5
grackle_dpd,cg_iteration_over_bound_cycles,-20
grackle_dpd,core_area_um2,54822.1
grackle_dpd,die_area_um2,56876.9
grackle_dpd,excepted_endpoints,2297
grackle_dpd,exceptions,17
grackle_dpd,hold_slack_ns,0.008038
grackle_dpd,max_delays_ns,1
grackle_dpd,period_ns,1.01725
grackle_dpd,power_mw,95.6022
grackle_dpd,setup_slack_ns,0.030132
grackle_dpd,synth_cells,153358
grackle_dpd,timed_endpoints,83969
grackle_dpd,wire_length_um,1.07095e+06
