name,figure,value
dpd_ident,bench_cycles_per_update,44
dpd_ident,cell_area_um2,4328.98
dpd_ident,core_area_um2,48370.6
dpd_ident,die_area_um2,50409.5
dpd_ident,excepted_endpoints,48
dpd_ident,exceptions,8
dpd_ident,hold_slack_ns,0.012685
dpd_ident,max_delays_ns,0.9846
dpd_ident,period_ns,0.9846
dpd_ident,setup_slack_ns,0.023787
dpd_ident,synth_cells,17852
dpd_ident,timed_endpoints,26611
dpd_ident,wire_length_um,306739
dpd_lane,cell_area_um2,1614.14
dpd_lane,core_area_um2,4483.64
dpd_lane,die_area_um2,4777.57
dpd_lane,excepted_endpoints,0
dpd_lane,exceptions,2
dpd_lane,hold_slack_ns,0.008075
dpd_lane,period_ns,0.9846
dpd_lane,power_mw,31.4857
dpd_lane,setup_slack_ns,0.037901
dpd_lane,synth_cells,9788
dpd_lane,timed_endpoints,7162
dpd_lane,wire_length_um,47038
