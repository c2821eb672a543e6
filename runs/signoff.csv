name,figure,value
nfa_engine,bench_bytes_per_cycle,2
nfa_engine,bench_match_latency_cycles,19
nfa_engine,bench_segment_cycles,526
nfa_engine,cell_area_um2,2155.87
nfa_engine,core_area_um2,351407
nfa_engine,die_area_um2,361054
nfa_engine,excepted_endpoints,376
nfa_engine,exceptions,14
nfa_engine,hold_slack_ns,0.005723
nfa_engine,max_delays_ns,0.694
nfa_engine,period_ns,0.694
nfa_engine,power_mw,533.965
nfa_engine,setup_slack_ns,0.025432
nfa_engine,synth_cells,9486
nfa_engine,timed_endpoints,13420
nfa_engine,wire_length_um,287646
nfa_slice,bench_bytes_per_cycle,2
nfa_slice,bench_match_latency_cycles,19
nfa_slice,bench_segment_cycles,526
nfa_slice,cell_area_um2,14416.1
nfa_slice,core_area_um2,76032.9
nfa_slice,die_area_um2,76635.4
nfa_slice,excepted_endpoints,0
nfa_slice,exceptions,2
nfa_slice,hold_slack_ns,0.005836
nfa_slice,period_ns,0.694
nfa_slice,power_mw,126.344
nfa_slice,setup_slack_ns,0.021518
nfa_slice,synth_cells,64831
nfa_slice,timed_endpoints,105416
nfa_slice,wire_length_um,1.29959e+06
