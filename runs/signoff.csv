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
