name,figure,value
maracas,bench_block_cycles,256
maracas,bench_latency_cycles,17
maracas,cell_area_um2,5673.81
maracas,core_area_um2,31196.5
maracas,die_area_um2,33067.4
maracas,excepted_endpoints,288
maracas,exceptions,8
maracas,hold_slack_ns,0.012616
maracas,max_delays_ns,0.943
maracas,period_ns,0.943
maracas,power_mw,78.0053
maracas,setup_slack_ns,0.036894
maracas,synth_cells,28222
maracas,timed_endpoints,32258
maracas,wire_length_um,289934
