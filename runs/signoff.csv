name,figure,value
wgs_bank,bench_launches_per_kcycle,377
wgs_bank,bench_relaunch_cycles,13
wgs_bank,cell_area_um2,3601.77
wgs_bank,core_area_um2,26859.9
wgs_bank,die_area_um2,28294.6
wgs_bank,excepted_endpoints,0
wgs_bank,exceptions,1
wgs_bank,hold_slack_ns,0.010485
wgs_bank,period_ns,0.952
wgs_bank,power_mw,38.8879
wgs_bank,setup_slack_ns,0.026194
wgs_bank,synth_cells,21014
wgs_bank,timed_endpoints,23098
wgs_bank,wire_length_um,244225
