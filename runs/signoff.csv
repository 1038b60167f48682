name,figure,value
h2r_span,bench_decision_cycles,224
h2r_span,bench_echo_sample_cycles,112
h2r_span,bench_latency_symbols,30.98
h2r_span,cell_area_um2,728275
h2r_span,core_area_um2,2.03304e+06
h2r_span,die_area_um2,2.06207e+06
h2r_span,excepted_endpoints,0
h2r_span,exceptions,7
h2r_span,hold_slack_ns,0.015654
h2r_span,period_ns,8.6296
h2r_span,power_mw,38.6569
h2r_span,setup_slack_ns,-0.520206
h2r_span,synth_cells,35849
h2r_span,timed_endpoints,48150
h2r_span,wire_length_um,2.47284e+06
