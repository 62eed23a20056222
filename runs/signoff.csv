name,figure,value
irx_fbank,bench_latency_cycles,1444
irx_fbank,bench_power_from_ns,133259
irx_fbank,bench_power_to_ns,280715
irx_fbank,bench_symbol_cycles,983
irx_fbank,cell_area_um2,545160
irx_fbank,core_area_um2,1.7425e+06
irx_fbank,die_area_um2,1.78421e+06
irx_fbank,excepted_endpoints,0
irx_fbank,exceptions,3
irx_fbank,hold_slack_ns,0.091014
irx_fbank,period_ns,8.333
irx_fbank,power_mw,47.507
irx_fbank,setup_slack_ns,0.419254
irx_fbank,synth_cells,25540
irx_fbank,timed_endpoints,25254
irx_fbank,wire_length_um,1.51166e+06
irx_top,bench_latency_cycles,1444
irx_top,bench_power_from_ns,133259
irx_top,bench_power_to_ns,280715
irx_top,bench_symbol_cycles,983
irx_top,cell_area_um2,449178
irx_top,core_area_um2,9.19137e+06
irx_top,die_area_um2,9.34676e+06
irx_top,excepted_endpoints,19044
irx_top,exceptions,31
irx_top,hold_slack_ns,0.036852
irx_top,max_delays_ns,74.333
irx_top,period_ns,8.333
irx_top,power_mw,224.641
irx_top,setup_slack_ns,0.291421
irx_top,synth_cells,26101
irx_top,timed_endpoints,18230
irx_top,wire_length_um,2.34175e+06
