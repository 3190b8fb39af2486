name,figure,value
maracas,bench_block_cycles,256
maracas,bench_latency_cycles,17
maracas,cell_area_um2,5788.38
maracas,core_area_um2,31196.5
maracas,die_area_um2,33067.4
maracas,excepted_endpoints,300
maracas,exceptions,8
maracas,hold_slack_ns,0.015042
maracas,max_delays_ns,0.943
maracas,period_ns,0.943
maracas,power_mw,78.1419
maracas,setup_slack_ns,0.031088
maracas,synth_cells,28260
maracas,timed_endpoints,32126
maracas,wire_length_um,287948
maracas-1g20,bench_block_cycles,256
maracas-1g20,bench_latency_cycles,17
maracas-1g20,cell_area_um2,5989.48
maracas-1g20,core_area_um2,31196.5
maracas-1g20,die_area_um2,33067.4
maracas-1g20,excepted_endpoints,300
maracas-1g20,exceptions,8
maracas-1g20,hold_slack_ns,0.012529
maracas-1g20,max_delays_ns,0.833
maracas-1g20,period_ns,0.833
maracas-1g20,power_mw,85.9566
maracas-1g20,setup_slack_ns,0.021896
maracas-1g20,synth_cells,28611
maracas-1g20,timed_endpoints,32110
maracas-1g20,wire_length_um,299060
maracas-1g20-base3,bench_block_cycles,256
maracas-1g20-base3,bench_latency_cycles,17
maracas-1g20-base3,cell_area_um2,6232.35
maracas-1g20-base3,core_area_um2,31196.5
maracas-1g20-base3,die_area_um2,33067.4
maracas-1g20-base3,excepted_endpoints,316
maracas-1g20-base3,exceptions,8
maracas-1g20-base3,hold_slack_ns,0.010386
maracas-1g20-base3,max_delays_ns,0.833
maracas-1g20-base3,period_ns,0.833
maracas-1g20-base3,power_mw,66.8985
maracas-1g20-base3,setup_slack_ns,0.02176
maracas-1g20-base3,synth_cells,28734
maracas-1g20-base3,timed_endpoints,32178
maracas-1g20-base3,wire_length_um,305856
maracas-1g20-compact,bench_block_cycles,256
maracas-1g20-compact,bench_latency_cycles,17
maracas-1g20-compact,cell_area_um2,6135.41
maracas-1g20-compact,core_area_um2,27060.5
maracas-1g20-compact,die_area_um2,28805.4
maracas-1g20-compact,excepted_endpoints,316
maracas-1g20-compact,exceptions,8
maracas-1g20-compact,hold_slack_ns,0.008223
maracas-1g20-compact,max_delays_ns,0.833
maracas-1g20-compact,period_ns,0.833
maracas-1g20-compact,power_mw,66.9142
maracas-1g20-compact,setup_slack_ns,0.029769
maracas-1g20-compact,synth_cells,28734
maracas-1g20-compact,timed_endpoints,32206
maracas-1g20-compact,wire_length_um,316768
maracas-1g20-eco1,bench_block_cycles,256
maracas-1g20-eco1,bench_latency_cycles,17
maracas-1g20-eco1,cell_area_um2,5989.48
maracas-1g20-eco1,core_area_um2,31196.5
maracas-1g20-eco1,die_area_um2,33067.4
maracas-1g20-eco1,excepted_endpoints,304
maracas-1g20-eco1,exceptions,8
maracas-1g20-eco1,hold_slack_ns,0.012529
maracas-1g20-eco1,max_delays_ns,0.833
maracas-1g20-eco1,period_ns,0.833
maracas-1g20-eco1,power_mw,85.9567
maracas-1g20-eco1,setup_slack_ns,0.021896
maracas-1g20-eco1,synth_cells,28642
maracas-1g20-eco1,timed_endpoints,32114
maracas-1g20-eco1,wire_length_um,299196
maracas-1g20-low,bench_block_cycles,256
maracas-1g20-low,bench_latency_cycles,17
maracas-1g20-low,cell_area_um2,6163.11
maracas-1g20-low,core_area_um2,29883.2
maracas-1g20-low,die_area_um2,31936
maracas-1g20-low,excepted_endpoints,316
maracas-1g20-low,exceptions,8
maracas-1g20-low,hold_slack_ns,0.013139
maracas-1g20-low,max_delays_ns,0.833
maracas-1g20-low,period_ns,0.833
maracas-1g20-low,power_mw,86.7502
maracas-1g20-low,setup_slack_ns,0.02618
maracas-1g20-low,synth_cells,28770
maracas-1g20-low,timed_endpoints,32382
maracas-1g20-low,wire_length_um,304116
maracas-base3,bench_block_cycles,256
maracas-base3,bench_latency_cycles,17
maracas-base3,cell_area_um2,5806.5
maracas-base3,core_area_um2,31196.5
maracas-base3,die_area_um2,33067.4
maracas-base3,excepted_endpoints,316
maracas-base3,exceptions,8
maracas-base3,hold_slack_ns,0.014442
maracas-base3,max_delays_ns,0.943
maracas-base3,period_ns,0.943
maracas-base3,power_mw,60.8435
maracas-base3,setup_slack_ns,0.022958
maracas-base3,synth_cells,28419
maracas-base3,timed_endpoints,32210
maracas-base3,wire_length_um,291912
maracas-compact,bench_block_cycles,256
maracas-compact,bench_latency_cycles,17
maracas-compact,cell_area_um2,5849.15
maracas-compact,core_area_um2,27060.5
maracas-compact,die_area_um2,28805.4
maracas-compact,excepted_endpoints,316
maracas-compact,exceptions,8
maracas-compact,hold_slack_ns,0.015887
maracas-compact,max_delays_ns,0.943
maracas-compact,period_ns,0.943
maracas-compact,power_mw,61.2964
maracas-compact,setup_slack_ns,0.03209
maracas-compact,synth_cells,28419
maracas-compact,timed_endpoints,32214
maracas-compact,wire_length_um,306232
maracas-eco1,bench_block_cycles,256
maracas-eco1,bench_latency_cycles,17
maracas-eco1,cell_area_um2,5788.38
maracas-eco1,core_area_um2,31196.5
maracas-eco1,die_area_um2,33067.4
maracas-eco1,excepted_endpoints,304
maracas-eco1,exceptions,8
maracas-eco1,hold_slack_ns,0.015042
maracas-eco1,max_delays_ns,0.943
maracas-eco1,period_ns,0.943
maracas-eco1,power_mw,78.142
maracas-eco1,setup_slack_ns,0.031088
maracas-eco1,synth_cells,28201
maracas-eco1,timed_endpoints,32130
maracas-eco1,wire_length_um,288058
maracas-low,bench_block_cycles,256
maracas-low,bench_latency_cycles,17
maracas-low,cell_area_um2,5783.42
maracas-low,core_area_um2,29883.2
maracas-low,die_area_um2,31936
maracas-low,excepted_endpoints,316
maracas-low,exceptions,8
maracas-low,hold_slack_ns,0.010238
maracas-low,max_delays_ns,0.943
maracas-low,period_ns,0.943
maracas-low,power_mw,78.971
maracas-low,setup_slack_ns,0.045171
maracas-low,synth_cells,28398
maracas-low,timed_endpoints,32382
maracas-low,wire_length_um,295492
