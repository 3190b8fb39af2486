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
maracas-1g20-base3,cell_area_um2,5982.12
maracas-1g20-base3,core_area_um2,31196.5
maracas-1g20-base3,die_area_um2,33067.4
maracas-1g20-base3,excepted_endpoints,304
maracas-1g20-base3,exceptions,8
maracas-1g20-base3,hold_slack_ns,0.012848
maracas-1g20-base3,max_delays_ns,0.833
maracas-1g20-base3,period_ns,0.833
maracas-1g20-base3,power_mw,66.0187
maracas-1g20-base3,setup_slack_ns,0.016807
maracas-1g20-base3,synth_cells,28767
maracas-1g20-base3,timed_endpoints,32158
maracas-1g20-base3,wire_length_um,290960
maracas-1g20-compact,bench_block_cycles,256
maracas-1g20-compact,bench_latency_cycles,17
maracas-1g20-compact,cell_area_um2,6193.41
maracas-1g20-compact,core_area_um2,27060.5
maracas-1g20-compact,die_area_um2,28805.4
maracas-1g20-compact,excepted_endpoints,304
maracas-1g20-compact,exceptions,8
maracas-1g20-compact,hold_slack_ns,0.013565
maracas-1g20-compact,max_delays_ns,0.833
maracas-1g20-compact,period_ns,0.833
maracas-1g20-compact,power_mw,67.2717
maracas-1g20-compact,setup_slack_ns,0.01452
maracas-1g20-compact,synth_cells,28767
maracas-1g20-compact,timed_endpoints,32146
maracas-1g20-compact,wire_length_um,313454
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
maracas-1g20-low,cell_area_um2,6175.59
maracas-1g20-low,core_area_um2,29883.2
maracas-1g20-low,die_area_um2,31936
maracas-1g20-low,excepted_endpoints,304
maracas-1g20-low,exceptions,8
maracas-1g20-low,hold_slack_ns,0.01293
maracas-1g20-low,max_delays_ns,0.833
maracas-1g20-low,period_ns,0.833
maracas-1g20-low,power_mw,86.7772
maracas-1g20-low,setup_slack_ns,0.026905
maracas-1g20-low,synth_cells,28858
maracas-1g20-low,timed_endpoints,32342
maracas-1g20-low,wire_length_um,305005
maracas-base3,bench_block_cycles,256
maracas-base3,bench_latency_cycles,17
maracas-base3,cell_area_um2,5782.87
maracas-base3,core_area_um2,31196.5
maracas-base3,die_area_um2,33067.4
maracas-base3,excepted_endpoints,304
maracas-base3,exceptions,8
maracas-base3,hold_slack_ns,0.014996
maracas-base3,max_delays_ns,0.943
maracas-base3,period_ns,0.943
maracas-base3,power_mw,61.1132
maracas-base3,setup_slack_ns,0.040688
maracas-base3,synth_cells,28301
maracas-base3,timed_endpoints,32158
maracas-base3,wire_length_um,291450
maracas-compact,bench_block_cycles,256
maracas-compact,bench_latency_cycles,17
maracas-compact,cell_area_um2,5858.45
maracas-compact,core_area_um2,27060.5
maracas-compact,die_area_um2,28805.4
maracas-compact,excepted_endpoints,304
maracas-compact,exceptions,8
maracas-compact,hold_slack_ns,0.012323
maracas-compact,max_delays_ns,0.943
maracas-compact,period_ns,0.943
maracas-compact,power_mw,61.3033
maracas-compact,setup_slack_ns,0.016681
maracas-compact,synth_cells,28301
maracas-compact,timed_endpoints,32166
maracas-compact,wire_length_um,303730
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
maracas-low,cell_area_um2,5882.87
maracas-low,core_area_um2,29883.2
maracas-low,die_area_um2,31936
maracas-low,excepted_endpoints,304
maracas-low,exceptions,8
maracas-low,hold_slack_ns,0.011276
maracas-low,max_delays_ns,0.943
maracas-low,period_ns,0.943
maracas-low,power_mw,79.447
maracas-low,setup_slack_ns,0.017158
maracas-low,synth_cells,28263
maracas-low,timed_endpoints,32366
maracas-low,wire_length_um,299999
