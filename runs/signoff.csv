name,figure,value
genipap_aqm,bench_cycles,25009
genipap_aqm,bench_gpixels_per_s,4
genipap_aqm,bench_record_latency_cycles,17
genipap_aqm,bench_traffic_end_ns,24641
genipap_aqm,bench_traffic_start_ns,65
genipap_aqm,cell_area_um2,6671.85
genipap_aqm,core_area_um2,29687.2
genipap_aqm,die_area_um2,31236.2
genipap_aqm,excepted_endpoints,32
genipap_aqm,exceptions,9
genipap_aqm,hold_slack_ns,0.009546
genipap_aqm,max_delays_ns,1
genipap_aqm,multicycles,3
genipap_aqm,period_ns,1
genipap_aqm,power_mw,27.3144
genipap_aqm,setup_slack_ns,0.022742
genipap_aqm,synth_cells,37411
genipap_aqm,timed_endpoints,30394
genipap_aqm,wire_length_um,247841
