name,figure,value
roir,bench_accept_interval,65
roir,bench_accept_interval_late,64.79
roir,bench_accept_interval_moving,100.51
roir,bench_l1a_latency,7
roir,cell_area_um2,1.22745e+06
roir,core_area_um2,6.53308e+06
roir,die_area_um2,6.58697e+06
roir,excepted_endpoints,4590
roir,exceptions,14
roir,hold_slack_ns,0.028794
roir,max_delays_ns,49.26
roir,period_ns,9.26
roir,power_mw,249.491
roir,setup_slack_ns,0.156019
roir,synth_cells,90835
roir,timed_endpoints,96520
roir,wire_length_um,9.07568e+06
