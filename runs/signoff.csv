name,figure,value
pacg,bench_latency_cycles,11
pacg,bench_latency_mismatch_cycles,0
pacg,bench_samples_per_cycle,4
pacg,bench_steady_end_ns,22627.3
pacg,bench_steady_start_ns,17294.2
pacg,cell_area_um2,3833.64
pacg,core_area_um2,13256.5
pacg,die_area_um2,13772.4
pacg,excepted_endpoints,478
pacg,exceptions,12
pacg,hold_slack_ns,0.008743
pacg,max_delays_ns,0.889
pacg,period_ns,0.889
pacg,power_mw,43.9609
pacg,setup_slack_ns,0.043469
pacg,synth_cells,20664
pacg,timed_endpoints,18319
pacg,wire_length_um,148298
pacg_1200,bench_latency_cycles,11
pacg_1200,bench_latency_mismatch_cycles,0
pacg_1200,bench_samples_per_cycle,4
pacg_1200,bench_steady_end_ns,21251.1
pacg_1200,bench_steady_start_ns,16253.9
pacg_1200,cell_area_um2,3880.25
pacg_1200,core_area_um2,13256.5
pacg_1200,die_area_um2,13772.4
pacg_1200,excepted_endpoints,478
pacg_1200,exceptions,12
pacg_1200,hold_slack_ns,0.008841
pacg_1200,max_delays_ns,0.833
pacg_1200,period_ns,0.833
pacg_1200,power_mw,46.9726
pacg_1200,setup_slack_ns,0.028689
pacg_1200,synth_cells,20925
pacg_1200,timed_endpoints,18323
pacg_1200,wire_length_um,149864
pacg_1_2,bench_latency_cycles,11
pacg_1_2,bench_latency_mismatch_cycles,0
pacg_1_2,bench_samples_per_cycle,4
pacg_1_2,bench_steady_end_ns,22627.3
pacg_1_2,bench_steady_start_ns,17294.2
pacg_1_2,cell_area_um2,3833.75
pacg_1_2,core_area_um2,13256.5
pacg_1_2,die_area_um2,13772.4
pacg_1_2,excepted_endpoints,478
pacg_1_2,exceptions,12
pacg_1_2,hold_slack_ns,0.008743
pacg_1_2,max_delays_ns,0.889
pacg_1_2,period_ns,0.889
pacg_1_2,power_mw,43.9629
pacg_1_2,setup_slack_ns,0.043401
pacg_1_2,synth_cells,20637
pacg_1_2,timed_endpoints,18321
pacg_1_2,wire_length_um,148651
pacg_2_1,bench_latency_cycles,11
pacg_2_1,bench_latency_mismatch_cycles,0
pacg_2_1,bench_samples_per_cycle,4
pacg_2_1,bench_steady_end_ns,21251.1
pacg_2_1,bench_steady_start_ns,16253.9
pacg_2_1,cell_area_um2,3880.36
pacg_2_1,core_area_um2,13256.5
pacg_2_1,die_area_um2,13772.4
pacg_2_1,excepted_endpoints,478
pacg_2_1,exceptions,12
pacg_2_1,hold_slack_ns,0.008841
pacg_2_1,max_delays_ns,0.833
pacg_2_1,period_ns,0.833
pacg_2_1,power_mw,46.9726
pacg_2_1,setup_slack_ns,0.028689
pacg_2_1,synth_cells,20899
pacg_2_1,timed_endpoints,18323
pacg_2_1,wire_length_um,149897
pacg_3_2,bench_latency_cycles,11
pacg_3_2,bench_latency_mismatch_cycles,0
pacg_3_2,bench_samples_per_cycle,4
pacg_3_2,bench_steady_end_ns,22627.3
pacg_3_2,bench_steady_start_ns,17294.2
pacg_3_2,cell_area_um2,3812.77
pacg_3_2,cell_leakage_mw,0.0240909
pacg_3_2,core_area_um2,10541.1
pacg_3_2,die_area_um2,11002.2
pacg_3_2,excepted_endpoints,478
pacg_3_2,exceptions,12
pacg_3_2,hold_slack_ns,0.009634
pacg_3_2,max_delays_ns,0.889
pacg_3_2,period_ns,0.889
pacg_3_2,power_mw,43.6588
pacg_3_2,setup_slack_ns,0.014165
pacg_3_2,synth_cells,20637
pacg_3_2,timed_endpoints,18323
pacg_3_2,wire_length_um,142871
pacg_4_1,bench_latency_cycles,11
pacg_4_1,bench_latency_mismatch_cycles,0
pacg_4_1,bench_samples_per_cycle,4
pacg_4_1,bench_steady_end_ns,24147.5
pacg_4_1,bench_steady_start_ns,18814.4
pacg_4_1,cell_area_um2,3932.98
pacg_4_1,cell_leakage_mw,0.0251188
pacg_4_1,core_area_um2,10541.1
pacg_4_1,die_area_um2,11002.2
pacg_4_1,excepted_endpoints,478
pacg_4_1,exceptions,12
pacg_4_1,hold_slack_ns,0.008054
pacg_4_1,max_delays_ns,0.889
pacg_4_1,period_ns,0.889
pacg_4_1,power_mw,43.4867
pacg_4_1,setup_slack_ns,0.013143
pacg_4_1,synth_cells,20990
pacg_4_1,timed_endpoints,18243
pacg_4_1,wire_length_um,157547
pacg_compact,bench_latency_cycles,11
pacg_compact,bench_latency_mismatch_cycles,0
pacg_compact,bench_samples_per_cycle,4
pacg_compact,bench_steady_end_ns,22627.3
pacg_compact,bench_steady_start_ns,17294.2
pacg_compact,cell_area_um2,3812.66
pacg_compact,core_area_um2,10541.1
pacg_compact,die_area_um2,11002.2
pacg_compact,excepted_endpoints,478
pacg_compact,exceptions,12
pacg_compact,hold_slack_ns,0.006445
pacg_compact,max_delays_ns,0.889
pacg_compact,period_ns,0.889
pacg_compact,power_mw,43.9037
pacg_compact,setup_slack_ns,0.059082
pacg_compact,synth_cells,20615
pacg_compact,timed_endpoints,18323
pacg_compact,wire_length_um,142827
pacg_eco,bench_latency_cycles,11
pacg_eco,bench_latency_mismatch_cycles,0
pacg_eco,bench_samples_per_cycle,4
pacg_eco,bench_steady_end_ns,22627.3
pacg_eco,bench_steady_start_ns,17294.2
pacg_eco,cell_area_um2,3833.64
pacg_eco,core_area_um2,13256.5
pacg_eco,die_area_um2,13772.4
pacg_eco,excepted_endpoints,478
pacg_eco,exceptions,12
pacg_eco,hold_slack_ns,0.008743
pacg_eco,max_delays_ns,0.889
pacg_eco,period_ns,0.889
pacg_eco,power_mw,43.9629
pacg_eco,setup_slack_ns,0.043401
pacg_eco,synth_cells,20615
pacg_eco,timed_endpoints,18321
pacg_eco,wire_length_um,148643
pacg_leakage,bench_latency_cycles,11
pacg_leakage,bench_latency_mismatch_cycles,0
pacg_leakage,bench_samples_per_cycle,4
pacg_leakage,bench_steady_end_ns,22627.3
pacg_leakage,bench_steady_start_ns,17294.2
pacg_leakage,cell_area_um2,3812.66
pacg_leakage,cell_leakage_mw,0.02409
pacg_leakage,core_area_um2,10541.1
pacg_leakage,die_area_um2,11002.2
pacg_leakage,excepted_endpoints,478
pacg_leakage,exceptions,12
pacg_leakage,hold_slack_ns,0.009634
pacg_leakage,max_delays_ns,0.889
pacg_leakage,period_ns,0.889
pacg_leakage,power_mw,43.6587
pacg_leakage,setup_slack_ns,0.014165
pacg_leakage,synth_cells,20615
pacg_leakage,timed_endpoints,18323
pacg_leakage,wire_length_um,142827
pacg_wide,bench_latency_cycles,11
pacg_wide,bench_latency_mismatch_cycles,0
pacg_wide,bench_samples_per_cycle,4
pacg_wide,bench_steady_end_ns,24147.5
pacg_wide,bench_steady_start_ns,18814.4
pacg_wide,cell_area_um2,3932.87
pacg_wide,cell_leakage_mw,0.0251179
pacg_wide,core_area_um2,10541.1
pacg_wide,die_area_um2,11002.2
pacg_wide,excepted_endpoints,478
pacg_wide,exceptions,12
pacg_wide,hold_slack_ns,0.008054
pacg_wide,max_delays_ns,0.889
pacg_wide,period_ns,0.889
pacg_wide,power_mw,43.4867
pacg_wide,setup_slack_ns,0.013143
pacg_wide,synth_cells,21082
pacg_wide,timed_endpoints,18243
pacg_wide,wire_length_um,157534
