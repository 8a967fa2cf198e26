name,figure,value
muon_refit,bench_candidates_per_kcycle,3000
muon_refit,bench_latency_cycles,13
muon_refit,bench_workload_end_ns,69668
muon_refit,bench_workload_start_ns,13668
muon_refit,cell_area_um2,1.21643e+06
muon_refit,core_area_um2,4.40632e+06
muon_refit,die_area_um2,4.49756e+06
muon_refit,excepted_endpoints,3684
muon_refit,exceptions,16
muon_refit,hold_slack_ns,0.059463
muon_refit,max_delays_ns,47
muon_refit,period_ns,7
muon_refit,power_mw,224.393
muon_refit,setup_slack_ns,0.496449
muon_refit,synth_cells,57262
muon_refit,timed_endpoints,59794
muon_refit,wire_length_um,5.9696e+06
muon_refit_160,bench_candidates_per_kcycle,3000
muon_refit_160,bench_latency_cycles,13
muon_refit_160,bench_workload_end_ns,63506
muon_refit_160,bench_workload_start_ns,13602
muon_refit_160,cell_area_um2,1.22252e+06
muon_refit_160,core_area_um2,4.40632e+06
muon_refit_160,die_area_um2,4.49756e+06
muon_refit_160,excepted_endpoints,3774
muon_refit_160,exceptions,16
muon_refit_160,hold_slack_ns,0.069083
muon_refit_160,max_delays_ns,46.237
muon_refit_160,period_ns,6.237
muon_refit_160,power_mw,247.915
muon_refit_160,setup_slack_ns,0.309068
muon_refit_160,synth_cells,58709
muon_refit_160,timed_endpoints,59866
muon_refit_160,wire_length_um,5.98065e+06
muon_refit_160_spares,bench_candidates_per_kcycle,3000
muon_refit_160_spares,bench_latency_cycles,13
muon_refit_160_spares,bench_workload_end_ns,63506
muon_refit_160_spares,bench_workload_start_ns,13602
muon_refit_160_spares,cell_area_um2,1.21838e+06
muon_refit_160_spares,core_area_um2,4.40632e+06
muon_refit_160_spares,die_area_um2,4.49756e+06
muon_refit_160_spares,excepted_endpoints,3774
muon_refit_160_spares,exceptions,16
muon_refit_160_spares,hold_slack_ns,0.042595
muon_refit_160_spares,max_delays_ns,46.237
muon_refit_160_spares,period_ns,6.237
muon_refit_160_spares,power_mw,247.468
muon_refit_160_spares,setup_slack_ns,0.247192
muon_refit_160_spares,synth_cells,58709
muon_refit_160_spares,timed_endpoints,59866
muon_refit_160_spares,wire_length_um,6.02911e+06
muon_refit_reset_crossing,bench_candidates_per_kcycle,3000
muon_refit_reset_crossing,bench_latency_cycles,13
muon_refit_reset_crossing,bench_workload_end_ns,63568
muon_refit_reset_crossing,bench_workload_start_ns,13664
muon_refit_reset_crossing,cell_area_um2,1.22536e+06
muon_refit_reset_crossing,core_area_um2,4.40632e+06
muon_refit_reset_crossing,die_area_um2,4.49756e+06
muon_refit_reset_crossing,excepted_endpoints,3680
muon_refit_reset_crossing,exceptions,16
muon_refit_reset_crossing,hold_slack_ns,0.047823
muon_refit_reset_crossing,max_delays_ns,46.237
muon_refit_reset_crossing,period_ns,6.237
muon_refit_reset_crossing,power_mw,248.183
muon_refit_reset_crossing,setup_slack_ns,0.144843
muon_refit_reset_crossing,synth_cells,58792
muon_refit_reset_crossing,timed_endpoints,59752
muon_refit_reset_crossing,wire_length_um,6.03845e+06
muon_refit_station_mask,bench_candidates_per_kcycle,3000
muon_refit_station_mask,bench_latency_cycles,13
muon_refit_station_mask,bench_workload_end_ns,70130
muon_refit_station_mask,bench_workload_start_ns,14130
muon_refit_station_mask,cell_area_um2,1.21878e+06
muon_refit_station_mask,core_area_um2,4.40632e+06
muon_refit_station_mask,die_area_um2,4.49756e+06
muon_refit_station_mask,excepted_endpoints,3780
muon_refit_station_mask,exceptions,16
muon_refit_station_mask,hold_slack_ns,0.059698
muon_refit_station_mask,max_delays_ns,47
muon_refit_station_mask,period_ns,7
muon_refit_station_mask,power_mw,223.222
muon_refit_station_mask,setup_slack_ns,0.496448
muon_refit_station_mask,synth_cells,57720
muon_refit_station_mask,timed_endpoints,59866
muon_refit_station_mask,wire_length_um,6.00572e+06
