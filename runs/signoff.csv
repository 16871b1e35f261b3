name,figure,value
exposure_bank,bench_cycles,13849
exposure_bank,bench_events_per_kcycle,500
exposure_bank,bench_latency_cycles,7
exposure_bank,cell_area_um2,6738.18
exposure_bank,core_area_um2,51158.3
exposure_bank,die_area_um2,58058.7
exposure_bank,excepted_endpoints,344
exposure_bank,exceptions,12
exposure_bank,hold_slack_ns,0.009002
exposure_bank,max_delays_ns,1.2412
exposure_bank,period_ns,1.2412
exposure_bank,power_mw,42.9572
exposure_bank,setup_slack_ns,0.060228
exposure_bank,synth_cells,36438
exposure_bank,timed_endpoints,33662
exposure_bank,wire_length_um,492824
exposure_bank_28g,bench_cycles,14842
exposure_bank_28g,bench_events_per_kcycle,500
exposure_bank_28g,bench_latency_cycles,7
exposure_bank_28g,cell_area_um2,6950.52
exposure_bank_28g,core_area_um2,51158.3
exposure_bank_28g,die_area_um2,58058.7
exposure_bank_28g,excepted_endpoints,344
exposure_bank_28g,exceptions,12
exposure_bank_28g,hold_slack_ns,0.010645
exposure_bank_28g,max_delays_ns,1.1408
exposure_bank_28g,period_ns,1.1408
exposure_bank_28g,power_mw,45.6112
exposure_bank_28g,setup_slack_ns,0.08326
exposure_bank_28g,synth_cells,38429
exposure_bank_28g,timed_endpoints,33672
exposure_bank_28g,wire_length_um,507569
exposure_bank_28s,bench_cycles,14842
exposure_bank_28s,bench_events_per_kcycle,500
exposure_bank_28s,bench_latency_cycles,7
exposure_bank_28s,cell_area_um2,7168.13
exposure_bank_28s,core_area_um2,51158.3
exposure_bank_28s,die_area_um2,58058.7
exposure_bank_28s,excepted_endpoints,344
exposure_bank_28s,exceptions,12
exposure_bank_28s,hold_slack_ns,0.006204
exposure_bank_28s,max_delays_ns,1.1408
exposure_bank_28s,period_ns,1.1408
exposure_bank_28s,power_mw,45.9311
exposure_bank_28s,setup_slack_ns,0.054004
exposure_bank_28s,synth_cells,38429
exposure_bank_28s,timed_endpoints,33896
exposure_bank_28s,wire_length_um,521759
exposure_bank_28s_eco,bench_cycles,15342
exposure_bank_28s_eco,bench_events_per_kcycle,500
exposure_bank_28s_eco,bench_latency_cycles,7
exposure_bank_28s_eco,cell_area_um2,7168.13
exposure_bank_28s_eco,core_area_um2,51158.3
exposure_bank_28s_eco,die_area_um2,58058.7
exposure_bank_28s_eco,excepted_endpoints,344
exposure_bank_28s_eco,exceptions,12
exposure_bank_28s_eco,hold_slack_ns,0.006205
exposure_bank_28s_eco,max_delays_ns,1.1408
exposure_bank_28s_eco,period_ns,1.1408
exposure_bank_28s_eco,power_mw,46.0202
exposure_bank_28s_eco,setup_slack_ns,0.053991
exposure_bank_28s_eco,synth_cells,37074
exposure_bank_28s_eco,timed_endpoints,33898
exposure_bank_28s_eco,wire_length_um,521898
exposure_bank_eco,bench_cycles,14324
exposure_bank_eco,bench_events_per_kcycle,500
exposure_bank_eco,bench_latency_cycles,7
exposure_bank_eco,cell_area_um2,6740.33
exposure_bank_eco,core_area_um2,51158.3
exposure_bank_eco,die_area_um2,58058.7
exposure_bank_eco,excepted_endpoints,344
exposure_bank_eco,exceptions,12
exposure_bank_eco,hold_slack_ns,0.008713
exposure_bank_eco,max_delays_ns,1.2412
exposure_bank_eco,period_ns,1.2412
exposure_bank_eco,power_mw,43.0843
exposure_bank_eco,setup_slack_ns,0.059992
exposure_bank_eco,synth_cells,36992
exposure_bank_eco,timed_endpoints,33672
exposure_bank_eco,wire_length_um,493085
