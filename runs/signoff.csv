name,figure,value
genipap_aqm,bench_cycles,25011
genipap_aqm,bench_gpixels_per_s,4.8017
genipap_aqm,bench_record_latency_cycles,17
genipap_aqm,bench_traffic_end_ns,20526.8
genipap_aqm,bench_traffic_start_ns,54.145
genipap_aqm,cell_area_um2,7099.41
genipap_aqm,core_area_um2,29687.2
genipap_aqm,die_area_um2,31236.2
genipap_aqm,excepted_endpoints,32
genipap_aqm,exceptions,9
genipap_aqm,hold_slack_ns,0.008062
genipap_aqm,max_delays_ns,0.833
genipap_aqm,multicycles,3
genipap_aqm,period_ns,0.833
genipap_aqm,power_mw,31.3362
genipap_aqm,setup_slack_ns,0.022225
genipap_aqm,synth_cells,40629
genipap_aqm,timed_endpoints,30392
genipap_aqm,wire_length_um,256172
genipap_aqm_eco,bench_cycles,25011
genipap_aqm_eco,bench_gpixels_per_s,4.8017
genipap_aqm_eco,bench_record_latency_cycles,17
genipap_aqm_eco,bench_traffic_end_ns,20526.8
genipap_aqm_eco,bench_traffic_start_ns,54.145
genipap_aqm_eco,cell_area_um2,7142.29
genipap_aqm_eco,core_area_um2,29687.2
genipap_aqm_eco,die_area_um2,31236.2
genipap_aqm_eco,excepted_endpoints,32
genipap_aqm_eco,exceptions,9
genipap_aqm_eco,hold_slack_ns,0.006988
genipap_aqm_eco,max_delays_ns,0.833
genipap_aqm_eco,multicycles,3
genipap_aqm_eco,period_ns,0.833
genipap_aqm_eco,power_mw,31.2743
genipap_aqm_eco,setup_slack_ns,0.020414
genipap_aqm_eco,synth_cells,40730
genipap_aqm_eco,timed_endpoints,30382
genipap_aqm_eco,wire_length_um,262591
genipap_aqm_sq,bench_cycles,25011
genipap_aqm_sq,bench_gpixels_per_s,4.8017
genipap_aqm_sq,bench_record_latency_cycles,17
genipap_aqm_sq,bench_traffic_end_ns,20526.8
genipap_aqm_sq,bench_traffic_start_ns,54.145
genipap_aqm_sq,cell_area_um2,7310.51
genipap_aqm_sq,core_area_um2,28167.2
genipap_aqm_sq,die_area_um2,29635.9
genipap_aqm_sq,excepted_endpoints,32
genipap_aqm_sq,exceptions,9
genipap_aqm_sq,hold_slack_ns,0.005473
genipap_aqm_sq,max_delays_ns,0.833
genipap_aqm_sq,multicycles,3
genipap_aqm_sq,period_ns,0.833
genipap_aqm_sq,power_mw,31.3883
genipap_aqm_sq,setup_slack_ns,0.0239
genipap_aqm_sq,synth_cells,41044
genipap_aqm_sq,timed_endpoints,31948
genipap_aqm_sq,wire_length_um,300590
genipap_aqm_sq_eco,bench_cycles,25011
genipap_aqm_sq_eco,bench_gpixels_per_s,4.8017
genipap_aqm_sq_eco,bench_record_latency_cycles,17
genipap_aqm_sq_eco,bench_traffic_end_ns,20526.8
genipap_aqm_sq_eco,bench_traffic_start_ns,54.145
genipap_aqm_sq_eco,cell_area_um2,7285.71
genipap_aqm_sq_eco,core_area_um2,28167.2
genipap_aqm_sq_eco,die_area_um2,29635.9
genipap_aqm_sq_eco,excepted_endpoints,32
genipap_aqm_sq_eco,exceptions,9
genipap_aqm_sq_eco,hold_slack_ns,0.006669
genipap_aqm_sq_eco,max_delays_ns,0.833
genipap_aqm_sq_eco,multicycles,3
genipap_aqm_sq_eco,period_ns,0.833
genipap_aqm_sq_eco,power_mw,31.4217
genipap_aqm_sq_eco,setup_slack_ns,0.025016
genipap_aqm_sq_eco,synth_cells,41898
genipap_aqm_sq_eco,timed_endpoints,31942
genipap_aqm_sq_eco,wire_length_um,304445
