name,figure,value
wgs_bank,bench_launches_per_kcycle,377
wgs_bank,bench_park_resend_gap_cycles,9
wgs_bank,bench_relaunch_cycles,13
wgs_bank,bench_return_resend_cycles,5
wgs_bank,bench_sweep_leaf_cycles,2200
wgs_bank,cell_area_um2,3518.29
wgs_bank,core_area_um2,26859.9
wgs_bank,die_area_um2,28294.6
wgs_bank,excepted_endpoints,0
wgs_bank,exceptions,1
wgs_bank,hold_slack_ns,0.007927
wgs_bank,period_ns,0.952
wgs_bank,power_mw,38.8373
wgs_bank,setup_slack_ns,0.041388
wgs_bank,synth_cells,21014
wgs_bank,timed_endpoints,23098
wgs_bank,wire_length_um,237795
wgs_bank_1150,bench_launches_per_kcycle,377
wgs_bank_1150,bench_park_resend_gap_cycles,9
wgs_bank_1150,bench_relaunch_cycles,13
wgs_bank_1150,bench_return_resend_cycles,5
wgs_bank_1150,bench_sweep_leaf_cycles,2200
wgs_bank_1150,cell_area_um2,3559.69
wgs_bank_1150,core_area_um2,26859.9
wgs_bank_1150,die_area_um2,28294.6
wgs_bank_1150,excepted_endpoints,0
wgs_bank_1150,exceptions,1
wgs_bank_1150,hold_slack_ns,0.00965
wgs_bank_1150,period_ns,0.869
wgs_bank_1150,power_mw,42.7721
wgs_bank_1150,setup_slack_ns,0.021292
wgs_bank_1150,synth_cells,20723
wgs_bank_1150,timed_endpoints,23200
wgs_bank_1150,wire_length_um,237557
wgs_bank_1150_meco,bench_launches_per_kcycle,377
wgs_bank_1150_meco,bench_park_resend_gap_cycles,9
wgs_bank_1150_meco,bench_relaunch_cycles,13
wgs_bank_1150_meco,bench_return_resend_cycles,5
wgs_bank_1150_meco,bench_sweep_leaf_cycles,2200
wgs_bank_1150_meco,cell_area_um2,3559.69
wgs_bank_1150_meco,core_area_um2,26859.9
wgs_bank_1150_meco,die_area_um2,28294.6
wgs_bank_1150_meco,excepted_endpoints,0
wgs_bank_1150_meco,exceptions,1
wgs_bank_1150_meco,hold_slack_ns,0.00965
wgs_bank_1150_meco,period_ns,0.869
wgs_bank_1150_meco,power_mw,42.7771
wgs_bank_1150_meco,setup_slack_ns,0.020919
wgs_bank_1150_meco,synth_cells,21795
wgs_bank_1150_meco,timed_endpoints,23200
wgs_bank_1150_meco,wire_length_um,239647
wgs_bank_eco,bench_launches_per_kcycle,377
wgs_bank_eco,bench_park_resend_gap_cycles,9
wgs_bank_eco,bench_relaunch_cycles,13
wgs_bank_eco,bench_return_resend_cycles,5
wgs_bank_eco,bench_sweep_leaf_cycles,2200
wgs_bank_eco,cell_area_um2,3571.47
wgs_bank_eco,core_area_um2,26859.9
wgs_bank_eco,die_area_um2,28294.6
wgs_bank_eco,excepted_endpoints,0
wgs_bank_eco,exceptions,1
wgs_bank_eco,hold_slack_ns,0.007882
wgs_bank_eco,period_ns,0.952
wgs_bank_eco,power_mw,38.884
wgs_bank_eco,setup_slack_ns,0.0526
wgs_bank_eco,synth_cells,21228
wgs_bank_eco,timed_endpoints,23166
wgs_bank_eco,wire_length_um,245787
wgs_dispatch,bench_launches_per_kcycle,377
wgs_dispatch,bench_park_resend_gap_cycles,9
wgs_dispatch,bench_relaunch_cycles,13
wgs_dispatch,bench_return_resend_cycles,5
wgs_dispatch,bench_sweep_leaf_cycles,2200
wgs_dispatch,cell_area_um2,3042.34
wgs_dispatch,core_area_um2,7141.94
wgs_dispatch,die_area_um2,7890.77
wgs_dispatch,excepted_endpoints,0
wgs_dispatch,exceptions,1
wgs_dispatch,hold_slack_ns,0.003049
wgs_dispatch,period_ns,0.952
wgs_dispatch,power_mw,12.2842
wgs_dispatch,setup_slack_ns,0.046351
wgs_dispatch,synth_cells,15975
wgs_dispatch,timed_endpoints,19760
wgs_dispatch,wire_length_um,121617
wgs_dispatch_1150,bench_launches_per_kcycle,377
wgs_dispatch_1150,bench_park_resend_gap_cycles,9
wgs_dispatch_1150,bench_relaunch_cycles,13
wgs_dispatch_1150,bench_return_resend_cycles,5
wgs_dispatch_1150,bench_sweep_leaf_cycles,2200
wgs_dispatch_1150,cell_area_um2,3086.41
wgs_dispatch_1150,core_area_um2,7141.94
wgs_dispatch_1150,die_area_um2,7890.77
wgs_dispatch_1150,excepted_endpoints,0
wgs_dispatch_1150,exceptions,1
wgs_dispatch_1150,hold_slack_ns,0.007195
wgs_dispatch_1150,period_ns,0.869
wgs_dispatch_1150,power_mw,13.575
wgs_dispatch_1150,setup_slack_ns,0.019384
wgs_dispatch_1150,synth_cells,15616
wgs_dispatch_1150,timed_endpoints,19788
wgs_dispatch_1150,wire_length_um,128804
wgs_top,bench_launches_per_kcycle,377
wgs_top,bench_park_resend_gap_cycles,9
wgs_top,bench_relaunch_cycles,13
wgs_top,bench_return_resend_cycles,5
wgs_top,bench_sweep_leaf_cycles,2200
wgs_top,cell_area_um2,3418.09
wgs_top,core_area_um2,155495
wgs_top,die_area_um2,156465
wgs_top,excepted_endpoints,0
wgs_top,exceptions,2
wgs_top,hold_slack_ns,0.007812
wgs_top,period_ns,0.952
wgs_top,power_mw,178.088
wgs_top,setup_slack_ns,0.037875
wgs_top,synth_cells,15981
wgs_top,timed_endpoints,21630
wgs_top,wire_length_um,202667
wgs_top_1150,bench_launches_per_kcycle,377
wgs_top_1150,bench_park_resend_gap_cycles,9
wgs_top_1150,bench_relaunch_cycles,13
wgs_top_1150,bench_return_resend_cycles,5
wgs_top_1150,bench_sweep_leaf_cycles,2200
wgs_top_1150,cell_area_um2,3518.8
wgs_top_1150,core_area_um2,155495
wgs_top_1150,die_area_um2,156465
wgs_top_1150,excepted_endpoints,0
wgs_top_1150,exceptions,2
wgs_top_1150,hold_slack_ns,0.010107
wgs_top_1150,period_ns,0.869
wgs_top_1150,power_mw,196.403
wgs_top_1150,setup_slack_ns,0.028134
wgs_top_1150,synth_cells,16046
wgs_top_1150,timed_endpoints,21656
wgs_top_1150,wire_length_um,207977
wgs_top_1150_meco,bench_launches_per_kcycle,377
wgs_top_1150_meco,bench_park_resend_gap_cycles,9
wgs_top_1150_meco,bench_relaunch_cycles,13
wgs_top_1150_meco,bench_return_resend_cycles,5
wgs_top_1150_meco,bench_sweep_leaf_cycles,2200
wgs_top_1150_meco,cell_area_um2,3518.8
wgs_top_1150_meco,core_area_um2,155495
wgs_top_1150_meco,die_area_um2,156465
wgs_top_1150_meco,excepted_endpoints,0
wgs_top_1150_meco,exceptions,2
wgs_top_1150_meco,hold_slack_ns,0.010107
wgs_top_1150_meco,period_ns,0.869
wgs_top_1150_meco,power_mw,196.423
wgs_top_1150_meco,setup_slack_ns,0.028134
wgs_top_1150_meco,synth_cells,16046
wgs_top_1150_meco,timed_endpoints,21656
wgs_top_1150_meco,wire_length_um,207977
wgs_top_eco,bench_launches_per_kcycle,377
wgs_top_eco,bench_park_resend_gap_cycles,9
wgs_top_eco,bench_relaunch_cycles,13
wgs_top_eco,bench_return_resend_cycles,5
wgs_top_eco,bench_sweep_leaf_cycles,2200
wgs_top_eco,cell_area_um2,3418.09
wgs_top_eco,core_area_um2,155495
wgs_top_eco,die_area_um2,156465
wgs_top_eco,excepted_endpoints,0
wgs_top_eco,exceptions,2
wgs_top_eco,hold_slack_ns,0.007812
wgs_top_eco,period_ns,0.952
wgs_top_eco,power_mw,178.275
wgs_top_eco,setup_slack_ns,0.037875
wgs_top_eco,synth_cells,15981
wgs_top_eco,timed_endpoints,21630
wgs_top_eco,wire_length_um,202667
