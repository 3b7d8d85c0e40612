name,figure,value
cfr,bench_latency_cycles,36861
cfr,bench_symbol_cycles,36862
cfr,cell_area_um2,10370.6
cfr,core_area_um2,50213.5
cfr,die_area_um2,51200.3
cfr,excepted_endpoints,2018
cfr,exceptions,14
cfr,hold_slack_ns,0.008528
cfr,max_delays_ns,0.941
cfr,period_ns,0.941
cfr,power_mw,69.9066
cfr,setup_slack_ns,0.049712
cfr,synth_cells,55992
cfr,timed_endpoints,60319
cfr,wire_length_um,485842
