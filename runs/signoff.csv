name,figure,value
dpd_ident,bench_cycles_per_update,44
dpd_ident,cell_area_um2,3977.44
dpd_ident,core_area_um2,48370.6
dpd_ident,die_area_um2,50409.5
dpd_ident,excepted_endpoints,48
dpd_ident,exceptions,8
dpd_ident,hold_slack_ns,0.018063
dpd_ident,max_delays_ns,0.9846
dpd_ident,period_ns,0.9846
dpd_ident,power_mw,167.559
dpd_ident,setup_slack_ns,0.019438
dpd_ident,synth_cells,17852
dpd_ident,timed_endpoints,26611
dpd_ident,wire_length_um,300842
dpd_ident_140gbd,bench_cycles_per_update,44
dpd_ident_140gbd,cell_area_um2,4078.11
dpd_ident_140gbd,core_area_um2,48370.6
dpd_ident_140gbd,die_area_um2,50409.5
dpd_ident_140gbd,excepted_endpoints,48
dpd_ident_140gbd,exceptions,8
dpd_ident_140gbd,hold_slack_ns,0.013232
dpd_ident_140gbd,max_delays_ns,0.9142
dpd_ident_140gbd,period_ns,0.9142
dpd_ident_140gbd,power_mw,181.329
dpd_ident_140gbd,setup_slack_ns,0.040923
dpd_ident_140gbd,synth_cells,17814
dpd_ident_140gbd,timed_endpoints,26899
dpd_ident_140gbd,wire_length_um,305081
dpd_ident_140gbd_eco2,bench_cycles_per_update,44
dpd_ident_140gbd_eco2,cell_area_um2,4078.11
dpd_ident_140gbd_eco2,core_area_um2,48370.6
dpd_ident_140gbd_eco2,die_area_um2,50409.5
dpd_ident_140gbd_eco2,excepted_endpoints,48
dpd_ident_140gbd_eco2,exceptions,8
dpd_ident_140gbd_eco2,hold_slack_ns,0.011602
dpd_ident_140gbd_eco2,max_delays_ns,0.9142
dpd_ident_140gbd_eco2,period_ns,0.9142
dpd_ident_140gbd_eco2,power_mw,181.329
dpd_ident_140gbd_eco2,setup_slack_ns,0.040776
dpd_ident_140gbd_eco2,synth_cells,17866
dpd_ident_140gbd_eco2,timed_endpoints,26903
dpd_ident_140gbd_eco2,wire_length_um,305325
dpd_ident_140gbd_lp,bench_cycles_per_update,44
dpd_ident_140gbd_lp,cell_area_um2,4236.48
dpd_ident_140gbd_lp,core_area_um2,48370.6
dpd_ident_140gbd_lp,die_area_um2,50409.5
dpd_ident_140gbd_lp,excepted_endpoints,48
dpd_ident_140gbd_lp,exceptions,8
dpd_ident_140gbd_lp,hold_slack_ns,0.017434
dpd_ident_140gbd_lp,max_delays_ns,0.9142
dpd_ident_140gbd_lp,period_ns,0.9142
dpd_ident_140gbd_lp,power_mw,139.629
dpd_ident_140gbd_lp,setup_slack_ns,0.03778
dpd_ident_140gbd_lp,synth_cells,17936
dpd_ident_140gbd_lp,timed_endpoints,26915
dpd_ident_140gbd_lp,wire_length_um,307435
dpd_ident_eco1,bench_cycles_per_update,44
dpd_ident_eco1,cell_area_um2,3986.65
dpd_ident_eco1,core_area_um2,48370.6
dpd_ident_eco1,die_area_um2,50409.5
dpd_ident_eco1,excepted_endpoints,48
dpd_ident_eco1,exceptions,8
dpd_ident_eco1,hold_slack_ns,0.018073
dpd_ident_eco1,max_delays_ns,0.9846
dpd_ident_eco1,period_ns,0.9846
dpd_ident_eco1,power_mw,167.437
dpd_ident_eco1,setup_slack_ns,0.040162
dpd_ident_eco1,synth_cells,17855
dpd_ident_eco1,timed_endpoints,26611
dpd_ident_eco1,wire_length_um,298646
dpd_lane,cell_area_um2,1634.56
dpd_lane,core_area_um2,4483.64
dpd_lane,die_area_um2,4777.57
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,2
dpd_lane,hold_slack_ns,0.015853
dpd_lane,period_ns,0.9846
dpd_lane,power_mw,31.553
dpd_lane,setup_slack_ns,0.037901
dpd_lane,synth_cells,9788
dpd_lane,timed_endpoints,7162
dpd_lane,wire_length_um,47463.5
dpd_lane_140gbd,cell_area_um2,1676.42
dpd_lane_140gbd,core_area_um2,4483.64
dpd_lane_140gbd,die_area_um2,4777.57
dpd_lane_140gbd,excepted_endpoints,0
dpd_lane_140gbd,exceptions,2
dpd_lane_140gbd,hold_slack_ns,0.015806
dpd_lane_140gbd,period_ns,0.9142
dpd_lane_140gbd,power_mw,34.09
dpd_lane_140gbd,setup_slack_ns,0.022573
dpd_lane_140gbd,synth_cells,9800
dpd_lane_140gbd,timed_endpoints,7210
dpd_lane_140gbd,wire_length_um,48961.1
dpd_lane_140gbd_lp,cell_area_um2,1707.99
dpd_lane_140gbd_lp,core_area_um2,4483.64
dpd_lane_140gbd_lp,die_area_um2,4777.57
dpd_lane_140gbd_lp,excepted_endpoints,0
dpd_lane_140gbd_lp,exceptions,2
dpd_lane_140gbd_lp,hold_slack_ns,0.014996
dpd_lane_140gbd_lp,period_ns,0.9142
dpd_lane_140gbd_lp,power_mw,26.4947
dpd_lane_140gbd_lp,setup_slack_ns,0.04375
dpd_lane_140gbd_lp,synth_cells,9829
dpd_lane_140gbd_lp,timed_endpoints,7220
dpd_lane_140gbd_lp,wire_length_um,51064.6
