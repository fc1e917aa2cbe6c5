name,figure,value
cec,bench_group_cycles,48
cec,bench_strobe_latency_cycles,10
cec,cell_area_um2,6596.39
cec,core_area_um2,31694.3
cec,die_area_um2,33257.5
cec,excepted_endpoints,170
cec,exceptions,14
cec,hold_slack_ns,0.004071
cec,max_delays_ns,3
cec,multicycles,6
cec,period_ns,1
cec,power_mw,76.178
cec,setup_slack_ns,0.186507
cec,synth_cells,33575
cec,timed_endpoints,40319
cec,wire_length_um,299436
cec_1200,bench_group_cycles,48
cec_1200,bench_strobe_latency_cycles,10
cec_1200,cell_area_um2,6596.39
cec_1200,core_area_um2,31694.3
cec_1200,die_area_um2,33257.5
cec_1200,excepted_endpoints,170
cec_1200,exceptions,14
cec_1200,hold_slack_ns,0.004071
cec_1200,max_delays_ns,2.496
cec_1200,multicycles,6
cec_1200,period_ns,0.832
cec_1200,power_mw,91.0443
cec_1200,setup_slack_ns,0.018507
cec_1200,synth_cells,33575
cec_1200,timed_endpoints,40319
cec_1200,wire_length_um,299436
