name,figure,value
guanabana_dpd,bench_latency_cycles,10
guanabana_dpd,bench_train_cycles,3981
guanabana_dpd,cell_area_um2,11587.5
guanabana_dpd,core_area_um2,23304.7
guanabana_dpd,die_area_um2,24681
guanabana_dpd,excepted_endpoints,56
guanabana_dpd,exceptions,13
guanabana_dpd,hold_slack_ns,0.006747
guanabana_dpd,latency_spread_cycles,0
guanabana_dpd,max_delays_ns,0.7
guanabana_dpd,period_ns,0.7092
guanabana_dpd,power_mw,90.5459
guanabana_dpd,setup_slack_ns,0.014791
guanabana_dpd,synth_cells,70529
guanabana_dpd,timed_endpoints,43530
guanabana_dpd,wire_length_um,421595
guanabana_dpd_1600,bench_latency_cycles,10
guanabana_dpd_1600,bench_train_cycles,3981
guanabana_dpd_1600,cell_area_um2,12068.8
guanabana_dpd_1600,core_area_um2,25219.4
guanabana_dpd_1600,die_area_um2,26650.4
guanabana_dpd_1600,excepted_endpoints,56
guanabana_dpd_1600,exceptions,13
guanabana_dpd_1600,hold_slack_ns,0.009215
guanabana_dpd_1600,latency_spread_cycles,0
guanabana_dpd_1600,max_delays_ns,0.625
guanabana_dpd_1600,period_ns,0.625
guanabana_dpd_1600,power_mw,102.957
guanabana_dpd_1600,setup_slack_ns,0.007444
guanabana_dpd_1600,synth_cells,71943
guanabana_dpd_1600,timed_endpoints,43674
guanabana_dpd_1600,wire_length_um,415846
guanabana_dpd_eco,bench_latency_cycles,10
guanabana_dpd_eco,bench_train_cycles,3981
guanabana_dpd_eco,cell_area_um2,11241
guanabana_dpd_eco,core_area_um2,23304.7
guanabana_dpd_eco,die_area_um2,24681
guanabana_dpd_eco,excepted_endpoints,56
guanabana_dpd_eco,exceptions,13
guanabana_dpd_eco,hold_slack_ns,0.009883
guanabana_dpd_eco,latency_spread_cycles,0
guanabana_dpd_eco,max_delays_ns,0.7
guanabana_dpd_eco,period_ns,0.7092
guanabana_dpd_eco,power_mw,137.567
guanabana_dpd_eco,setup_slack_ns,0.012829
guanabana_dpd_eco,synth_cells,70393
guanabana_dpd_eco,timed_endpoints,43452
guanabana_dpd_eco,wire_length_um,397368
guanabana_dpd_holdoff,bench_latency_cycles,10
guanabana_dpd_holdoff,bench_train_cycles,3981
guanabana_dpd_holdoff,cell_area_um2,11401.7
guanabana_dpd_holdoff,core_area_um2,23304.7
guanabana_dpd_holdoff,die_area_um2,24681
guanabana_dpd_holdoff,excepted_endpoints,56
guanabana_dpd_holdoff,exceptions,13
guanabana_dpd_holdoff,hold_slack_ns,0.009878
guanabana_dpd_holdoff,latency_spread_cycles,0
guanabana_dpd_holdoff,max_delays_ns,0.7
guanabana_dpd_holdoff,period_ns,0.7092
guanabana_dpd_holdoff,power_mw,137.58
guanabana_dpd_holdoff,setup_slack_ns,0.01283
guanabana_dpd_holdoff,synth_cells,70614
guanabana_dpd_holdoff,timed_endpoints,43464
guanabana_dpd_holdoff,wire_length_um,399360
guanabana_dpd_spares,bench_latency_cycles,10
guanabana_dpd_spares,bench_train_cycles,3981
guanabana_dpd_spares,cell_area_um2,11401.7
guanabana_dpd_spares,core_area_um2,23304.7
guanabana_dpd_spares,die_area_um2,24681
guanabana_dpd_spares,excepted_endpoints,56
guanabana_dpd_spares,exceptions,13
guanabana_dpd_spares,hold_slack_ns,0.009882
guanabana_dpd_spares,latency_spread_cycles,0
guanabana_dpd_spares,max_delays_ns,0.7
guanabana_dpd_spares,period_ns,0.7092
guanabana_dpd_spares,power_mw,137.574
guanabana_dpd_spares,setup_slack_ns,0.01283
guanabana_dpd_spares,synth_cells,70165
guanabana_dpd_spares,timed_endpoints,43452
guanabana_dpd_spares,wire_length_um,398863
guanabana_dpd_trial,bench_latency_cycles,10
guanabana_dpd_trial,bench_train_cycles,3981
guanabana_dpd_trial,cell_area_um2,11401.7
guanabana_dpd_trial,core_area_um2,23304.7
guanabana_dpd_trial,die_area_um2,24681
guanabana_dpd_trial,excepted_endpoints,56
guanabana_dpd_trial,exceptions,13
guanabana_dpd_trial,hold_slack_ns,0.009882
guanabana_dpd_trial,latency_spread_cycles,0
guanabana_dpd_trial,max_delays_ns,0.7
guanabana_dpd_trial,period_ns,0.7092
guanabana_dpd_trial,power_mw,137.574
guanabana_dpd_trial,setup_slack_ns,0.01283
guanabana_dpd_trial,synth_cells,70217
guanabana_dpd_trial,timed_endpoints,43452
guanabana_dpd_trial,wire_length_um,398862
