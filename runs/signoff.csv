name,figure,value
nickeline_rc,bench_bist_cycles,20484
nickeline_rc,bench_gap_cycles,42024
nickeline_rc,bench_gsample_per_s,8.807
nickeline_rc,bench_power_from_ns,132728
nickeline_rc,bench_power_to_ns,160590
nickeline_rc,bench_qp_latency_cycles,5
nickeline_rc,cell_area_um2,8296.4
nickeline_rc,core_area_um2,35292.3
nickeline_rc,die_area_um2,36159
nickeline_rc,excepted_endpoints,1014
nickeline_rc,exceptions,19
nickeline_rc,hold_slack_ns,0.009787
nickeline_rc,max_delays_ns,0.909
nickeline_rc,period_ns,0.909
nickeline_rc,power_mw,62.2861
nickeline_rc,setup_slack_ns,0.035913
nickeline_rc,synth_cells,46572
nickeline_rc,timed_endpoints,98086
nickeline_rc,wire_length_um,297983
nickeline_rc_eco,bench_bist_cycles,20484
nickeline_rc_eco,bench_gap_cycles,42024
nickeline_rc_eco,bench_gsample_per_s,8.807
nickeline_rc_eco,bench_power_from_ns,132728
nickeline_rc_eco,bench_power_to_ns,160590
nickeline_rc_eco,bench_qp_latency_cycles,5
nickeline_rc_eco,cell_area_um2,8339.42
nickeline_rc_eco,core_area_um2,35292.3
nickeline_rc_eco,die_area_um2,36159
nickeline_rc_eco,excepted_endpoints,1014
nickeline_rc_eco,exceptions,19
nickeline_rc_eco,hold_slack_ns,0.009972
nickeline_rc_eco,max_delays_ns,0.909
nickeline_rc_eco,period_ns,0.909
nickeline_rc_eco,power_mw,62.3731
nickeline_rc_eco,setup_slack_ns,0.036045
nickeline_rc_eco,synth_cells,46734
nickeline_rc_eco,timed_endpoints,98510
nickeline_rc_eco,wire_length_um,304902
nickeline_rc_release_1_3,bench_bist_cycles,20484
nickeline_rc_release_1_3,bench_gap_cycles,42024
nickeline_rc_release_1_3,bench_gsample_per_s,8.807
nickeline_rc_release_1_3,bench_power_from_ns,132728
nickeline_rc_release_1_3,bench_power_to_ns,160590
nickeline_rc_release_1_3,bench_qp_latency_cycles,5
nickeline_rc_release_1_3,cell_area_um2,8339.54
nickeline_rc_release_1_3,core_area_um2,35292.3
nickeline_rc_release_1_3,die_area_um2,36159
nickeline_rc_release_1_3,excepted_endpoints,1014
nickeline_rc_release_1_3,exceptions,19
nickeline_rc_release_1_3,hold_slack_ns,0.009973
nickeline_rc_release_1_3,max_delays_ns,0.909
nickeline_rc_release_1_3,period_ns,0.909
nickeline_rc_release_1_3,power_mw,62.3732
nickeline_rc_release_1_3,setup_slack_ns,0.035985
nickeline_rc_release_1_3,synth_cells,47464
nickeline_rc_release_1_3,timed_endpoints,98510
nickeline_rc_release_1_3,wire_length_um,305054
