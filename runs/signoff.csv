name,figure,value
ulrx,bench_beat_cycles,5.19
ulrx,bench_cycles,203604
ulrx,bench_latency_hr_cycles,2285
ulrx,bench_latency_lr_cycles,1318
ulrx,bench_latency_rep_hr_cycles,2287
ulrx,bench_latency_rep_lr_cycles,1317
ulrx,bench_min_clock_phase_ns,6.51
ulrx,cell_area_um2,686597
ulrx,core_area_um2,6.49461e+06
ulrx,die_area_um2,6.60596e+06
ulrx,excepted_endpoints,6952
ulrx,exceptions,38
ulrx,hold_slack_ns,0.051635
ulrx,max_delays_ns,99.0625
ulrx,period_ns,13.0208
ulrx,power_mw,145.714
ulrx,setup_slack_ns,0.685073
ulrx,synth_cells,61831
ulrx,timed_endpoints,72540
ulrx,wire_length_um,3.28211e+06
