name,figure,value
mci_lane,bench_cycles_per_pair,4
mci_lane,cell_area_um2,7540.57
mci_lane,core_area_um2,23142.8
mci_lane,die_area_um2,23812.9
mci_lane,excepted_endpoints,0
mci_lane,exceptions,2
mci_lane,hold_slack_ns,0.010347
mci_lane,period_ns,0.84175
mci_lane,power_mw,45.5813
mci_lane,setup_slack_ns,0.021469
mci_lane,synth_cells,34505
mci_lane,timed_endpoints,46220
mci_lane,wire_length_um,356526
mci_lane8,bench_cycles_per_pair,4
mci_lane8,cell_area_um2,7600.29
mci_lane8,core_area_um2,23142.8
mci_lane8,die_area_um2,23812.9
mci_lane8,excepted_endpoints,0
mci_lane8,exceptions,2
mci_lane8,hold_slack_ns,0.008426
mci_lane8,period_ns,0.84175
mci_lane8,power_mw,46.2678
mci_lane8,setup_slack_ns,0.016371
mci_lane8,synth_cells,34722
mci_lane8,timed_endpoints,45924
mci_lane8,wire_length_um,356372
mci_lane_eco,bench_cycles_per_pair,4
mci_lane_eco,cell_area_um2,7540.57
mci_lane_eco,core_area_um2,23142.8
mci_lane_eco,die_area_um2,23812.9
mci_lane_eco,excepted_endpoints,0
mci_lane_eco,exceptions,2
mci_lane_eco,hold_slack_ns,0.010347
mci_lane_eco,period_ns,0.84175
mci_lane_eco,power_mw,45.632
mci_lane_eco,setup_slack_ns,0.021436
mci_lane_eco,synth_cells,35280
mci_lane_eco,timed_endpoints,46220
mci_lane_eco,wire_length_um,359676
mci_top,bench_cycles_per_pair,4
mci_top,cell_area_um2,5227.63
mci_top,core_area_um2,197624
mci_top,die_area_um2,199635
mci_top,excepted_endpoints,68
mci_top,exceptions,8
mci_top,hold_slack_ns,0.005904
mci_top,max_delays_ns,10.8417
mci_top,period_ns,0.84175
mci_top,power_mw,292.478
mci_top,setup_slack_ns,0.019535
mci_top,synth_cells,15797
mci_top,timed_endpoints,39868
mci_top,wire_length_um,937764
mci_top8,bench_cycles_per_pair,4
mci_top8,cell_area_um2,6661.85
mci_top8,core_area_um2,260428
mci_top8,die_area_um2,262850
mci_top8,excepted_endpoints,84
mci_top8,exceptions,8
mci_top8,hold_slack_ns,0.001723
mci_top8,max_delays_ns,10.8417
mci_top8,period_ns,0.84175
mci_top8,power_mw,401.105
mci_top8,setup_slack_ns,0.010072
mci_top8,synth_cells,18389
mci_top8,timed_endpoints,44428
mci_top8,wire_length_um,1.4338e+06
mci_top_eco,bench_cycles_per_pair,4
mci_top_eco,cell_area_um2,5227.63
mci_top_eco,core_area_um2,197624
mci_top_eco,die_area_um2,199635
mci_top_eco,excepted_endpoints,68
mci_top_eco,exceptions,8
mci_top_eco,hold_slack_ns,0.005904
mci_top_eco,max_delays_ns,10.8417
mci_top_eco,period_ns,0.84175
mci_top_eco,power_mw,292.781
mci_top_eco,setup_slack_ns,0.019535
mci_top_eco,synth_cells,15797
mci_top_eco,timed_endpoints,39868
mci_top_eco,wire_length_um,937764
