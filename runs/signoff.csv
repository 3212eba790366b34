name,figure,value
dftx,bench_cycles,40265
dftx,bench_samples_per_cycle,1
dftx,bench_symbols_per_kcycle,497.44
dftx,bench_window_end_ns,343206
dftx,bench_window_start_ns,137382
dftx,cell_area_um2,894301
dftx,core_area_um2,2.67554e+06
dftx,die_area_um2,2.75178e+06
dftx,excepted_endpoints,1953
dftx,exceptions,22
dftx,hold_slack_ns,0.098372
dftx,max_delays_ns,77.772
dftx,period_ns,8.696
dftx,power_mw,81.1898
dftx,setup_slack_ns,0.136246
dftx,synth_cells,88235
dftx,timed_endpoints,50643
dftx,wire_length_um,2.30615e+06
