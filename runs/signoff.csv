name,figure,value
nickeline_rc,bench_bist_cycles,20484
nickeline_rc,bench_gap_cycles,42024
nickeline_rc,bench_gsample_per_s,8.807
nickeline_rc,bench_power_from_ns,132825
nickeline_rc,bench_power_to_ns,160687
nickeline_rc,bench_qp_latency_cycles,5
nickeline_rc,cell_area_um2,7275.13
nickeline_rc,core_area_um2,35292.3
nickeline_rc,die_area_um2,36159
nickeline_rc,excepted_endpoints,1014
nickeline_rc,exceptions,19
nickeline_rc,hold_slack_ns,0.010429
nickeline_rc,logic_power_mw,12.8271
nickeline_rc,max_delays_ns,0.909
nickeline_rc,period_ns,0.909
nickeline_rc,power_mw,53.5568
nickeline_rc,setup_slack_ns,0.048686
nickeline_rc,synth_cells,36178
nickeline_rc,timed_endpoints,99137
nickeline_rc,wire_length_um,277541
nickeline_rc_1250,bench_bist_cycles,20484
nickeline_rc_1250,bench_gap_cycles,42024
nickeline_rc_1250,bench_gsample_per_s,10.069
nickeline_rc_1250,bench_power_from_ns,116181
nickeline_rc_1250,bench_power_to_ns,140548
nickeline_rc_1250,bench_qp_latency_cycles,5
nickeline_rc_1250,cell_area_um2,7445.54
nickeline_rc_1250,core_area_um2,35292.3
nickeline_rc_1250,die_area_um2,36159
nickeline_rc_1250,excepted_endpoints,1014
nickeline_rc_1250,exceptions,19
nickeline_rc_1250,hold_slack_ns,0.010702
nickeline_rc_1250,logic_power_mw,14.8703
nickeline_rc_1250,max_delays_ns,0.8
nickeline_rc_1250,period_ns,0.8
nickeline_rc_1250,power_mw,60.2729
nickeline_rc_1250,setup_slack_ns,0.057156
nickeline_rc_1250,synth_cells,37604
nickeline_rc_1250,timed_endpoints,99190
nickeline_rc_1250,wire_length_um,278702
nickeline_rc_1250_eco,bench_bist_cycles,20484
nickeline_rc_1250_eco,bench_gap_cycles,42024
nickeline_rc_1250_eco,bench_gsample_per_s,10.069
nickeline_rc_1250_eco,bench_power_from_ns,116082
nickeline_rc_1250_eco,bench_power_to_ns,140450
nickeline_rc_1250_eco,bench_qp_latency_cycles,5
nickeline_rc_1250_eco,cell_area_um2,7349.79
nickeline_rc_1250_eco,core_area_um2,35292.3
nickeline_rc_1250_eco,die_area_um2,36159
nickeline_rc_1250_eco,excepted_endpoints,1014
nickeline_rc_1250_eco,exceptions,19
nickeline_rc_1250_eco,hold_slack_ns,0.010445
nickeline_rc_1250_eco,logic_power_mw,14.649
nickeline_rc_1250_eco,max_delays_ns,0.8
nickeline_rc_1250_eco,period_ns,0.8
nickeline_rc_1250_eco,power_mw,60.0524
nickeline_rc_1250_eco,setup_slack_ns,0.041468
nickeline_rc_1250_eco,synth_cells,36991
nickeline_rc_1250_eco,timed_endpoints,99056
nickeline_rc_1250_eco,wire_length_um,284694
nickeline_rc_eco,bench_bist_cycles,20484
nickeline_rc_eco,bench_gap_cycles,42024
nickeline_rc_eco,bench_gsample_per_s,8.807
nickeline_rc_eco,bench_power_from_ns,132728
nickeline_rc_eco,bench_power_to_ns,160590
nickeline_rc_eco,bench_qp_latency_cycles,5
nickeline_rc_eco,cell_area_um2,7203.48
nickeline_rc_eco,core_area_um2,35292.3
nickeline_rc_eco,die_area_um2,36159
nickeline_rc_eco,excepted_endpoints,1014
nickeline_rc_eco,exceptions,19
nickeline_rc_eco,hold_slack_ns,0.010519
nickeline_rc_eco,logic_power_mw,12.4948
nickeline_rc_eco,max_delays_ns,0.909
nickeline_rc_eco,period_ns,0.909
nickeline_rc_eco,power_mw,53.2246
nickeline_rc_eco,setup_slack_ns,0.029177
nickeline_rc_eco,synth_cells,35554
nickeline_rc_eco,timed_endpoints,99078
nickeline_rc_eco,wire_length_um,274835
