name,figure,value
ulrx,bench_beat_cycles,5.19
ulrx,bench_cycles,203696
ulrx,bench_latency_hr_cycles,2285
ulrx,bench_latency_lr_cycles,1320
ulrx,bench_min_clock_phase_ns,6.51
ulrx,cell_area_um2,729809
ulrx,core_area_um2,6.49461e+06
ulrx,die_area_um2,6.60596e+06
ulrx,excepted_endpoints,6988
ulrx,exceptions,38
ulrx,hold_slack_ns,0.042959
ulrx,max_delays_ns,99.0625
ulrx,period_ns,13.0208
ulrx,power_mw,151.171
ulrx,setup_slack_ns,0.508903
ulrx,synth_cells,62202
ulrx,timed_endpoints,72417
ulrx,wire_length_um,3.31136e+06
