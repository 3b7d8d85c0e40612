name,figure,value
cfr,bench_latency_cycles,36861
cfr,bench_symbol_cycles,36862
cfr,cell_area_um2,9764.9
cfr,core_area_um2,50213.5
cfr,die_area_um2,51200.3
cfr,excepted_endpoints,372
cfr,exceptions,14
cfr,hold_slack_ns,0.01003
cfr,max_delays_ns,0.941
cfr,period_ns,0.941
cfr,power_mw,39.4221
cfr,setup_slack_ns,0.032685
cfr,synth_cells,49680
cfr,timed_endpoints,62496
cfr,wire_length_um,524784
cfr_activation,bench_latency_cycles,36861
cfr_activation,bench_symbol_cycles,36862
cfr_activation,cell_area_um2,9927.96
cfr_activation,core_area_um2,50213.5
cfr_activation,die_area_um2,51200.3
cfr_activation,excepted_endpoints,372
cfr_activation,exceptions,14
cfr_activation,hold_slack_ns,0.009062
cfr_activation,max_delays_ns,0.941
cfr_activation,period_ns,0.941
cfr_activation,power_mw,69.4934
cfr_activation,setup_slack_ns,0.035856
cfr_activation,synth_cells,56463
cfr_activation,timed_endpoints,60520
cfr_activation,wire_length_um,501043
