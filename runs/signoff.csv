name,figure,value
dftx,bench_cycles,40265
dftx,bench_samples_per_cycle,1
dftx,bench_symbols_per_kcycle,497.3
dftx,bench_window_end_ns,343206
dftx,bench_window_start_ns,130521
dftx,cell_area_um2,868932
dftx,core_area_um2,2.6585e+06
dftx,die_area_um2,2.73449e+06
dftx,excepted_endpoints,1961
dftx,exceptions,22
dftx,hold_slack_ns,0.007764
dftx,max_delays_ns,77.772
dftx,period_ns,8.696
dftx,power_mw,76.8431
dftx,setup_slack_ns,0.582039
dftx,synth_cells,87616
dftx,timed_endpoints,49383
dftx,wire_length_um,2.03897e+06
