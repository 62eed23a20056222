name,figure,value
irx_fbank,bench_latency_cycles,1536
irx_fbank,bench_power_from_ns,129115
irx_fbank,bench_power_to_ns,276571
irx_fbank,bench_symbol_cycles,983
irx_fbank,cell_area_um2,610134
irx_fbank,core_area_um2,1.83096e+06
irx_fbank,die_area_um2,1.87373e+06
irx_fbank,excepted_endpoints,0
irx_fbank,exceptions,4
irx_fbank,hold_slack_ns,0.063786
irx_fbank,period_ns,8.333
irx_fbank,power_mw,51.9858
irx_fbank,setup_slack_ns,0.268241
irx_fbank,synth_cells,29118
irx_fbank,timed_endpoints,22708
irx_fbank,wire_length_um,1.73466e+06
irx_top,bench_latency_cycles,1536
irx_top,bench_power_from_ns,129115
irx_top,bench_power_to_ns,276571
irx_top,bench_symbol_cycles,983
irx_top,cell_area_um2,467057
irx_top,core_area_um2,9.59597e+06
irx_top,die_area_um2,9.75477e+06
irx_top,excepted_endpoints,2584
irx_top,exceptions,32
irx_top,hold_slack_ns,0.062242
irx_top,max_delays_ns,34.333
irx_top,period_ns,8.333
irx_top,power_mw,242.533
irx_top,setup_slack_ns,0.543998
irx_top,synth_cells,26499
irx_top,timed_endpoints,16050
irx_top,wire_length_um,2.48675e+06
