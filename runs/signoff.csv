name,figure,value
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
exchange_analytics,cell_area_um2,10570.1
exchange_analytics,core_area_um2,47051.2
exchange_analytics,die_area_um2,50018.2
exchange_analytics,excepted_endpoints,170
exchange_analytics,exceptions,22
exchange_analytics,hold_slack_ns,0.011461
exchange_analytics,max_delays_ns,1.145
exchange_analytics,period_ns,1.145
exchange_analytics,power_mw,64.2251
exchange_analytics,setup_slack_ns,0.06665
exchange_analytics,synth_cells,43217
exchange_analytics,timed_endpoints,67250
exchange_analytics,wire_length_um,935564
