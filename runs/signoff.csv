name,figure,value
slc_bank,bench_cycles,10684
slc_bank,bench_hit_latency_cycles,12
slc_bank,bench_intake_ops_per_cycle,1
slc_bank,bench_lookup_ops_per_cycle,1
slc_bank,bench_miss_reads_per_cycle,1
slc_bank,bench_mixed_intake_ops_per_cycle,1
slc_bank,bench_mixed_lookup_ops_per_cycle,1
slc_bank,bench_mixed_lookup_reads_per_cycle,0.499
slc_bank,bench_mixed_lookup_response_lines_per_cycle,0.5
slc_bank,bench_mixed_response_lines_per_cycle,0.5
slc_bank,bench_mixed_victim_lines_per_cycle,0.5
slc_bank,bench_one_bank_evicting_fill_rate,0.221
slc_bank,bench_one_bank_fill_rate,0.363
slc_bank,bench_one_set_fill_rate,0.225
slc_bank,bench_random_bank_intake_ops_per_cycle,0.979
slc_bank,bench_random_bank_lookup_ops_per_cycle,0.98
slc_bank,bench_random_bank_response_lines_per_cycle,0.5
slc_bank,bench_random_bank_victim_lines_per_cycle,0.477
slc_bank,bench_response_lines_per_cycle,0.5
slc_bank,bench_train_dropped_share,0.243
slc_bank,bench_victim_lines_per_cycle,0.5
slc_bank,bench_writeback_lines_per_cycle,0.5
slc_bank,cell_area_um2,5004.48
slc_bank,core_area_um2,30705.5
slc_bank,die_area_um2,32242.8
slc_bank,excepted_endpoints,0
slc_bank,exceptions,2
slc_bank,hold_slack_ns,0.004031
slc_bank,period_ns,1
slc_bank,power_mw,69.1625
slc_bank,setup_slack_ns,0.002188
slc_bank,synth_cells,24987
slc_bank,timed_endpoints,28474
slc_bank,wire_length_um,409386
slc_hub,bench_cycles,10684
slc_hub,bench_hit_latency_cycles,12
slc_hub,bench_intake_ops_per_cycle,1
slc_hub,bench_lookup_ops_per_cycle,1
slc_hub,bench_miss_reads_per_cycle,1
slc_hub,bench_mixed_intake_ops_per_cycle,1
slc_hub,bench_mixed_lookup_ops_per_cycle,1
slc_hub,bench_mixed_lookup_reads_per_cycle,0.499
slc_hub,bench_mixed_lookup_response_lines_per_cycle,0.5
slc_hub,bench_mixed_response_lines_per_cycle,0.5
slc_hub,bench_mixed_victim_lines_per_cycle,0.5
slc_hub,bench_one_bank_evicting_fill_rate,0.221
slc_hub,bench_one_bank_fill_rate,0.363
slc_hub,bench_one_set_fill_rate,0.225
slc_hub,bench_random_bank_intake_ops_per_cycle,0.979
slc_hub,bench_random_bank_lookup_ops_per_cycle,0.98
slc_hub,bench_random_bank_response_lines_per_cycle,0.5
slc_hub,bench_random_bank_victim_lines_per_cycle,0.477
slc_hub,bench_response_lines_per_cycle,0.5
slc_hub,bench_train_dropped_share,0.243
slc_hub,bench_victim_lines_per_cycle,0.5
slc_hub,bench_writeback_lines_per_cycle,0.5
slc_hub,cell_area_um2,9509.64
slc_hub,core_area_um2,13413.6
slc_hub,die_area_um2,14435.4
slc_hub,excepted_endpoints,0
slc_hub,exceptions,2
slc_hub,hold_slack_ns,0.002176
slc_hub,period_ns,1
slc_hub,power_mw,14.8613
slc_hub,setup_slack_ns,0.001283
slc_hub,synth_cells,40299
slc_hub,timed_endpoints,60894
slc_hub,wire_length_um,589399
slc_slice,bench_cycles,3114
slc_slice,bench_hit_latency_cycles,12
slc_slice,bench_intake_ops_per_cycle,1
slc_slice,bench_response_lines_per_cycle,0.5
slc_slice,bench_train_dropped_share,0.005
slc_slice,bench_victim_lines_per_cycle,0.5
slc_slice,bench_writeback_lines_per_cycle,0.5
slc_slice,cell_area_um2,5268.7
slc_slice,core_area_um2,172517
slc_slice,die_area_um2,174589
slc_slice,excepted_endpoints,260
slc_slice,exceptions,8
slc_slice,hold_slack_ns,-0.032092
slc_slice,max_delays_ns,1
slc_slice,period_ns,1
slc_slice,power_mw,304.41
slc_slice,setup_slack_ns,-0.25533
slc_slice,synth_cells,17535
slc_slice,timed_endpoints,35066
slc_slice,wire_length_um,561757
