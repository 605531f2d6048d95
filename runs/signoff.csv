name,figure,value
exchange_analytics,bench_burst_floor_permille,828
exchange_analytics,bench_burst_rate_end_ns,83777
exchange_analytics,bench_burst_rate_permille,896
exchange_analytics,bench_burst_rate_start_ns,76901
exchange_analytics,bench_commit_latency_cycles,13
exchange_analytics,bench_event_rate_end_ns,24371
exchange_analytics,bench_event_rate_permille,875
exchange_analytics,bench_event_rate_start_ns,1451
exchange_analytics,bench_one_bank_rate_end_ns,4359
exchange_analytics,bench_one_bank_rate_permille,500
exchange_analytics,bench_one_bank_rate_start_ns,921
exchange_analytics,bench_ready_after_reset_cycles,262
exchange_analytics,bench_virus_accesses_exchange_bank0,8744
exchange_analytics,bench_virus_accesses_exchange_bank1,8752
exchange_analytics,bench_virus_accesses_exchange_bank2,8752
exchange_analytics,bench_virus_accesses_exchange_bank3,8752
exchange_analytics,bench_virus_accesses_flow_bank0,3012
exchange_analytics,bench_virus_accesses_flow_bank1,2968
exchange_analytics,bench_virus_accesses_flow_bank2,2832
exchange_analytics,bench_virus_accesses_flow_bank3,2852
exchange_analytics,bench_virus_accesses_itl_bank0,2860
exchange_analytics,bench_virus_accesses_itl_bank1,3010
exchange_analytics,bench_virus_accesses_itl_bank2,2966
exchange_analytics,bench_virus_accesses_itl_bank3,2836
exchange_analytics,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics,bench_virus_toggle_cycle_min_permille,101
exchange_analytics,bench_virus_toggle_word_max_permille,666
exchange_analytics,bench_virus_toggle_word_mean_permille,498
exchange_analytics,bench_virus_toggle_word_min_permille,462
exchange_analytics,bench_virus_valid_duty_port0_permille,1000
exchange_analytics,bench_virus_valid_duty_port1_permille,1000
exchange_analytics,bench_virus_valid_duty_port2_permille,1000
exchange_analytics,bench_virus_valid_duty_port3_permille,1000
exchange_analytics,cell_area_um2,10255
exchange_analytics,core_area_um2,47051.2
exchange_analytics,die_area_um2,50018.2
exchange_analytics,excepted_endpoints,170
exchange_analytics,exceptions,22
exchange_analytics,hold_slack_ns,0.007319
exchange_analytics,max_delays_ns,1.145
exchange_analytics,period_ns,1.145
exchange_analytics,power_mw,38.8227
exchange_analytics,setup_slack_ns,0.098924
exchange_analytics,synth_cells,42373
exchange_analytics,timed_endpoints,67316
exchange_analytics,wire_length_um,1.00152e+06
exchange_analytics_1g,bench_burst_floor_permille,832
exchange_analytics_1g,bench_burst_rate_end_ns,77491
exchange_analytics_1g,bench_burst_rate_permille,898
exchange_analytics_1g,bench_burst_rate_start_ns,71491
exchange_analytics_1g,bench_commit_latency_cycles,13
exchange_analytics_1g,bench_event_rate_end_ns,21271
exchange_analytics_1g,bench_event_rate_permille,875
exchange_analytics_1g,bench_event_rate_start_ns,1271
exchange_analytics_1g,bench_one_bank_rate_end_ns,3805
exchange_analytics_1g,bench_one_bank_rate_permille,500
exchange_analytics_1g,bench_one_bank_rate_start_ns,805
exchange_analytics_1g,bench_ready_after_reset_cycles,262
exchange_analytics_1g,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_1g,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_1g,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_1g,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_1g,bench_virus_accesses_flow_bank0,2866
exchange_analytics_1g,bench_virus_accesses_flow_bank1,2924
exchange_analytics_1g,bench_virus_accesses_flow_bank2,2962
exchange_analytics_1g,bench_virus_accesses_flow_bank3,2912
exchange_analytics_1g,bench_virus_accesses_itl_bank0,2914
exchange_analytics_1g,bench_virus_accesses_itl_bank1,2866
exchange_analytics_1g,bench_virus_accesses_itl_bank2,2930
exchange_analytics_1g,bench_virus_accesses_itl_bank3,2962
exchange_analytics_1g,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_1g,bench_virus_toggle_cycle_min_permille,98
exchange_analytics_1g,bench_virus_toggle_word_max_permille,666
exchange_analytics_1g,bench_virus_toggle_word_mean_permille,498
exchange_analytics_1g,bench_virus_toggle_word_min_permille,451
exchange_analytics_1g,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_1g,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_1g,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_1g,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_1g,cell_area_um2,10453.7
exchange_analytics_1g,core_area_um2,47051.2
exchange_analytics_1g,die_area_um2,50018.2
exchange_analytics_1g,excepted_endpoints,170
exchange_analytics_1g,exceptions,22
exchange_analytics_1g,hold_slack_ns,0.010262
exchange_analytics_1g,max_delays_ns,1
exchange_analytics_1g,period_ns,1
exchange_analytics_1g,power_mw,44.0285
exchange_analytics_1g,setup_slack_ns,0.065274
exchange_analytics_1g,synth_cells,42597
exchange_analytics_1g,timed_endpoints,67436
exchange_analytics_1g,wire_length_um,998204
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_early_results,0
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_first_read_edges_max,25
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_first_read_edges_min,24
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_first_reads_after_drain,0
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_first_reads_either_side,21
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_first_reads_in_drain,0
exchange_analytics_1g_bist,bench_bist_traffic_bist_fail_starts,21
exchange_analytics_1g_bist,bench_bist_traffic_drain_edges_max,30
exchange_analytics_1g_bist,bench_bist_traffic_drain_edges_min,18
exchange_analytics_1g_bist,bench_bist_traffic_status_early_results,0
exchange_analytics_1g_bist,bench_bist_traffic_status_first_read_edges_max,24
exchange_analytics_1g_bist,bench_bist_traffic_status_first_read_edges_min,24
exchange_analytics_1g_bist,bench_bist_traffic_status_first_reads_after_drain,0
exchange_analytics_1g_bist,bench_bist_traffic_status_first_reads_either_side,41
exchange_analytics_1g_bist,bench_bist_traffic_status_first_reads_in_drain,0
exchange_analytics_1g_bist,bench_bist_traffic_status_reads_max,108
exchange_analytics_1g_bist,bench_bist_traffic_status_starts,41
exchange_analytics_1g_bist,bench_burst_floor_permille,832
exchange_analytics_1g_bist,bench_burst_rate_end_ns,77491
exchange_analytics_1g_bist,bench_burst_rate_permille,898
exchange_analytics_1g_bist,bench_burst_rate_start_ns,71491
exchange_analytics_1g_bist,bench_commit_latency_cycles,13
exchange_analytics_1g_bist,bench_event_rate_end_ns,21271
exchange_analytics_1g_bist,bench_event_rate_permille,875
exchange_analytics_1g_bist,bench_event_rate_start_ns,1271
exchange_analytics_1g_bist,bench_one_bank_rate_end_ns,3805
exchange_analytics_1g_bist,bench_one_bank_rate_permille,500
exchange_analytics_1g_bist,bench_one_bank_rate_start_ns,805
exchange_analytics_1g_bist,bench_ready_after_reset_cycles,262
exchange_analytics_1g_bist,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_1g_bist,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_1g_bist,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_1g_bist,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_1g_bist,bench_virus_accesses_flow_bank0,2866
exchange_analytics_1g_bist,bench_virus_accesses_flow_bank1,2924
exchange_analytics_1g_bist,bench_virus_accesses_flow_bank2,2962
exchange_analytics_1g_bist,bench_virus_accesses_flow_bank3,2912
exchange_analytics_1g_bist,bench_virus_accesses_itl_bank0,2914
exchange_analytics_1g_bist,bench_virus_accesses_itl_bank1,2866
exchange_analytics_1g_bist,bench_virus_accesses_itl_bank2,2930
exchange_analytics_1g_bist,bench_virus_accesses_itl_bank3,2962
exchange_analytics_1g_bist,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_1g_bist,bench_virus_toggle_cycle_min_permille,98
exchange_analytics_1g_bist,bench_virus_toggle_word_max_permille,666
exchange_analytics_1g_bist,bench_virus_toggle_word_mean_permille,498
exchange_analytics_1g_bist,bench_virus_toggle_word_min_permille,451
exchange_analytics_1g_bist,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_1g_bist,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_1g_bist,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_1g_bist,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_1g_bist,cell_area_um2,10455.2
exchange_analytics_1g_bist,core_area_um2,47051.2
exchange_analytics_1g_bist,die_area_um2,50018.2
exchange_analytics_1g_bist,excepted_endpoints,170
exchange_analytics_1g_bist,exceptions,22
exchange_analytics_1g_bist,hold_slack_ns,0.010262
exchange_analytics_1g_bist,max_delays_ns,1
exchange_analytics_1g_bist,period_ns,1
exchange_analytics_1g_bist,power_mw,44.0286
exchange_analytics_1g_bist,setup_slack_ns,0.065274
exchange_analytics_1g_bist,synth_cells,43090
exchange_analytics_1g_bist,timed_endpoints,67436
exchange_analytics_1g_bist,wire_length_um,998279
exchange_analytics_bist,bench_bist_traffic_bist_fail_early_results,0
exchange_analytics_bist,bench_bist_traffic_bist_fail_first_read_edges_max,27
exchange_analytics_bist,bench_bist_traffic_bist_fail_first_read_edges_min,21
exchange_analytics_bist,bench_bist_traffic_bist_fail_first_reads_after_drain,0
exchange_analytics_bist,bench_bist_traffic_bist_fail_first_reads_either_side,18
exchange_analytics_bist,bench_bist_traffic_bist_fail_first_reads_in_drain,3
exchange_analytics_bist,bench_bist_traffic_bist_fail_starts,21
exchange_analytics_bist,bench_bist_traffic_drain_edges_max,30
exchange_analytics_bist,bench_bist_traffic_drain_edges_min,15
exchange_analytics_bist,bench_bist_traffic_status_early_results,0
exchange_analytics_bist,bench_bist_traffic_status_first_read_edges_max,27
exchange_analytics_bist,bench_bist_traffic_status_first_read_edges_min,21
exchange_analytics_bist,bench_bist_traffic_status_first_reads_after_drain,0
exchange_analytics_bist,bench_bist_traffic_status_first_reads_either_side,38
exchange_analytics_bist,bench_bist_traffic_status_first_reads_in_drain,3
exchange_analytics_bist,bench_bist_traffic_status_reads_max,122
exchange_analytics_bist,bench_bist_traffic_status_starts,41
exchange_analytics_bist,bench_burst_floor_permille,828
exchange_analytics_bist,bench_burst_rate_end_ns,83777
exchange_analytics_bist,bench_burst_rate_permille,896
exchange_analytics_bist,bench_burst_rate_start_ns,76901
exchange_analytics_bist,bench_commit_latency_cycles,13
exchange_analytics_bist,bench_event_rate_end_ns,24371
exchange_analytics_bist,bench_event_rate_permille,875
exchange_analytics_bist,bench_event_rate_start_ns,1451
exchange_analytics_bist,bench_one_bank_rate_end_ns,4359
exchange_analytics_bist,bench_one_bank_rate_permille,500
exchange_analytics_bist,bench_one_bank_rate_start_ns,921
exchange_analytics_bist,bench_ready_after_reset_cycles,262
exchange_analytics_bist,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_bist,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_bist,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_bist,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_bist,bench_virus_accesses_flow_bank0,3012
exchange_analytics_bist,bench_virus_accesses_flow_bank1,2968
exchange_analytics_bist,bench_virus_accesses_flow_bank2,2832
exchange_analytics_bist,bench_virus_accesses_flow_bank3,2852
exchange_analytics_bist,bench_virus_accesses_itl_bank0,2860
exchange_analytics_bist,bench_virus_accesses_itl_bank1,3010
exchange_analytics_bist,bench_virus_accesses_itl_bank2,2966
exchange_analytics_bist,bench_virus_accesses_itl_bank3,2836
exchange_analytics_bist,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_bist,bench_virus_toggle_cycle_min_permille,101
exchange_analytics_bist,bench_virus_toggle_word_max_permille,666
exchange_analytics_bist,bench_virus_toggle_word_mean_permille,498
exchange_analytics_bist,bench_virus_toggle_word_min_permille,462
exchange_analytics_bist,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_bist,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_bist,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_bist,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_bist,cell_area_um2,10405.4
exchange_analytics_bist,core_area_um2,47051.2
exchange_analytics_bist,die_area_um2,50018.2
exchange_analytics_bist,excepted_endpoints,170
exchange_analytics_bist,exceptions,22
exchange_analytics_bist,hold_slack_ns,0.00734
exchange_analytics_bist,max_delays_ns,1.145
exchange_analytics_bist,period_ns,1.145
exchange_analytics_bist,power_mw,38.8622
exchange_analytics_bist,setup_slack_ns,0.098627
exchange_analytics_bist,synth_cells,42487
exchange_analytics_bist,timed_endpoints,67458
exchange_analytics_bist,wire_length_um,1.00763e+06
exchange_analytics_compact,bench_burst_floor_permille,828
exchange_analytics_compact,bench_burst_rate_end_ns,83777
exchange_analytics_compact,bench_burst_rate_permille,896
exchange_analytics_compact,bench_burst_rate_start_ns,76901
exchange_analytics_compact,bench_commit_latency_cycles,13
exchange_analytics_compact,bench_event_rate_end_ns,24371
exchange_analytics_compact,bench_event_rate_permille,875
exchange_analytics_compact,bench_event_rate_start_ns,1451
exchange_analytics_compact,bench_one_bank_rate_end_ns,4359
exchange_analytics_compact,bench_one_bank_rate_permille,500
exchange_analytics_compact,bench_one_bank_rate_start_ns,921
exchange_analytics_compact,bench_ready_after_reset_cycles,262
exchange_analytics_compact,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_compact,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_compact,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_compact,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_compact,bench_virus_accesses_flow_bank0,3012
exchange_analytics_compact,bench_virus_accesses_flow_bank1,2968
exchange_analytics_compact,bench_virus_accesses_flow_bank2,2832
exchange_analytics_compact,bench_virus_accesses_flow_bank3,2852
exchange_analytics_compact,bench_virus_accesses_itl_bank0,2860
exchange_analytics_compact,bench_virus_accesses_itl_bank1,3010
exchange_analytics_compact,bench_virus_accesses_itl_bank2,2966
exchange_analytics_compact,bench_virus_accesses_itl_bank3,2836
exchange_analytics_compact,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_compact,bench_virus_toggle_cycle_min_permille,101
exchange_analytics_compact,bench_virus_toggle_word_max_permille,666
exchange_analytics_compact,bench_virus_toggle_word_mean_permille,498
exchange_analytics_compact,bench_virus_toggle_word_min_permille,462
exchange_analytics_compact,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_compact,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_compact,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_compact,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_compact,cell_area_um2,10367.1
exchange_analytics_compact,core_area_um2,38032.5
exchange_analytics_compact,die_area_um2,40783.4
exchange_analytics_compact,excepted_endpoints,170
exchange_analytics_compact,exceptions,22
exchange_analytics_compact,hold_slack_ns,0.007826
exchange_analytics_compact,max_delays_ns,1.145
exchange_analytics_compact,period_ns,1.145
exchange_analytics_compact,power_mw,38.4811
exchange_analytics_compact,setup_slack_ns,0.098021
exchange_analytics_compact,synth_cells,42552
exchange_analytics_compact,timed_endpoints,67264
exchange_analytics_compact,wire_length_um,910783
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_early_results,0
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_first_read_edges_max,27
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_first_read_edges_min,21
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_first_reads_after_drain,0
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_first_reads_either_side,18
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_first_reads_in_drain,3
exchange_analytics_compact_bist,bench_bist_traffic_bist_fail_starts,21
exchange_analytics_compact_bist,bench_bist_traffic_drain_edges_max,30
exchange_analytics_compact_bist,bench_bist_traffic_drain_edges_min,15
exchange_analytics_compact_bist,bench_bist_traffic_status_early_results,0
exchange_analytics_compact_bist,bench_bist_traffic_status_first_read_edges_max,27
exchange_analytics_compact_bist,bench_bist_traffic_status_first_read_edges_min,21
exchange_analytics_compact_bist,bench_bist_traffic_status_first_reads_after_drain,0
exchange_analytics_compact_bist,bench_bist_traffic_status_first_reads_either_side,38
exchange_analytics_compact_bist,bench_bist_traffic_status_first_reads_in_drain,3
exchange_analytics_compact_bist,bench_bist_traffic_status_reads_max,122
exchange_analytics_compact_bist,bench_bist_traffic_status_starts,41
exchange_analytics_compact_bist,bench_burst_floor_permille,828
exchange_analytics_compact_bist,bench_burst_rate_end_ns,83777
exchange_analytics_compact_bist,bench_burst_rate_permille,896
exchange_analytics_compact_bist,bench_burst_rate_start_ns,76901
exchange_analytics_compact_bist,bench_commit_latency_cycles,13
exchange_analytics_compact_bist,bench_event_rate_end_ns,24371
exchange_analytics_compact_bist,bench_event_rate_permille,875
exchange_analytics_compact_bist,bench_event_rate_start_ns,1451
exchange_analytics_compact_bist,bench_one_bank_rate_end_ns,4359
exchange_analytics_compact_bist,bench_one_bank_rate_permille,500
exchange_analytics_compact_bist,bench_one_bank_rate_start_ns,921
exchange_analytics_compact_bist,bench_ready_after_reset_cycles,262
exchange_analytics_compact_bist,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_compact_bist,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_compact_bist,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_compact_bist,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_compact_bist,bench_virus_accesses_flow_bank0,3012
exchange_analytics_compact_bist,bench_virus_accesses_flow_bank1,2968
exchange_analytics_compact_bist,bench_virus_accesses_flow_bank2,2832
exchange_analytics_compact_bist,bench_virus_accesses_flow_bank3,2852
exchange_analytics_compact_bist,bench_virus_accesses_itl_bank0,2860
exchange_analytics_compact_bist,bench_virus_accesses_itl_bank1,3010
exchange_analytics_compact_bist,bench_virus_accesses_itl_bank2,2966
exchange_analytics_compact_bist,bench_virus_accesses_itl_bank3,2836
exchange_analytics_compact_bist,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_compact_bist,bench_virus_toggle_cycle_min_permille,101
exchange_analytics_compact_bist,bench_virus_toggle_word_max_permille,666
exchange_analytics_compact_bist,bench_virus_toggle_word_mean_permille,498
exchange_analytics_compact_bist,bench_virus_toggle_word_min_permille,462
exchange_analytics_compact_bist,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_compact_bist,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_compact_bist,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_compact_bist,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_compact_bist,cell_area_um2,10368.7
exchange_analytics_compact_bist,core_area_um2,38032.5
exchange_analytics_compact_bist,die_area_um2,40783.4
exchange_analytics_compact_bist,excepted_endpoints,170
exchange_analytics_compact_bist,exceptions,22
exchange_analytics_compact_bist,hold_slack_ns,0.007826
exchange_analytics_compact_bist,max_delays_ns,1.145
exchange_analytics_compact_bist,period_ns,1.145
exchange_analytics_compact_bist,power_mw,38.4812
exchange_analytics_compact_bist,setup_slack_ns,0.098021
exchange_analytics_compact_bist,synth_cells,42487
exchange_analytics_compact_bist,timed_endpoints,67264
exchange_analytics_compact_bist,wire_length_um,910956
exchange_analytics_eco,bench_burst_floor_permille,828
exchange_analytics_eco,bench_burst_rate_end_ns,83777
exchange_analytics_eco,bench_burst_rate_permille,896
exchange_analytics_eco,bench_burst_rate_start_ns,76901
exchange_analytics_eco,bench_commit_latency_cycles,13
exchange_analytics_eco,bench_event_rate_end_ns,24371
exchange_analytics_eco,bench_event_rate_permille,875
exchange_analytics_eco,bench_event_rate_start_ns,1451
exchange_analytics_eco,bench_one_bank_rate_end_ns,4359
exchange_analytics_eco,bench_one_bank_rate_permille,500
exchange_analytics_eco,bench_one_bank_rate_start_ns,921
exchange_analytics_eco,bench_ready_after_reset_cycles,262
exchange_analytics_eco,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_eco,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_eco,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_eco,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_eco,bench_virus_accesses_flow_bank0,3012
exchange_analytics_eco,bench_virus_accesses_flow_bank1,2968
exchange_analytics_eco,bench_virus_accesses_flow_bank2,2832
exchange_analytics_eco,bench_virus_accesses_flow_bank3,2852
exchange_analytics_eco,bench_virus_accesses_itl_bank0,2860
exchange_analytics_eco,bench_virus_accesses_itl_bank1,3010
exchange_analytics_eco,bench_virus_accesses_itl_bank2,2966
exchange_analytics_eco,bench_virus_accesses_itl_bank3,2836
exchange_analytics_eco,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_eco,bench_virus_toggle_cycle_min_permille,101
exchange_analytics_eco,bench_virus_toggle_word_max_permille,666
exchange_analytics_eco,bench_virus_toggle_word_mean_permille,498
exchange_analytics_eco,bench_virus_toggle_word_min_permille,462
exchange_analytics_eco,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_eco,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_eco,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_eco,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_eco,cell_area_um2,10289
exchange_analytics_eco,core_area_um2,47051.2
exchange_analytics_eco,die_area_um2,50018.2
exchange_analytics_eco,excepted_endpoints,170
exchange_analytics_eco,exceptions,22
exchange_analytics_eco,hold_slack_ns,0.007231
exchange_analytics_eco,max_delays_ns,1.145
exchange_analytics_eco,period_ns,1.145
exchange_analytics_eco,power_mw,38.833
exchange_analytics_eco,setup_slack_ns,0.098638
exchange_analytics_eco,synth_cells,42681
exchange_analytics_eco,timed_endpoints,67450
exchange_analytics_eco,wire_length_um,1.00609e+06
exchange_analytics_fix,bench_burst_floor_permille,828
exchange_analytics_fix,bench_burst_rate_end_ns,83777
exchange_analytics_fix,bench_burst_rate_permille,896
exchange_analytics_fix,bench_burst_rate_start_ns,76901
exchange_analytics_fix,bench_commit_latency_cycles,13
exchange_analytics_fix,bench_event_rate_end_ns,24371
exchange_analytics_fix,bench_event_rate_permille,875
exchange_analytics_fix,bench_event_rate_start_ns,1451
exchange_analytics_fix,bench_one_bank_rate_end_ns,4359
exchange_analytics_fix,bench_one_bank_rate_permille,500
exchange_analytics_fix,bench_one_bank_rate_start_ns,921
exchange_analytics_fix,bench_ready_after_reset_cycles,262
exchange_analytics_fix,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_fix,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_fix,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_fix,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_fix,bench_virus_accesses_flow_bank0,3012
exchange_analytics_fix,bench_virus_accesses_flow_bank1,2968
exchange_analytics_fix,bench_virus_accesses_flow_bank2,2832
exchange_analytics_fix,bench_virus_accesses_flow_bank3,2852
exchange_analytics_fix,bench_virus_accesses_itl_bank0,2860
exchange_analytics_fix,bench_virus_accesses_itl_bank1,3010
exchange_analytics_fix,bench_virus_accesses_itl_bank2,2966
exchange_analytics_fix,bench_virus_accesses_itl_bank3,2836
exchange_analytics_fix,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_fix,bench_virus_toggle_cycle_min_permille,101
exchange_analytics_fix,bench_virus_toggle_word_max_permille,666
exchange_analytics_fix,bench_virus_toggle_word_mean_permille,498
exchange_analytics_fix,bench_virus_toggle_word_min_permille,462
exchange_analytics_fix,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_fix,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_fix,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_fix,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_fix,cell_area_um2,10404
exchange_analytics_fix,core_area_um2,47051.2
exchange_analytics_fix,die_area_um2,50018.2
exchange_analytics_fix,excepted_endpoints,170
exchange_analytics_fix,exceptions,22
exchange_analytics_fix,hold_slack_ns,0.00734
exchange_analytics_fix,max_delays_ns,1.145
exchange_analytics_fix,period_ns,1.145
exchange_analytics_fix,power_mw,38.8621
exchange_analytics_fix,setup_slack_ns,0.098629
exchange_analytics_fix,synth_cells,42552
exchange_analytics_fix,timed_endpoints,67458
exchange_analytics_fix,wire_length_um,1.00758e+06
exchange_analytics_spares,bench_burst_floor_permille,828
exchange_analytics_spares,bench_burst_rate_end_ns,83777
exchange_analytics_spares,bench_burst_rate_permille,896
exchange_analytics_spares,bench_burst_rate_start_ns,76901
exchange_analytics_spares,bench_commit_latency_cycles,13
exchange_analytics_spares,bench_event_rate_end_ns,24371
exchange_analytics_spares,bench_event_rate_permille,875
exchange_analytics_spares,bench_event_rate_start_ns,1451
exchange_analytics_spares,bench_one_bank_rate_end_ns,4359
exchange_analytics_spares,bench_one_bank_rate_permille,500
exchange_analytics_spares,bench_one_bank_rate_start_ns,921
exchange_analytics_spares,bench_ready_after_reset_cycles,262
exchange_analytics_spares,bench_virus_accesses_exchange_bank0,8744
exchange_analytics_spares,bench_virus_accesses_exchange_bank1,8752
exchange_analytics_spares,bench_virus_accesses_exchange_bank2,8752
exchange_analytics_spares,bench_virus_accesses_exchange_bank3,8752
exchange_analytics_spares,bench_virus_accesses_flow_bank0,3012
exchange_analytics_spares,bench_virus_accesses_flow_bank1,2968
exchange_analytics_spares,bench_virus_accesses_flow_bank2,2832
exchange_analytics_spares,bench_virus_accesses_flow_bank3,2852
exchange_analytics_spares,bench_virus_accesses_itl_bank0,2860
exchange_analytics_spares,bench_virus_accesses_itl_bank1,3010
exchange_analytics_spares,bench_virus_accesses_itl_bank2,2966
exchange_analytics_spares,bench_virus_accesses_itl_bank3,2836
exchange_analytics_spares,bench_virus_toggle_cycle_mean_permille,108
exchange_analytics_spares,bench_virus_toggle_cycle_min_permille,101
exchange_analytics_spares,bench_virus_toggle_word_max_permille,666
exchange_analytics_spares,bench_virus_toggle_word_mean_permille,498
exchange_analytics_spares,bench_virus_toggle_word_min_permille,462
exchange_analytics_spares,bench_virus_valid_duty_port0_permille,1000
exchange_analytics_spares,bench_virus_valid_duty_port1_permille,1000
exchange_analytics_spares,bench_virus_valid_duty_port2_permille,1000
exchange_analytics_spares,bench_virus_valid_duty_port3_permille,1000
exchange_analytics_spares,cell_area_um2,10404
exchange_analytics_spares,core_area_um2,47051.2
exchange_analytics_spares,die_area_um2,50018.2
exchange_analytics_spares,excepted_endpoints,170
exchange_analytics_spares,exceptions,22
exchange_analytics_spares,hold_slack_ns,0.008343
exchange_analytics_spares,max_delays_ns,1.145
exchange_analytics_spares,period_ns,1.145
exchange_analytics_spares,power_mw,38.8617
exchange_analytics_spares,setup_slack_ns,0.098631
exchange_analytics_spares,synth_cells,42681
exchange_analytics_spares,timed_endpoints,67450
exchange_analytics_spares,wire_length_um,1.00708e+06
