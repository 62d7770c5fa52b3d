name,figure,value
nickeline_rc,bench_bist_cycles,20484
nickeline_rc,bench_gap_cycles,42024
nickeline_rc,bench_gsample_per_s,8.807
nickeline_rc,bench_power_from_ns,132728
nickeline_rc,bench_power_to_ns,160590
nickeline_rc,bench_qp_latency_cycles,5
nickeline_rc,cell_area_um2,7203.48
nickeline_rc,core_area_um2,35292.3
nickeline_rc,die_area_um2,36159
nickeline_rc,excepted_endpoints,1014
nickeline_rc,exceptions,19
nickeline_rc,hold_slack_ns,0.010519
nickeline_rc,logic_power_mw,12.4948
nickeline_rc,max_delays_ns,0.909
nickeline_rc,period_ns,0.909
nickeline_rc,power_mw,53.2246
nickeline_rc,setup_slack_ns,0.029177
nickeline_rc,synth_cells,35554
nickeline_rc,timed_endpoints,99078
nickeline_rc,wire_length_um,274835
