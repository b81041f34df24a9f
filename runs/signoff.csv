name,figure,value
vd_asap7,bench_bits_per_clock,2
vd_asap7,bench_latency_deep,41
vd_asap7,bench_latency_mid,19
vd_asap7,bench_latency_shallow,13
vd_asap7,bench_survivor_steps,32
vd_asap7,cell_area_um2,3790.57
vd_asap7,core_area_um2,8398.08
vd_asap7,deep_latency_over_depth,9
vd_asap7,die_area_um2,8822.65
vd_asap7,excepted_endpoints,120
vd_asap7,exceptions,14
vd_asap7,hold_slack_ns,0.012041
vd_asap7,max_delays_ns,1
vd_asap7,period_ns,1
vd_asap7,power_mw,14.6306
vd_asap7,setup_slack_ns,0.023331
vd_asap7,synth_cells,26802
vd_asap7,timed_endpoints,13110
vd_asap7,wire_length_um,132628
vd_asap7_1g2,bench_bits_per_clock,2
vd_asap7_1g2,bench_latency_deep,41
vd_asap7_1g2,bench_latency_mid,19
vd_asap7_1g2,bench_latency_shallow,13
vd_asap7_1g2,bench_survivor_steps,32
vd_asap7_1g2,cell_area_um2,3803.7
vd_asap7_1g2,core_area_um2,8398.08
vd_asap7_1g2,deep_latency_over_depth,9
vd_asap7_1g2,die_area_um2,8822.65
vd_asap7_1g2,excepted_endpoints,120
vd_asap7_1g2,exceptions,14
vd_asap7_1g2,hold_slack_ns,0.007322
vd_asap7_1g2,max_delays_ns,0.828
vd_asap7_1g2,period_ns,0.828
vd_asap7_1g2,power_mw,18.3889
vd_asap7_1g2,setup_slack_ns,0.017594
vd_asap7_1g2,synth_cells,26809
vd_asap7_1g2,timed_endpoints,13110
vd_asap7_1g2,wire_length_um,131314
vd_asap7_eco1,bench_bits_per_clock,2
vd_asap7_eco1,bench_latency_deep,41
vd_asap7_eco1,bench_latency_mid,19
vd_asap7_eco1,bench_latency_shallow,13
vd_asap7_eco1,bench_survivor_steps,32
vd_asap7_eco1,cell_area_um2,3794.77
vd_asap7_eco1,core_area_um2,8398.08
vd_asap7_eco1,deep_latency_over_depth,9
vd_asap7_eco1,die_area_um2,8822.65
vd_asap7_eco1,excepted_endpoints,120
vd_asap7_eco1,exceptions,14
vd_asap7_eco1,hold_slack_ns,0.011968
vd_asap7_eco1,max_delays_ns,1
vd_asap7_eco1,period_ns,1
vd_asap7_eco1,power_mw,14.6429
vd_asap7_eco1,setup_slack_ns,0.027109
vd_asap7_eco1,synth_cells,26809
vd_asap7_eco1,timed_endpoints,13110
vd_asap7_eco1,wire_length_um,133085
vd_ihp,bench_bits_per_clock,2
vd_ihp,bench_latency_deep,41
vd_ihp,bench_latency_mid,19
vd_ihp,bench_latency_shallow,13
vd_ihp,bench_survivor_steps,32
vd_ihp,cell_area_um2,502718
vd_ihp,core_area_um2,1.01036e+06
vd_ihp,deep_latency_over_depth,9
vd_ihp,die_area_um2,1.14298e+06
vd_ihp,excepted_endpoints,116
vd_ihp,exceptions,14
vd_ihp,hold_slack_ns,0.071532
vd_ihp,max_delays_ns,5.952
vd_ihp,period_ns,5.952
vd_ihp,power_mw,65.6178
vd_ihp,setup_slack_ns,0.019565
vd_ihp,synth_cells,32460
vd_ihp,timed_endpoints,12990
vd_ihp,wire_length_um,1.44952e+06
vd_ihp_eco1,bench_bits_per_clock,2
vd_ihp_eco1,bench_latency_deep,41
vd_ihp_eco1,bench_latency_mid,19
vd_ihp_eco1,bench_latency_shallow,13
vd_ihp_eco1,bench_survivor_steps,32
vd_ihp_eco1,cell_area_um2,503157
vd_ihp_eco1,core_area_um2,1.01036e+06
vd_ihp_eco1,deep_latency_over_depth,9
vd_ihp_eco1,die_area_um2,1.14298e+06
vd_ihp_eco1,excepted_endpoints,116
vd_ihp_eco1,exceptions,14
vd_ihp_eco1,hold_slack_ns,0.070564
vd_ihp_eco1,max_delays_ns,5.952
vd_ihp_eco1,period_ns,5.952
vd_ihp_eco1,power_mw,65.6814
vd_ihp_eco1,setup_slack_ns,0.141082
vd_ihp_eco1,synth_cells,32537
vd_ihp_eco1,timed_endpoints,12990
vd_ihp_eco1,wire_length_um,1.45383e+06
vd_ihp_lp,bench_bits_per_clock,2
vd_ihp_lp,bench_latency_deep,41
vd_ihp_lp,bench_latency_mid,19
vd_ihp_lp,bench_latency_shallow,13
vd_ihp_lp,bench_survivor_steps,32
vd_ihp_lp,cell_area_um2,480841
vd_ihp_lp,core_area_um2,1.01036e+06
vd_ihp_lp,deep_latency_over_depth,9
vd_ihp_lp,die_area_um2,1.14298e+06
vd_ihp_lp,excepted_endpoints,116
vd_ihp_lp,exceptions,14
vd_ihp_lp,hold_slack_ns,0.079566
vd_ihp_lp,max_delays_ns,5.952
vd_ihp_lp,period_ns,5.952
vd_ihp_lp,power_mw,53.599
vd_ihp_lp,setup_slack_ns,0.167079
vd_ihp_lp,synth_cells,32537
vd_ihp_lp,timed_endpoints,12990
vd_ihp_lp,wire_length_um,1.4271e+06
