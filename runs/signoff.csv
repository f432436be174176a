name,figure,value
flinders_cov,bench_matrix_cycles,312
flinders_cov,bench_snapshot_cycles,26
flinders_cov,bench_workload_end_ns,1.40351e+06
flinders_cov,bench_workload_start_ns,1.31881e+06
flinders_cov,cell_area_um2,1.44495e+06
flinders_cov,core_area_um2,3.59798e+06
flinders_cov,die_area_um2,3.68307e+06
flinders_cov,excepted_endpoints,2722
flinders_cov,exceptions,16
flinders_cov,hold_slack_ns,0.05776
flinders_cov,max_delays_ns,7.272
flinders_cov,period_ns,7.272
flinders_cov,power_mw,115.035
flinders_cov,setup_slack_ns,0.574819
flinders_cov,synth_cells,48224
flinders_cov,timed_endpoints,66707
flinders_cov,wire_length_um,4.43198e+06
flinders_cov_handoff,bench_matrix_cycles,312
flinders_cov_handoff,bench_snapshot_cycles,26
flinders_cov_handoff,bench_workload_end_ns,1.40351e+06
flinders_cov_handoff,bench_workload_start_ns,1.31881e+06
flinders_cov_handoff,cell_area_um2,1.4708e+06
flinders_cov_handoff,core_area_um2,3.59798e+06
flinders_cov_handoff,die_area_um2,3.68307e+06
flinders_cov_handoff,excepted_endpoints,2746
flinders_cov_handoff,exceptions,16
flinders_cov_handoff,hold_slack_ns,0.058328
flinders_cov_handoff,max_delays_ns,7.272
flinders_cov_handoff,period_ns,7.272
flinders_cov_handoff,power_mw,115.115
flinders_cov_handoff,setup_slack_ns,0.477882
flinders_cov_handoff,synth_cells,47754
flinders_cov_handoff,timed_endpoints,66779
flinders_cov_handoff,wire_length_um,4.47177e+06
flinders_cov_input_held,bench_matrix_cycles,312
flinders_cov_input_held,bench_snapshot_cycles,26
flinders_cov_input_held,bench_workload_end_ns,1.40351e+06
flinders_cov_input_held,bench_workload_start_ns,1.31881e+06
flinders_cov_input_held,cell_area_um2,1.4708e+06
flinders_cov_input_held,core_area_um2,3.59798e+06
flinders_cov_input_held,die_area_um2,3.68307e+06
flinders_cov_input_held,excepted_endpoints,2746
flinders_cov_input_held,exceptions,16
flinders_cov_input_held,hold_slack_ns,0.058328
flinders_cov_input_held,max_delays_ns,7.272
flinders_cov_input_held,period_ns,7.272
flinders_cov_input_held,power_mw,115.115
flinders_cov_input_held,setup_slack_ns,0.477882
flinders_cov_input_held,synth_cells,47754
flinders_cov_input_held,timed_endpoints,66779
flinders_cov_input_held,wire_length_um,4.47177e+06
flinders_cov_spares,bench_matrix_cycles,312
flinders_cov_spares,bench_snapshot_cycles,26
flinders_cov_spares,bench_workload_end_ns,1.40351e+06
flinders_cov_spares,bench_workload_start_ns,1.31881e+06
flinders_cov_spares,cell_area_um2,1.4708e+06
flinders_cov_spares,core_area_um2,3.59798e+06
flinders_cov_spares,die_area_um2,3.68307e+06
flinders_cov_spares,excepted_endpoints,2738
flinders_cov_spares,exceptions,16
flinders_cov_spares,hold_slack_ns,0.058328
flinders_cov_spares,max_delays_ns,7.272
flinders_cov_spares,period_ns,7.272
flinders_cov_spares,power_mw,115.105
flinders_cov_spares,setup_slack_ns,0.477882
flinders_cov_spares,synth_cells,47683
flinders_cov_spares,timed_endpoints,66763
flinders_cov_spares,wire_length_um,4.46864e+06
flinders_cov_status,bench_matrix_cycles,312
flinders_cov_status,bench_snapshot_cycles,26
flinders_cov_status,bench_workload_end_ns,1.40351e+06
flinders_cov_status,bench_workload_start_ns,1.31881e+06
flinders_cov_status,cell_area_um2,1.44618e+06
flinders_cov_status,core_area_um2,3.59798e+06
flinders_cov_status,die_area_um2,3.68307e+06
flinders_cov_status,excepted_endpoints,2738
flinders_cov_status,exceptions,16
flinders_cov_status,hold_slack_ns,0.057807
flinders_cov_status,max_delays_ns,7.272
flinders_cov_status,period_ns,7.272
flinders_cov_status,power_mw,115.089
flinders_cov_status,setup_slack_ns,0.478033
flinders_cov_status,synth_cells,47683
flinders_cov_status,timed_endpoints,66763
flinders_cov_status,wire_length_um,4.44772e+06
