name,figure,value
vimba_chip,bench_all_acquiring_ns,86131
vimba_chip,bench_first_lock_ns,1.20621e+07
vimba_chip,bench_symbol_cycles,2492
vimba_chip,cell_area_um2,575.165
vimba_chip,core_area_um2,3.45301e+06
vimba_chip,die_area_um2,6.63578e+06
vimba_chip,excepted_endpoints,92
vimba_chip,exceptions,18
vimba_chip,hold_slack_ns,0.753687
vimba_chip,max_delays_ns,8.695
vimba_chip,multicycles,3
vimba_chip,period_ns,8.695
vimba_chip,power_mw,15.5045
vimba_chip,setup_slack_ns,1.43056
vimba_chip,synth_cells,45
vimba_chip,timed_endpoints,122
vimba_chip,wire_length_um,28204.4
vimba_core,bench_all_acquiring_ns,86131
vimba_core,bench_first_lock_ns,1.20621e+07
vimba_core,bench_symbol_cycles,2492
vimba_core,cell_area_um2,863696
vimba_core,core_area_um2,3.29205e+06
vimba_core,die_area_um2,3.29205e+06
vimba_core,excepted_endpoints,1180
vimba_core,exceptions,17
vimba_core,hold_slack_ns,0.086304
vimba_core,max_delays_ns,8.695
vimba_core,multicycles,3
vimba_core,period_ns,8.695
vimba_core,power_mw,15.439
vimba_core,setup_slack_ns,0.870826
vimba_core,synth_cells,36156
vimba_core,timed_endpoints,91135
vimba_core,wire_length_um,3.87729e+06
