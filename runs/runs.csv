run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2
synth_first,2026-12-25,623edef,synthesis,-1.41,-4595.97,,,,107294,1119713
layout_first,2026-12-25,623edef,global route,-2.294,-328.023,0.243,44631,,107294,1119713
layout_free_channels,2026-12-25,7fe62c1,global route,-1.859,-124.485,0.235,5724,,105336,1105025
layout_capture,2026-12-25,3afdf52,global route,-0.225,-0.379,0.065,1056,,105448,1109671
layout_depth8,2026-12-25,3afdf52,global route,-0.970,-17.192,0.111,1876,,77363,815975
layout_depth8_start,2026-12-25,03d17ca,global route,-3.910,-560.705,0.068,2090,,78220,824765
layout_channels,2026-12-25,6bd54f9,global route,-5.462,-637.097,0.068,0,,78220,824765
layout_stock_tree,2026-12-25,2a41010,final,-3.794,-4043.100,0.002,0,0,78220,824765
layout_designed_tree,2026-12-25,a8711ee,final,-1.934,-45.456,0.059,0,0,78220,824765
layout_routed_repair,2026-12-25,10cefc2,final,0.035,0.000,0.069,0,0,78220,824765
layout_present_rtl_65,2026-12-25,3790dad,global route,-1.297,-49.052,0.083,1074,,84208,862546
layout_present_rtl,2026-12-25,320dcf1,final,-0.054,-0.074,0.071,0,0,84208,862546
layout_route_check,2026-12-25,0769b15,final,0.052,0.000,0.067,0,0,84208,862546
ci_functional_fixes,2026-12-25,14f3847,final,-0.390,-52.939,0.054,0,0,90835,910698
layout_copies_a,2026-12-25,f002506,final,-1.427,-121.006,0.079,0,0,90835,910698
layout_quarters_b,2026-12-25,f002506,final,-0.901,-191.272,0.047,0,0,90835,910698
layout_copies_d,2026-12-25,f002506,final,-0.140,-0.926,0.055,0,0,90835,910698
layout_copies_e,2026-12-25,f002506,final,-0.116,-0.131,0.055,0,0,90835,910698
layout_leaves_f,2026-12-25,f002506,final,-0.455,-24.419,0.081,0,0,90835,910698
layout_effort_h,2026-12-25,f4a172d,final,-0.164,-0.403,0.051,0,0,90835,910698
layout_raised_i,2026-12-25,f002506,final,-0.495,-7.619,0.056,0,0,90835,910698
layout_closure,2026-12-25,810282a,final,0.227,0.000,0.105,0,0,90835,910698
signoff_second,2026-12-25,810282a,sign-off,0.156,0.000,0.029,0,0,90835,910698
timing_correlation,2026-12-25,95b3962,final,0.155,0.000,0.029,0,0,90835,910698
eco_second,2026-12-26,19a9978,eco,0.165,0.000,0.016,0,0,90835,910698
outline_a1,2026-12-25,7037ed6,groute,-3.101,-304.365,-0.194,4205,,91122,
outline_a2,2026-12-25,7037ed6,groute,-2.657,-158.282,0.067,4017,,91122,
outline_a3,2026-12-25,7037ed6,groute,-1.856,-196.075,0.005,3763,,91122,
outline_f14,2026-12-25,7037ed6,final,-0.513,-71.897,0.006,0,0,91122,
layout_h3,2026-12-26,97f9ec3,final,-0.093,-0.159,0.042,0,0,91122,
signoff_third,2026-12-26,d26e573,sign-off,-0.092,-0.158,0.041,0,0,91110,
eco_second_h3,2026-12-26,43bd5ec,eco,-0.136,,0.022,0,,91110,
layout_g2,2026-12-26,97f9ec3,final,-3.545,-229.311,-0.114,0,0,91122,
clock_b,2026-12-26,788620d,final,0.138,0.000,0.073,,0,,
signoff_fourth,2026-12-26,788620d,sign-off,0.140,0.000,0.073,,0,91110,
clock_f,2026-12-26,4c96a03,final,0.153,0.000,0.073,,,,
clock_g,2026-12-26,4c96a03,final,0.086,0.000,0.067,,,,
clock_h,2026-12-26,4c96a03,final,0.163,0.000,0.059,,,,
clock_i,2026-12-26,4c96a03,final,0.237,0.000,0.051,,,,
stage_first,2026-12-26,7c19731,final,0.237,0.000,0.043,,0,,
stage_eco_a,2026-12-26,dcef05e,eco,0.225,,0.032,,,,
stage_eco_b,2026-12-26,dcef05e,eco,0.183,,0.033,,,,
stage_eco_c,2026-12-26,7c19731,eco,0.184,,0.032,,,,
release11_first,2026-12-26,5f7059f,sign-off,0.239,0.000,0.043,,0,91110,
release11_second,2026-12-26,5f7059f,sign-off,0.184,,0.032,,0,91110,
spares_a,2026-12-26,uncommitted,global route,,,,4272,,,
spares_b,2026-12-26,uncommitted,final,0.074,,0.068,0,0,,
spares_c,2026-12-26,uncommitted,final,-0.338,-4.376,0.084,0,0,,
spares_d,2026-12-26,uncommitted,final,-0.094,,0.078,0,0,,
spares_e_first,2026-12-27,539404b,final,0.105,0.000,0.076,0,0,161464,
spares_f,2026-12-27,uncommitted,final,0.032,,0.074,0,0,161569,
spares_e_second,2026-12-27,539404b,eco,0.105,,0.056,,,161848,
metal_attempt1,2026-12-27,c86522b,eco,-9.755,,0.056,,,161848,
spares_g_first,2026-12-27,uncommitted,final,-0.217,-8.331,0.078,0,0,159130,
spares_h_first,2026-12-27,uncommitted,final,0.034,0.000,0.073,0,0,159275,
spares_i_first,2026-12-27,uncommitted,final,-0.048,-0.074,0.050,0,0,159550,
spares_j_first,2026-12-27,10717ee,final,0.196,0.000,0.053,0,0,159543,
spares_j_second,2026-12-27,10717ee,eco,0.208,,0.031,,,159753,
metal_attempt3,2026-12-27,543b160,eco,-2.002,,0.033,,,159753,
spares_k_first,2026-12-27,uncommitted,final,-0.198,-3.056,0.092,0,0,160693,
rtl_faults_a,2026-12-27,30bd078,final,-0.706,-19.266,0.052,0,0,160045,
rtl_faults_b,2026-12-27,uncommitted,final,-0.438,-10.220,0.074,0,0,160997,
rtl_faults_c,2026-12-27,uncommitted,final,-0.265,-3.078,0.074,0,0,160798,
rtl_faults_d,2026-12-27,uncommitted,final,-0.685,-18.917,0.055,0,0,160031,
rtl_faults_e,2026-12-28,3b44f7f,global route,,,,88,,,
rtl_faults_f,2026-12-28,uncommitted,route,-2.573,-837.503,0.079,,,,
rtl_faults_g,2026-12-28,uncommitted,global route,,,,4,,,
rtl_faults_h,2026-12-28,48ea890,final,-0.049,-0.180,0.052,0,,162436,
rtl_faults_i,2026-12-28,7e1f757,final,0.110,0.000,0.051,0,,162444,
rtl_faults_i_signoff,2026-12-28,7e1f757,sign-off,0.109,,0.052,,0,91061,
rtl_faults_i_second,2026-12-28,7e1f757,eco,0.085,,0.035,,,163026,
clock_bands_j,2026-12-28,315623d,final,0.354,0.000,0.074,0,,157948,
clock_bands_k1,2026-12-28,64841f8,global route,-1.703,-44.163,0.064,1,,,
clock_bands_k,2026-12-28,83c2cc4,final,0.207,0.000,0.062,0,,159362,
clock_bands_k_signoff,2026-12-28,08ac6a3,sign-off,0.208,,0.059,,0,91061,
clock_bands_k_second,2026-12-28,83c2cc4,eco,0.140,,0.038,,,159883,
clock_bands_k_signoff_second,2026-12-28,5289ebf,sign-off,0.139,,0.039,,0,91061,
