name,figure,value
roir,bench_accept_interval,65
roir,bench_accept_interval_late,64.79
roir,bench_accept_interval_moving,100.51
roir,bench_l1a_latency,7
roir,cell_area_um2,1.25524e+06
roir,core_area_um2,6.54375e+06
roir,die_area_um2,6.59767e+06
roir,die_aspect,1.59813
roir,excepted_endpoints,4590
roir,exceptions,14
roir,hold_slack_ns,0.043059
roir,max_delays_ns,49.26
roir,period_ns,9.26
roir,power_mw,257.534
roir,setup_slack_ns,0.239321
roir,synth_cells,91110
roir,timed_endpoints,96616
roir,wire_length_um,8.97823e+06
roir_eco,bench_accept_interval,65
roir_eco,bench_accept_interval_late,64.79
roir_eco,bench_accept_interval_moving,100.51
roir_eco,bench_l1a_latency,7
roir_eco,cell_area_um2,1.25796e+06
roir_eco,core_area_um2,6.54375e+06
roir_eco,die_area_um2,6.59767e+06
roir_eco,die_aspect,1.59813
roir_eco,eco_changed_cells,304
roir_eco,excepted_endpoints,4590
roir_eco,exceptions,14
roir_eco,hold_slack_ns,0.032026
roir_eco,max_delays_ns,49.26
roir_eco,period_ns,9.26
roir_eco,power_mw,257.67
roir_eco,setup_slack_ns,0.184344
roir_eco,synth_cells,91110
roir_eco,timed_endpoints,96616
roir_eco,wire_length_um,8.98501e+06
