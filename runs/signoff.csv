name,figure,value
h2r_span,bench_decision_cycles,224
h2r_span,bench_echo_sample_cycles,112
h2r_span,bench_latency_symbols,30.98
h2r_span,cell_area_um2,733177
h2r_span,core_area_um2,2.03304e+06
h2r_span,die_area_um2,2.06207e+06
h2r_span,excepted_endpoints,0
h2r_span,exceptions,7
h2r_span,hold_slack_ns,0.100898
h2r_span,period_ns,8.6296
h2r_span,power_mw,39.1349
h2r_span,setup_slack_ns,-0.436735
h2r_span,synth_cells,35849
h2r_span,timed_endpoints,48150
h2r_span,wire_length_um,2.47957e+06
h2r_top,bench_decision_cycles,224
h2r_top,bench_echo_sample_cycles,112
h2r_top,bench_latency_symbols,30.98
h2r_top,cell_area_um2,62134.1
h2r_top,core_area_um2,6.22822e+06
h2r_top,die_area_um2,1.00933e+07
h2r_top,excepted_endpoints,1186
h2r_top,exceptions,35
h2r_top,hold_slack_ns,0.083824
h2r_top,max_delays_ns,58.6
h2r_top,period_ns,8.6296
h2r_top,power_mw,82.9674
h2r_top,setup_slack_ns,0.378491
h2r_top,synth_cells,1022
h2r_top,timed_endpoints,4161
h2r_top,wire_length_um,405746
