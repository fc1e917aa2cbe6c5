name,figure,value
cec,bench_group_cycles,48
cec,bench_strobe_latency_cycles,10
cec,cell_area_um2,6597.84
cec,core_area_um2,31694.3
cec,die_area_um2,33257.5
cec,excepted_endpoints,170
cec,exceptions,14
cec,hold_slack_ns,0.003817
cec,max_delays_ns,3
cec,multicycles,6
cec,period_ns,1
cec,power_mw,120.803
cec,setup_slack_ns,0.024565
cec,synth_cells,33348
cec,timed_endpoints,41505
cec,wire_length_um,296446
