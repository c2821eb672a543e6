name,figure,value
nfa_engine,bench_bytes_per_cycle,2
nfa_engine,bench_match_latency_cycles,19
nfa_engine,bench_segment_cycles,526
nfa_engine,cell_area_um2,2223.46
nfa_engine,core_area_um2,350882
nfa_engine,die_area_um2,360523
nfa_engine,excepted_endpoints,372
nfa_engine,exceptions,14
nfa_engine,hold_slack_ns,0.007092
nfa_engine,max_delays_ns,0.694
nfa_engine,period_ns,0.694
nfa_engine,power_mw,530.39
nfa_engine,setup_slack_ns,0.020677
nfa_engine,synth_cells,9914
nfa_engine,timed_endpoints,14480
nfa_engine,wire_length_um,296304
nfa_engine_eco,bench_bytes_per_cycle,2
nfa_engine_eco,bench_match_latency_cycles,19
nfa_engine_eco,bench_segment_cycles,526
nfa_engine_eco,cell_area_um2,2222.52
nfa_engine_eco,core_area_um2,350882
nfa_engine_eco,die_area_um2,360523
nfa_engine_eco,excepted_endpoints,372
nfa_engine_eco,exceptions,14
nfa_engine_eco,hold_slack_ns,0.007092
nfa_engine_eco,max_delays_ns,0.666
nfa_engine_eco,period_ns,0.666
nfa_engine_eco,power_mw,540.221
nfa_engine_eco,setup_slack_ns,0.005455
nfa_engine_eco,synth_cells,9914
nfa_engine_eco,timed_endpoints,14480
nfa_engine_eco,wire_length_um,296315
nfa_engine_p1024,bench_bytes_per_cycle,2
nfa_engine_p1024,bench_match_latency_cycles,19
nfa_engine_p1024,bench_segment_cycles,526
nfa_engine_p1024,cell_area_um2,2285.79
nfa_engine_p1024,core_area_um2,210064
nfa_engine_p1024,die_area_um2,217565
nfa_engine_p1024,excepted_endpoints,372
nfa_engine_p1024,exceptions,14
nfa_engine_p1024,hold_slack_ns,0.00974
nfa_engine_p1024,max_delays_ns,0.694
nfa_engine_p1024,period_ns,0.694
nfa_engine_p1024,power_mw,326.702
nfa_engine_p1024,setup_slack_ns,0.017752
nfa_engine_p1024,synth_cells,9680
nfa_engine_p1024,timed_endpoints,14480
nfa_engine_p1024,wire_length_um,242367
nfa_slice,bench_bytes_per_cycle,2
nfa_slice,bench_match_latency_cycles,19
nfa_slice,bench_segment_cycles,526
nfa_slice,cell_area_um2,14408.3
nfa_slice,core_area_um2,75947.3
nfa_slice,die_area_um2,76549.5
nfa_slice,excepted_endpoints,0
nfa_slice,exceptions,2
nfa_slice,hold_slack_ns,0.008405
nfa_slice,period_ns,0.694
nfa_slice,power_mw,125.388
nfa_slice,setup_slack_ns,0.011697
nfa_slice,synth_cells,64978
nfa_slice,timed_endpoints,105422
nfa_slice,wire_length_um,1.30641e+06
nfa_slice_eco,bench_bytes_per_cycle,2
nfa_slice_eco,bench_match_latency_cycles,19
nfa_slice_eco,bench_segment_cycles,526
nfa_slice_eco,cell_area_um2,14408.4
nfa_slice_eco,core_area_um2,75947.3
nfa_slice_eco,die_area_um2,76549.5
nfa_slice_eco,excepted_endpoints,0
nfa_slice_eco,exceptions,2
nfa_slice_eco,hold_slack_ns,0.00878
nfa_slice_eco,period_ns,0.666
nfa_slice_eco,power_mw,127.6
nfa_slice_eco,setup_slack_ns,0.008762
nfa_slice_eco,synth_cells,64978
nfa_slice_eco,timed_endpoints,105422
nfa_slice_eco,wire_length_um,1.3066e+06
nfa_slice_p1024,bench_bytes_per_cycle,2
nfa_slice_p1024,bench_match_latency_cycles,19
nfa_slice_p1024,bench_segment_cycles,526
nfa_slice_p1024,cell_area_um2,9172.26
nfa_slice_p1024,core_area_um2,44642.7
nfa_slice_p1024,die_area_um2,45102.1
nfa_slice_p1024,excepted_endpoints,0
nfa_slice_p1024,exceptions,2
nfa_slice_p1024,hold_slack_ns,0.003587
nfa_slice_p1024,period_ns,0.694
nfa_slice_p1024,power_mw,74.3246
nfa_slice_p1024,setup_slack_ns,0.021515
nfa_slice_p1024,synth_cells,41738
nfa_slice_p1024,timed_endpoints,67284
nfa_slice_p1024,wire_length_um,762545
