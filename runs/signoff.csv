name,figure,value
fidenza_acq,bench_detect_latency_cycles,8
fidenza_acq,bench_format_latency_cycles,38
fidenza_acq,bench_window_cycles,1066
fidenza_acq,cell_area_um2,340867
fidenza_acq,core_area_um2,3.28101e+06
fidenza_acq,detect_latency_spread,0
fidenza_acq,die_area_um2,3.31853e+06
fidenza_acq,excepted_endpoints,1352
fidenza_acq,exceptions,10
fidenza_acq,hold_slack_ns,0.040143
fidenza_acq,max_delays_ns,23.333
fidenza_acq,period_ns,13.333
fidenza_acq,power_mw,153.037
fidenza_acq,setup_slack_ns,1.46355
fidenza_acq,synth_cells,19578
fidenza_acq,timed_endpoints,26185
fidenza_acq,wire_length_um,1.71913e+06
fidenza_acq_100mhz,bench_detect_latency_cycles,8
fidenza_acq_100mhz,bench_format_latency_cycles,38
fidenza_acq_100mhz,bench_window_cycles,1068
fidenza_acq_100mhz,cell_area_um2,345351
fidenza_acq_100mhz,core_area_um2,3.28101e+06
fidenza_acq_100mhz,detect_latency_spread,0
fidenza_acq_100mhz,die_area_um2,3.31853e+06
fidenza_acq_100mhz,excepted_endpoints,1560
fidenza_acq_100mhz,exceptions,10
fidenza_acq_100mhz,hold_slack_ns,0.03934
fidenza_acq_100mhz,max_delays_ns,10
fidenza_acq_100mhz,period_ns,10
fidenza_acq_100mhz,power_mw,204.537
fidenza_acq_100mhz,setup_slack_ns,0.737233
fidenza_acq_100mhz,synth_cells,20716
fidenza_acq_100mhz,timed_endpoints,27145
fidenza_acq_100mhz,wire_length_um,1.71007e+06
fidenza_acq_100mhz_lp,bench_detect_latency_cycles,8
fidenza_acq_100mhz_lp,bench_format_latency_cycles,38
fidenza_acq_100mhz_lp,bench_window_cycles,1068
fidenza_acq_100mhz_lp,cell_area_um2,349834
fidenza_acq_100mhz_lp,core_area_um2,3.28101e+06
fidenza_acq_100mhz_lp,detect_latency_spread,0
fidenza_acq_100mhz_lp,die_area_um2,3.31853e+06
fidenza_acq_100mhz_lp,excepted_endpoints,1528
fidenza_acq_100mhz_lp,exceptions,10
fidenza_acq_100mhz_lp,hold_slack_ns,0.111615
fidenza_acq_100mhz_lp,max_delays_ns,10
fidenza_acq_100mhz_lp,period_ns,10
fidenza_acq_100mhz_lp,power_mw,182.314
fidenza_acq_100mhz_lp,setup_slack_ns,0.449851
fidenza_acq_100mhz_lp,synth_cells,21522
fidenza_acq_100mhz_lp,timed_endpoints,27208
fidenza_acq_100mhz_lp,wire_length_um,1.77587e+06
fidenza_acq_100mhz_lp_2_3,bench_detect_latency_cycles,8
fidenza_acq_100mhz_lp_2_3,bench_format_latency_cycles,38
fidenza_acq_100mhz_lp_2_3,bench_window_cycles,1068
fidenza_acq_100mhz_lp_2_3,cell_area_um2,358641
fidenza_acq_100mhz_lp_2_3,core_area_um2,3.28101e+06
fidenza_acq_100mhz_lp_2_3,detect_latency_spread,0
fidenza_acq_100mhz_lp_2_3,die_area_um2,3.31853e+06
fidenza_acq_100mhz_lp_2_3,excepted_endpoints,1578
fidenza_acq_100mhz_lp_2_3,exceptions,10
fidenza_acq_100mhz_lp_2_3,hold_slack_ns,0.084606
fidenza_acq_100mhz_lp_2_3,max_delays_ns,10
fidenza_acq_100mhz_lp_2_3,period_ns,10
fidenza_acq_100mhz_lp_2_3,power_mw,183.111
fidenza_acq_100mhz_lp_2_3,setup_slack_ns,0.303563
fidenza_acq_100mhz_lp_2_3,synth_cells,21486
fidenza_acq_100mhz_lp_2_3,timed_endpoints,27233
fidenza_acq_100mhz_lp_2_3,wire_length_um,1.83559e+06
fidenza_acq_100mhz_lp_2_4,bench_detect_latency_cycles,8
fidenza_acq_100mhz_lp_2_4,bench_format_latency_cycles,38
fidenza_acq_100mhz_lp_2_4,bench_window_cycles,1068
fidenza_acq_100mhz_lp_2_4,cell_area_um2,350444
fidenza_acq_100mhz_lp_2_4,core_area_um2,3.28101e+06
fidenza_acq_100mhz_lp_2_4,detect_latency_spread,0
fidenza_acq_100mhz_lp_2_4,die_area_um2,3.31853e+06
fidenza_acq_100mhz_lp_2_4,excepted_endpoints,1584
fidenza_acq_100mhz_lp_2_4,exceptions,10
fidenza_acq_100mhz_lp_2_4,hold_slack_ns,0.042893
fidenza_acq_100mhz_lp_2_4,max_delays_ns,10
fidenza_acq_100mhz_lp_2_4,period_ns,10
fidenza_acq_100mhz_lp_2_4,power_mw,182.743
fidenza_acq_100mhz_lp_2_4,setup_slack_ns,0.30523
fidenza_acq_100mhz_lp_2_4,synth_cells,21513
fidenza_acq_100mhz_lp_2_4,timed_endpoints,27237
fidenza_acq_100mhz_lp_2_4,wire_length_um,1.80933e+06
fidenza_acq_100mhz_lp_eco2,bench_detect_latency_cycles,8
fidenza_acq_100mhz_lp_eco2,bench_format_latency_cycles,38
fidenza_acq_100mhz_lp_eco2,bench_window_cycles,1068
fidenza_acq_100mhz_lp_eco2,cell_area_um2,349834
fidenza_acq_100mhz_lp_eco2,core_area_um2,3.28101e+06
fidenza_acq_100mhz_lp_eco2,detect_latency_spread,0
fidenza_acq_100mhz_lp_eco2,die_area_um2,3.31853e+06
fidenza_acq_100mhz_lp_eco2,excepted_endpoints,1528
fidenza_acq_100mhz_lp_eco2,exceptions,10
fidenza_acq_100mhz_lp_eco2,hold_slack_ns,0.111615
fidenza_acq_100mhz_lp_eco2,max_delays_ns,10
fidenza_acq_100mhz_lp_eco2,period_ns,10
fidenza_acq_100mhz_lp_eco2,power_mw,182.314
fidenza_acq_100mhz_lp_eco2,setup_slack_ns,0.449851
fidenza_acq_100mhz_lp_eco2,synth_cells,20736
fidenza_acq_100mhz_lp_eco2,timed_endpoints,27208
fidenza_acq_100mhz_lp_eco2,wire_length_um,1.77634e+06
fidenza_acq_eco1,bench_detect_latency_cycles,8
fidenza_acq_eco1,bench_format_latency_cycles,38
fidenza_acq_eco1,bench_window_cycles,1066
fidenza_acq_eco1,cell_area_um2,344422
fidenza_acq_eco1,core_area_um2,3.28101e+06
fidenza_acq_eco1,detect_latency_spread,0
fidenza_acq_eco1,die_area_um2,3.31853e+06
fidenza_acq_eco1,excepted_endpoints,1380
fidenza_acq_eco1,exceptions,10
fidenza_acq_eco1,hold_slack_ns,0.039419
fidenza_acq_eco1,max_delays_ns,23.333
fidenza_acq_eco1,period_ns,13.333
fidenza_acq_eco1,power_mw,153.093
fidenza_acq_eco1,setup_slack_ns,1.41142
fidenza_acq_eco1,synth_cells,19760
fidenza_acq_eco1,timed_endpoints,26237
fidenza_acq_eco1,wire_length_um,1.75702e+06
