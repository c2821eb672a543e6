name,figure,value
nfa_engine,bench_bytes_per_cycle,2
nfa_engine,bench_match_latency_cycles,19
nfa_engine,bench_segment_cycles,526
nfa_engine,cell_area_um2,2243.6
nfa_engine,core_area_um2,350882
nfa_engine,die_area_um2,360523
nfa_engine,excepted_endpoints,372
nfa_engine,exceptions,14
nfa_engine,hold_slack_ns,0.009877
nfa_engine,max_delays_ns,0.694
nfa_engine,period_ns,0.694
nfa_engine,power_mw,535.906
nfa_engine,setup_slack_ns,0.018348
nfa_engine,synth_cells,9642
nfa_engine,timed_endpoints,14480
nfa_engine,wire_length_um,317813
nfa_engine_eco,bench_bytes_per_cycle,2
nfa_engine_eco,bench_match_latency_cycles,19
nfa_engine_eco,bench_segment_cycles,526
nfa_engine_eco,cell_area_um2,2242.7
nfa_engine_eco,core_area_um2,350882
nfa_engine_eco,die_area_um2,360523
nfa_engine_eco,excepted_endpoints,372
nfa_engine_eco,exceptions,14
nfa_engine_eco,hold_slack_ns,0.007407
nfa_engine_eco,max_delays_ns,0.666
nfa_engine_eco,period_ns,0.666
nfa_engine_eco,power_mw,545.838
nfa_engine_eco,setup_slack_ns,0.002838
nfa_engine_eco,synth_cells,9642
nfa_engine_eco,timed_endpoints,14480
nfa_engine_eco,wire_length_um,317796
nfa_engine_p1024,bench_bytes_per_cycle,2
nfa_engine_p1024,bench_match_latency_cycles,19
nfa_engine_p1024,bench_segment_cycles,526
nfa_engine_p1024,cell_area_um2,2139.1
nfa_engine_p1024,core_area_um2,210008
nfa_engine_p1024,die_area_um2,217507
nfa_engine_p1024,excepted_endpoints,372
nfa_engine_p1024,exceptions,14
nfa_engine_p1024,hold_slack_ns,0.00905
nfa_engine_p1024,max_delays_ns,0.694
nfa_engine_p1024,period_ns,0.694
nfa_engine_p1024,power_mw,323.938
nfa_engine_p1024,setup_slack_ns,0.022439
nfa_engine_p1024,synth_cells,9662
nfa_engine_p1024,timed_endpoints,14480
nfa_engine_p1024,wire_length_um,246637
nfa_slice,bench_bytes_per_cycle,2
nfa_slice,bench_match_latency_cycles,19
nfa_slice,bench_segment_cycles,526
nfa_slice,cell_area_um2,14356.1
nfa_slice,core_area_um2,75947.3
nfa_slice,die_area_um2,76549.5
nfa_slice,excepted_endpoints,0
nfa_slice,exceptions,2
nfa_slice,hold_slack_ns,0.005935
nfa_slice,period_ns,0.694
nfa_slice,power_mw,126.71
nfa_slice,setup_slack_ns,0.022379
nfa_slice,synth_cells,64349
nfa_slice,timed_endpoints,105422
nfa_slice,wire_length_um,1.26382e+06
nfa_slice_eco,bench_bytes_per_cycle,2
nfa_slice_eco,bench_match_latency_cycles,19
nfa_slice_eco,bench_segment_cycles,526
nfa_slice_eco,cell_area_um2,14356.5
nfa_slice_eco,core_area_um2,75947.3
nfa_slice_eco,die_area_um2,76549.5
nfa_slice_eco,excepted_endpoints,0
nfa_slice_eco,exceptions,2
nfa_slice_eco,hold_slack_ns,0.005939
nfa_slice_eco,period_ns,0.666
nfa_slice_eco,power_mw,128.943
nfa_slice_eco,setup_slack_ns,0.013791
nfa_slice_eco,synth_cells,64349
nfa_slice_eco,timed_endpoints,105422
nfa_slice_eco,wire_length_um,1.26386e+06
nfa_slice_p1024,bench_bytes_per_cycle,2
nfa_slice_p1024,bench_match_latency_cycles,19
nfa_slice_p1024,bench_segment_cycles,526
nfa_slice_p1024,cell_area_um2,9188.37
nfa_slice_p1024,core_area_um2,44630.2
nfa_slice_p1024,die_area_um2,45089.5
nfa_slice_p1024,excepted_endpoints,0
nfa_slice_p1024,exceptions,2
nfa_slice_p1024,hold_slack_ns,0.00053
nfa_slice_p1024,period_ns,0.694
nfa_slice_p1024,power_mw,73.9677
nfa_slice_p1024,setup_slack_ns,0.023165
nfa_slice_p1024,synth_cells,41632
nfa_slice_p1024,timed_endpoints,67284
nfa_slice_p1024,wire_length_um,759042
