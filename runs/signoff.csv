name,figure,value
fidenza_acq,bench_detect_latency_cycles,8
fidenza_acq,bench_window_cycles,1066
fidenza_acq,cell_area_um2,328311
fidenza_acq,core_area_um2,3.62927e+06
fidenza_acq,detect_latency_spread,0
fidenza_acq,die_area_um2,3.6694e+06
fidenza_acq,excepted_endpoints,1290
fidenza_acq,exceptions,10
fidenza_acq,hold_slack_ns,0.096314
fidenza_acq,max_delays_ns,23.333
fidenza_acq,period_ns,13.333
fidenza_acq,power_mw,152.456
fidenza_acq,setup_slack_ns,0.65118
fidenza_acq,synth_cells,19497
fidenza_acq,timed_endpoints,26142
fidenza_acq,wire_length_um,1.616e+06
