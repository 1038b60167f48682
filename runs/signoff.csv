name,figure,value
h2r_span,bench_decision_cycles,224
h2r_span,bench_echo_sample_cycles,112
h2r_span,bench_latency_symbols,30.98
h2r_span,cell_area_um2,736169
h2r_span,core_area_um2,2.15285e+06
h2r_span,die_area_um2,2.18119e+06
h2r_span,excepted_endpoints,0
h2r_span,exceptions,6
h2r_span,hold_slack_ns,0.056954
h2r_span,period_ns,8.6296
h2r_span,power_mw,40.9822
h2r_span,setup_slack_ns,0.1817
h2r_span,synth_cells,36081
h2r_span,timed_endpoints,48834
h2r_span,wire_length_um,2.35137e+06
h2r_top,bench_decision_cycles,224
h2r_top,bench_echo_sample_cycles,112
h2r_top,bench_latency_symbols,30.98
h2r_top,cell_area_um2,60180
h2r_top,core_area_um2,4.81135e+06
h2r_top,die_area_um2,8.26562e+06
h2r_top,excepted_endpoints,1190
h2r_top,exceptions,35
h2r_top,hold_slack_ns,0.021561
h2r_top,max_delays_ns,58.6
h2r_top,period_ns,8.6296
h2r_top,power_mw,87.8247
h2r_top,setup_slack_ns,0.482613
h2r_top,synth_cells,1022
h2r_top,timed_endpoints,4168
h2r_top,wire_length_um,446245
