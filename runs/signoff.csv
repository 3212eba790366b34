name,figure,value
dftx,bench_cycles,40265
dftx,bench_samples_per_cycle,1
dftx,bench_symbols_per_kcycle,497.44
dftx,bench_window_end_ns,343206
dftx,bench_window_start_ns,137382
dftx,cell_area_um2,925021
dftx,core_area_um2,2.68727e+06
dftx,die_area_um2,2.76398e+06
dftx,excepted_endpoints,1981
dftx,exceptions,24
dftx,hold_slack_ns,0.100015
dftx,max_delays_ns,77.772
dftx,period_ns,8.696
dftx,power_mw,81.2501
dftx,setup_slack_ns,0
dftx,synth_cells,90732
dftx,timed_endpoints,52174
dftx,wire_length_um,2.13568e+06
dftx_eco1,bench_cycles,40265
dftx_eco1,bench_samples_per_cycle,1
dftx_eco1,bench_symbols_per_kcycle,497.44
dftx_eco1,bench_window_end_ns,343206
dftx_eco1,bench_window_start_ns,137382
dftx_eco1,cell_area_um2,892864
dftx_eco1,core_area_um2,2.66964e+06
dftx_eco1,die_area_um2,2.74623e+06
dftx_eco1,excepted_endpoints,1953
dftx_eco1,exceptions,22
dftx_eco1,hold_slack_ns,0.099056
dftx_eco1,max_delays_ns,77.772
dftx_eco1,period_ns,8.696
dftx_eco1,power_mw,79.727
dftx_eco1,setup_slack_ns,0.026352
dftx_eco1,synth_cells,89414
dftx_eco1,timed_endpoints,51014
dftx_eco1,wire_length_um,2.1337e+06
dftx_eco2,bench_cycles,40265
dftx_eco2,bench_samples_per_cycle,1
dftx_eco2,bench_symbols_per_kcycle,497.44
dftx_eco2,bench_window_end_ns,343206
dftx_eco2,bench_window_start_ns,137382
dftx_eco2,cell_area_um2,908780
dftx_eco2,core_area_um2,2.66964e+06
dftx_eco2,die_area_um2,2.74623e+06
dftx_eco2,excepted_endpoints,1953
dftx_eco2,exceptions,22
dftx_eco2,hold_slack_ns,0.09826
dftx_eco2,max_delays_ns,77.772
dftx_eco2,period_ns,8.696
dftx_eco2,power_mw,79.6417
dftx_eco2,setup_slack_ns,0.491778
dftx_eco2,synth_cells,89414
dftx_eco2,timed_endpoints,51014
dftx_eco2,wire_length_um,2.11917e+06
