name,figure,value
fidenza_acq,bench_detect_latency_cycles,8
fidenza_acq,bench_window_cycles,1066
fidenza_acq,cell_area_um2,327664
fidenza_acq,core_area_um2,3.62927e+06
fidenza_acq,detect_latency_spread,0
fidenza_acq,die_area_um2,3.6694e+06
fidenza_acq,excepted_endpoints,1282
fidenza_acq,exceptions,10
fidenza_acq,hold_slack_ns,0.091804
fidenza_acq,max_delays_ns,23.333
fidenza_acq,period_ns,13.333
fidenza_acq,power_mw,152.262
fidenza_acq,setup_slack_ns,0.656053
fidenza_acq,synth_cells,19497
fidenza_acq,timed_endpoints,26134
fidenza_acq,wire_length_um,1.61439e+06
