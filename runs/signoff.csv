name,figure,value
pinedale_csi,bench_occasion_cycles,151245
pinedale_csi,bench_rb_cycles,553
pinedale_csi,bench_rotation_units,1
pinedale_csi,cell_area_um2,28112.5
pinedale_csi,core_area_um2,94058.5
pinedale_csi,die_area_um2,96764.5
pinedale_csi,excepted_endpoints,1040
pinedale_csi,exceptions,26
pinedale_csi,hold_slack_ns,0.005423
pinedale_csi,max_delays_ns,11.25
pinedale_csi,occasion_cycle_budget_use,0.923352
pinedale_csi,period_ns,8.138
pinedale_csi,power_mw,113.917
pinedale_csi,rb_cycle_budget_use,0.921667
pinedale_csi,setup_slack_ns,0.006368
pinedale_csi,synth_cells,148984
pinedale_csi,timed_endpoints,130260
pinedale_csi,wire_length_um,1.34444e+06
