name,figure,value
roir,bench_accept_interval,65
roir,bench_accept_interval_late,64.79
roir,bench_accept_interval_moving,100.51
roir,bench_l1a_latency,7
roir,cell_area_um2,1.24413e+06
roir,core_area_um2,6.54375e+06
roir,die_area_um2,6.59767e+06
roir,die_aspect,1.59813
roir,excepted_endpoints,4590
roir,exceptions,14
roir,hold_slack_ns,0.072621
roir,max_delays_ns,49.26
roir,period_ns,9.26
roir,power_mw,257.766
roir,setup_slack_ns,0.13951
roir,synth_cells,91110
roir,timed_endpoints,96616
roir,wire_length_um,8.98059e+06
