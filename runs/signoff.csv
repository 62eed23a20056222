name,figure,value
irx_fbank,bench_latency_cycles,1444
irx_fbank,bench_power_from_ns,129115
irx_fbank,bench_power_to_ns,276571
irx_fbank,bench_symbol_cycles,983
irx_fbank,cell_area_um2,606398
irx_fbank,core_area_um2,1.83096e+06
irx_fbank,die_area_um2,1.87373e+06
irx_fbank,excepted_endpoints,0
irx_fbank,exceptions,3
irx_fbank,hold_slack_ns,0.013312
irx_fbank,period_ns,8.333
irx_fbank,power_mw,51.1941
irx_fbank,setup_slack_ns,0.143774
irx_fbank,synth_cells,28929
irx_fbank,timed_endpoints,27583
irx_fbank,wire_length_um,1.72541e+06
irx_top,bench_latency_cycles,1444
irx_top,bench_power_from_ns,129115
irx_top,bench_power_to_ns,276571
irx_top,bench_symbol_cycles,983
irx_top,cell_area_um2,485526
irx_top,core_area_um2,9.59597e+06
irx_top,die_area_um2,9.75477e+06
irx_top,excepted_endpoints,19418
irx_top,exceptions,32
irx_top,hold_slack_ns,0.042965
irx_top,max_delays_ns,74.333
irx_top,period_ns,8.333
irx_top,power_mw,240.201
irx_top,setup_slack_ns,0.461512
irx_top,synth_cells,27765
irx_top,timed_endpoints,20370
irx_top,wire_length_um,2.34907e+06
irx_top_eco1,bench_latency_cycles,1444
irx_top_eco1,bench_power_from_ns,129067
irx_top_eco1,bench_power_to_ns,276523
irx_top_eco1,bench_symbol_cycles,983
irx_top_eco1,cell_area_um2,485686
irx_top_eco1,core_area_um2,9.59597e+06
irx_top_eco1,die_area_um2,9.75477e+06
irx_top_eco1,excepted_endpoints,19418
irx_top_eco1,exceptions,32
irx_top_eco1,hold_slack_ns,0.042984
irx_top_eco1,max_delays_ns,74.333
irx_top_eco1,period_ns,8.333
irx_top_eco1,power_mw,240.201
irx_top_eco1,setup_slack_ns,0.461512
irx_top_eco1,synth_cells,27799
irx_top_eco1,timed_endpoints,20370
irx_top_eco1,wire_length_um,2.34997e+06
