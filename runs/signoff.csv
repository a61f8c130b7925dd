name,figure,value
slc_bank,bench_cycles,3114
slc_bank,bench_hit_latency_cycles,12
slc_bank,bench_intake_ops_per_cycle,1
slc_bank,bench_response_lines_per_cycle,0.5
slc_bank,bench_train_dropped_share,0.005
slc_bank,bench_victim_lines_per_cycle,0.5
slc_bank,bench_writeback_lines_per_cycle,0.5
slc_bank,cell_area_um2,3981.54
slc_bank,core_area_um2,30705.5
slc_bank,die_area_um2,32242.8
slc_bank,excepted_endpoints,0
slc_bank,exceptions,2
slc_bank,hold_slack_ns,0.003669
slc_bank,period_ns,1
slc_bank,power_mw,69.8607
slc_bank,setup_slack_ns,0.009589
slc_bank,synth_cells,19973
slc_bank,timed_endpoints,23390
slc_bank,wire_length_um,358913
