name,figure,value
adm,bench_apb_after_reset_pclk_cycles,11
adm,bench_apb_idle_pclk_cycles,5
adm,bench_crowd_passed_entries,2684
adm,bench_distinct_gdesc_per_s,4
adm,bench_distinct_rate,4
adm,bench_drop_count_read_pclk_cycles,6
adm,bench_epoch_advances,137
adm,bench_epoch_wraps,9
adm,bench_fair_lane1_latency_cycles,39
adm,bench_fair_lane1_ready_low_cycles,3
adm,bench_fixed_bank_epoch_ticks,256
adm,bench_fixed_bank_latency_cycles,20
adm,bench_fixed_bank_rate,3.977
adm,bench_fixed_bank_tick_cycles,4
adm,bench_hot_queue_rate,3.97
adm,bench_idle_end_ns,12278.5
adm,bench_idle_start_ns,8278.5
adm,bench_largest_flow_count,4200
adm,bench_latency_cycles,14
adm,bench_load_end_ns,7963.5
adm,bench_load_start_ns,3963.5
adm,bench_model_timings_most,3
adm,bench_threshold_timings_most,17
adm,bench_threshold_write_pclk_cycles,6
adm,bench_two_hot_queues_rate,3.443
adm,bench_uniform_rate,3.887
adm,bench_workload_decisions,16676
adm,bench_workload_drops,274
adm,cell_area_um2,6937.47
adm,core_area_um2,24017.8
adm,die_area_um2,25404.6
adm,excepted_endpoints,1060
adm,exceptions,17
adm,hold_slack_ns,0.006402
adm,max_delays_ns,1
adm,period_ns,1
adm,power_mw,193.053
adm,setup_slack_ns,0.030156
adm,synth_cells,38588
adm,timed_endpoints,46282
adm,wire_length_um,307746
adm_1200,bench_apb_after_reset_pclk_cycles,11
adm_1200,bench_apb_idle_pclk_cycles,5
adm_1200,bench_crowd_passed_entries,2747
adm_1200,bench_distinct_gdesc_per_s,4.808
adm_1200,bench_distinct_rate,4
adm_1200,bench_drop_count_read_pclk_cycles,6
adm_1200,bench_epoch_advances,146
adm_1200,bench_epoch_wraps,9
adm_1200,bench_fair_lane1_latency_cycles,38
adm_1200,bench_fair_lane1_ready_low_cycles,3
adm_1200,bench_fixed_bank_epoch_ticks,256
adm_1200,bench_fixed_bank_latency_cycles,20
adm_1200,bench_fixed_bank_rate,3.976
adm_1200,bench_fixed_bank_tick_cycles,4
adm_1200,bench_hot_queue_rate,3.967
adm_1200,bench_idle_end_ns,10869.7
adm_1200,bench_idle_start_ns,7541.7
adm_1200,bench_largest_flow_count,4200
adm_1200,bench_latency_cycles,14
adm_1200,bench_load_end_ns,7238
adm_1200,bench_load_start_ns,3910
adm_1200,bench_model_timings_most,3
adm_1200,bench_threshold_timings_most,14
adm_1200,bench_threshold_write_pclk_cycles,6
adm_1200,bench_two_hot_queues_rate,3.424
adm_1200,bench_uniform_rate,3.891
adm_1200,bench_workload_decisions,16881
adm_1200,bench_workload_drops,262
adm_1200,cell_area_um2,6893.42
adm_1200,core_area_um2,24017.8
adm_1200,die_area_um2,25404.6
adm_1200,excepted_endpoints,1318
adm_1200,exceptions,17
adm_1200,hold_slack_ns,0.007409
adm_1200,max_delays_ns,0.832
adm_1200,period_ns,0.832
adm_1200,power_mw,129.73
adm_1200,setup_slack_ns,0.013444
adm_1200,synth_cells,38958
adm_1200,timed_endpoints,46426
adm_1200,wire_length_um,315724
adm_1200_bridge,bench_apb_after_reset_pclk_cycles,11
adm_1200_bridge,bench_apb_idle_pclk_cycles,5
adm_1200_bridge,bench_crowd_passed_entries,2747
adm_1200_bridge,bench_distinct_gdesc_per_s,4.764
adm_1200_bridge,bench_distinct_rate,3.966
adm_1200_bridge,bench_drop_count_read_pclk_cycles,6
adm_1200_bridge,bench_epoch_advances,146
adm_1200_bridge,bench_epoch_wraps,9
adm_1200_bridge,bench_fair_lane1_latency_cycles,38
adm_1200_bridge,bench_fair_lane1_ready_low_cycles,3
adm_1200_bridge,bench_fixed_bank_epoch_advances,8
adm_1200_bridge,bench_fixed_bank_epoch_ticks,256
adm_1200_bridge,bench_fixed_bank_gdesc_per_s,4.764
adm_1200_bridge,bench_fixed_bank_latency_cycles,20
adm_1200_bridge,bench_fixed_bank_rate,3.966
adm_1200_bridge,bench_fixed_bank_rate_bound,3.941
adm_1200_bridge,bench_fixed_bank_tick_cycles,4
adm_1200_bridge,bench_fixed_bank_window_epochs,8
adm_1200_bridge,bench_hot_queue_rate,3.967
adm_1200_bridge,bench_idle_end_ns,10869.7
adm_1200_bridge,bench_idle_start_ns,7541.7
adm_1200_bridge,bench_largest_flow_count,4200
adm_1200_bridge,bench_latency_cycles,14
adm_1200_bridge,bench_load_end_ns,7238
adm_1200_bridge,bench_load_start_ns,3910
adm_1200_bridge,bench_model_timings_most,3
adm_1200_bridge,bench_rotating_bank_gdesc_per_s,4.808
adm_1200_bridge,bench_rotating_bank_rate,4
adm_1200_bridge,bench_threshold_timings_most,14
adm_1200_bridge,bench_threshold_write_pclk_cycles,6
adm_1200_bridge,bench_two_hot_queues_rate,3.424
adm_1200_bridge,bench_uniform_rate,3.891
adm_1200_bridge,bench_workload_decisions,16881
adm_1200_bridge,bench_workload_drops,262
adm_1200_bridge,cell_area_um2,6893.85
adm_1200_bridge,core_area_um2,24017.8
adm_1200_bridge,die_area_um2,25404.6
adm_1200_bridge,excepted_endpoints,1318
adm_1200_bridge,exceptions,17
adm_1200_bridge,hold_slack_ns,0.007409
adm_1200_bridge,max_delays_ns,0.832
adm_1200_bridge,period_ns,0.832
adm_1200_bridge,power_mw,129.73
adm_1200_bridge,setup_slack_ns,0.013444
adm_1200_bridge,synth_cells,38704
adm_1200_bridge,timed_endpoints,46426
adm_1200_bridge,wire_length_um,315740
adm_bridge,bench_apb_after_reset_pclk_cycles,11
adm_bridge,bench_apb_idle_pclk_cycles,5
adm_bridge,bench_crowd_passed_entries,2684
adm_bridge,bench_distinct_gdesc_per_s,3.963
adm_bridge,bench_distinct_rate,3.966
adm_bridge,bench_drop_count_read_pclk_cycles,6
adm_bridge,bench_epoch_advances,137
adm_bridge,bench_epoch_wraps,9
adm_bridge,bench_fair_lane1_latency_cycles,39
adm_bridge,bench_fair_lane1_ready_low_cycles,3
adm_bridge,bench_fixed_bank_epoch_advances,8
adm_bridge,bench_fixed_bank_epoch_ticks,256
adm_bridge,bench_fixed_bank_gdesc_per_s,3.963
adm_bridge,bench_fixed_bank_latency_cycles,20
adm_bridge,bench_fixed_bank_rate,3.966
adm_bridge,bench_fixed_bank_rate_bound,3.941
adm_bridge,bench_fixed_bank_tick_cycles,4
adm_bridge,bench_fixed_bank_window_epochs,8
adm_bridge,bench_hot_queue_rate,3.97
adm_bridge,bench_idle_end_ns,12278.5
adm_bridge,bench_idle_start_ns,8278.5
adm_bridge,bench_largest_flow_count,4200
adm_bridge,bench_latency_cycles,14
adm_bridge,bench_load_end_ns,7963.5
adm_bridge,bench_load_start_ns,3963.5
adm_bridge,bench_model_timings_most,3
adm_bridge,bench_rotating_bank_gdesc_per_s,4
adm_bridge,bench_rotating_bank_rate,4
adm_bridge,bench_threshold_timings_most,17
adm_bridge,bench_threshold_write_pclk_cycles,6
adm_bridge,bench_two_hot_queues_rate,3.443
adm_bridge,bench_uniform_rate,3.887
adm_bridge,bench_workload_decisions,16676
adm_bridge,bench_workload_drops,274
adm_bridge,cell_area_um2,6937.89
adm_bridge,core_area_um2,24017.8
adm_bridge,die_area_um2,25404.6
adm_bridge,excepted_endpoints,1060
adm_bridge,exceptions,17
adm_bridge,hold_slack_ns,0.00648
adm_bridge,max_delays_ns,1
adm_bridge,period_ns,1
adm_bridge,power_mw,193.053
adm_bridge,setup_slack_ns,0.030156
adm_bridge,synth_cells,38411
adm_bridge,timed_endpoints,46282
adm_bridge,wire_length_um,307774
read_clear,bench_apb_after_reset_pclk_cycles,11
read_clear,bench_apb_idle_pclk_cycles,5
read_clear,bench_crowd_passed_entries,2684
read_clear,bench_distinct_gdesc_per_s,4
read_clear,bench_distinct_rate,4
read_clear,bench_drop_count_read_pclk_cycles,6
read_clear,bench_epoch_advances,137
read_clear,bench_epoch_wraps,9
read_clear,bench_fair_lane1_latency_cycles,39
read_clear,bench_fair_lane1_ready_low_cycles,3
read_clear,bench_fixed_bank_epoch_ticks,256
read_clear,bench_fixed_bank_latency_cycles,20
read_clear,bench_fixed_bank_rate,3.977
read_clear,bench_fixed_bank_tick_cycles,4
read_clear,bench_hot_queue_rate,3.97
read_clear,bench_idle_end_ns,12278.5
read_clear,bench_idle_start_ns,8278.5
read_clear,bench_largest_flow_count,4200
read_clear,bench_latency_cycles,14
read_clear,bench_load_end_ns,7963.5
read_clear,bench_load_start_ns,3963.5
read_clear,bench_model_timings_most,3
read_clear,bench_threshold_timings_most,17
read_clear,bench_threshold_write_pclk_cycles,6
read_clear,bench_two_hot_queues_rate,3.443
read_clear,bench_uniform_rate,3.887
read_clear,bench_workload_decisions,16676
read_clear,bench_workload_drops,274
read_clear,cell_area_um2,6951.07
read_clear,core_area_um2,24017.8
read_clear,die_area_um2,25404.6
read_clear,excepted_endpoints,1318
read_clear,exceptions,17
read_clear,hold_slack_ns,0.006407
read_clear,max_delays_ns,1
read_clear,period_ns,1
read_clear,power_mw,193.057
read_clear,setup_slack_ns,0.030156
read_clear,synth_cells,38296
read_clear,timed_endpoints,46282
read_clear,wire_length_um,310047
read_clear_bridge,bench_apb_after_reset_pclk_cycles,11
read_clear_bridge,bench_apb_idle_pclk_cycles,5
read_clear_bridge,bench_crowd_passed_entries,2684
read_clear_bridge,bench_distinct_gdesc_per_s,3.963
read_clear_bridge,bench_distinct_rate,3.966
read_clear_bridge,bench_drop_count_read_pclk_cycles,6
read_clear_bridge,bench_epoch_advances,137
read_clear_bridge,bench_epoch_wraps,9
read_clear_bridge,bench_fair_lane1_latency_cycles,39
read_clear_bridge,bench_fair_lane1_ready_low_cycles,3
read_clear_bridge,bench_fixed_bank_epoch_advances,8
read_clear_bridge,bench_fixed_bank_epoch_ticks,256
read_clear_bridge,bench_fixed_bank_gdesc_per_s,3.963
read_clear_bridge,bench_fixed_bank_latency_cycles,20
read_clear_bridge,bench_fixed_bank_rate,3.966
read_clear_bridge,bench_fixed_bank_rate_bound,3.941
read_clear_bridge,bench_fixed_bank_tick_cycles,4
read_clear_bridge,bench_fixed_bank_window_epochs,8
read_clear_bridge,bench_hot_queue_rate,3.97
read_clear_bridge,bench_idle_end_ns,12278.5
read_clear_bridge,bench_idle_start_ns,8278.5
read_clear_bridge,bench_largest_flow_count,4200
read_clear_bridge,bench_latency_cycles,14
read_clear_bridge,bench_load_end_ns,7963.5
read_clear_bridge,bench_load_start_ns,3963.5
read_clear_bridge,bench_model_timings_most,3
read_clear_bridge,bench_rotating_bank_gdesc_per_s,4
read_clear_bridge,bench_rotating_bank_rate,4
read_clear_bridge,bench_threshold_timings_most,17
read_clear_bridge,bench_threshold_write_pclk_cycles,6
read_clear_bridge,bench_two_hot_queues_rate,3.443
read_clear_bridge,bench_uniform_rate,3.887
read_clear_bridge,bench_workload_decisions,16676
read_clear_bridge,bench_workload_drops,274
read_clear_bridge,cell_area_um2,6951.5
read_clear_bridge,core_area_um2,24017.8
read_clear_bridge,die_area_um2,25404.6
read_clear_bridge,excepted_endpoints,1318
read_clear_bridge,exceptions,17
read_clear_bridge,hold_slack_ns,0.006489
read_clear_bridge,max_delays_ns,1
read_clear_bridge,period_ns,1
read_clear_bridge,power_mw,193.057
read_clear_bridge,setup_slack_ns,0.030156
read_clear_bridge,synth_cells,38176
read_clear_bridge,timed_endpoints,46282
read_clear_bridge,wire_length_um,310076
