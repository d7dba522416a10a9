name,figure,value
lerici_sch,bench_class_share_error_pct,0
lerici_sch,bench_cycles,99374
lerici_sch,bench_empty_list_latency_cycles,9
lerici_sch,bench_empty_list_latency_shared_input_cycles,11
lerici_sch,bench_output_grant_pct_min,82.05
lerici_sch,bench_small_lists_empty_grants,22
lerici_sch,bench_stale_entry_idle_cells,0
lerici_sch,bench_workload_steady_end_ns,60382
lerici_sch,cell_area_um2,12589.9
lerici_sch,core_area_um2,31136.3
lerici_sch,die_area_um2,31914.6
lerici_sch,excepted_endpoints,188
lerici_sch,exceptions,14
lerici_sch,hold_slack_ns,0.014308
lerici_sch,max_delays_ns,1.176
lerici_sch,period_ns,1.176
lerici_sch,power_mw,66.5351
lerici_sch,setup_slack_ns,0.107353
lerici_sch,synth_cells,90856
lerici_sch,timed_endpoints,45826
lerici_sch,wire_length_um,789383
lerici_sch_1ghz,bench_class_share_error_pct,0
lerici_sch_1ghz,bench_cycles,99630
lerici_sch_1ghz,bench_empty_list_latency_cycles,9
lerici_sch_1ghz,bench_empty_list_latency_disabled_cycles,9
lerici_sch_1ghz,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_1ghz,bench_output_grant_pct_disabled_min,85.53
lerici_sch_1ghz,bench_output_grant_pct_min,84.28
lerici_sch_1ghz,bench_reg_reset_lost_writes,0
lerici_sch_1ghz,bench_small_lists_empty_grants,22
lerici_sch_1ghz,bench_stale_entry_idle_cells,0
lerici_sch_1ghz,bench_stale_entry_idle_cells_disabled,13
lerici_sch_1ghz,bench_workload_steady_end_ns,51347
lerici_sch_1ghz,cell_area_um2,12723.4
lerici_sch_1ghz,core_area_um2,31136.3
lerici_sch_1ghz,die_area_um2,31914.6
lerici_sch_1ghz,excepted_endpoints,204
lerici_sch_1ghz,exceptions,14
lerici_sch_1ghz,hold_slack_ns,0.014697
lerici_sch_1ghz,max_delays_ns,1
lerici_sch_1ghz,period_ns,1
lerici_sch_1ghz,power_mw,78.5725
lerici_sch_1ghz,setup_slack_ns,0.064316
lerici_sch_1ghz,synth_cells,91867
lerici_sch_1ghz,timed_endpoints,45926
lerici_sch_1ghz,wire_length_um,802720
lerici_sch_1ghz_eco3,bench_class_share_error_pct,0
lerici_sch_1ghz_eco3,bench_cycles,52766
lerici_sch_1ghz_eco3,bench_empty_list_latency_cycles,9
lerici_sch_1ghz_eco3,bench_empty_list_latency_disabled_cycles,9
lerici_sch_1ghz_eco3,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_1ghz_eco3,bench_output_grant_pct_disabled_min,85.06
lerici_sch_1ghz_eco3,bench_output_grant_pct_min,89.94
lerici_sch_1ghz_eco3,bench_reg_ack_in_clk_reset,0
lerici_sch_1ghz_eco3,bench_reg_reset_lost_writes,0
lerici_sch_1ghz_eco3,bench_small_lists_empty_grants,22
lerici_sch_1ghz_eco3,bench_stale_entry_idle_cells,0
lerici_sch_1ghz_eco3,bench_stale_entry_idle_cells_disabled,12
lerici_sch_1ghz_eco3,cell_area_um2,12717.1
lerici_sch_1ghz_eco3,core_area_um2,31136.3
lerici_sch_1ghz_eco3,die_area_um2,31914.6
lerici_sch_1ghz_eco3,excepted_endpoints,220
lerici_sch_1ghz_eco3,exceptions,14
lerici_sch_1ghz_eco3,hold_slack_ns,0.014736
lerici_sch_1ghz_eco3,max_delays_ns,1
lerici_sch_1ghz_eco3,period_ns,1
lerici_sch_1ghz_eco3,power_mw,77.4401
lerici_sch_1ghz_eco3,setup_slack_ns,0.065073
lerici_sch_1ghz_eco3,synth_cells,92897
lerici_sch_1ghz_eco3,timed_endpoints,45940
lerici_sch_1ghz_eco3,wire_length_um,807041
lerici_sch_1ghz_eco4,bench_cycles,31889
lerici_sch_1ghz_eco4,bench_empty_list_latency_cycles,9
lerici_sch_1ghz_eco4,bench_empty_list_latency_disabled_cycles,9
lerici_sch_1ghz_eco4,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_1ghz_eco4,bench_output_grant_pct_disabled_min,85.06
lerici_sch_1ghz_eco4,bench_reg_ack_in_clk_reset,0
lerici_sch_1ghz_eco4,bench_reg_reset_lost_writes,0
lerici_sch_1ghz_eco4,bench_small_lists_empty_grants,22
lerici_sch_1ghz_eco4,bench_stale_entry_idle_cells,0
lerici_sch_1ghz_eco4,bench_stale_entry_idle_cells_disabled,12
lerici_sch_1ghz_eco4,cell_area_um2,12915.8
lerici_sch_1ghz_eco4,core_area_um2,31136.3
lerici_sch_1ghz_eco4,die_area_um2,31914.6
lerici_sch_1ghz_eco4,excepted_endpoints,220
lerici_sch_1ghz_eco4,exceptions,14
lerici_sch_1ghz_eco4,hold_slack_ns,0.014818
lerici_sch_1ghz_eco4,max_delays_ns,1
lerici_sch_1ghz_eco4,period_ns,1
lerici_sch_1ghz_eco4,setup_slack_ns,0.07158
lerici_sch_1ghz_eco4,synth_cells,92620
lerici_sch_1ghz_eco4,timed_endpoints,45940
lerici_sch_1ghz_eco4,wire_length_um,805779
lerici_sch_1ghz_eco5,bench_class_share_error_pct,0
lerici_sch_1ghz_eco5,bench_cycles,101052
lerici_sch_1ghz_eco5,bench_empty_list_latency_cycles,9
lerici_sch_1ghz_eco5,bench_empty_list_latency_disabled_cycles,9
lerici_sch_1ghz_eco5,bench_empty_list_latency_shared_input_cycles,12
lerici_sch_1ghz_eco5,bench_output_grant_pct_disabled_min,85.06
lerici_sch_1ghz_eco5,bench_output_grant_pct_min,87.07
lerici_sch_1ghz_eco5,bench_reg_ack_in_clk_reset,0
lerici_sch_1ghz_eco5,bench_reg_reset_lost_writes,0
lerici_sch_1ghz_eco5,bench_small_lists_empty_grants,22
lerici_sch_1ghz_eco5,bench_stale_entry_idle_cells,0
lerici_sch_1ghz_eco5,bench_stale_entry_idle_cells_disabled,12
lerici_sch_1ghz_eco5,bench_workload_steady_end_ns,52933
lerici_sch_1ghz_eco5,cell_area_um2,13782.9
lerici_sch_1ghz_eco5,core_area_um2,31136.3
lerici_sch_1ghz_eco5,die_area_um2,31914.6
lerici_sch_1ghz_eco5,excepted_endpoints,220
lerici_sch_1ghz_eco5,exceptions,14
lerici_sch_1ghz_eco5,hold_slack_ns,0.014525
lerici_sch_1ghz_eco5,max_delays_ns,1
lerici_sch_1ghz_eco5,period_ns,1
lerici_sch_1ghz_eco5,power_mw,80.7054
lerici_sch_1ghz_eco5,setup_slack_ns,0.065546
lerici_sch_1ghz_eco5,synth_cells,95120
lerici_sch_1ghz_eco5,timed_endpoints,51060
lerici_sch_1ghz_eco5,wire_length_um,868351
lerici_sch_1ghz_spare,bench_class_share_error_pct,0
lerici_sch_1ghz_spare,bench_cycles,52766
lerici_sch_1ghz_spare,bench_empty_list_latency_cycles,9
lerici_sch_1ghz_spare,bench_empty_list_latency_disabled_cycles,9
lerici_sch_1ghz_spare,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_1ghz_spare,bench_output_grant_pct_disabled_min,85.06
lerici_sch_1ghz_spare,bench_output_grant_pct_min,89.94
lerici_sch_1ghz_spare,bench_reg_ack_in_clk_reset,0
lerici_sch_1ghz_spare,bench_reg_reset_lost_writes,0
lerici_sch_1ghz_spare,bench_small_lists_empty_grants,22
lerici_sch_1ghz_spare,bench_stale_entry_idle_cells,0
lerici_sch_1ghz_spare,bench_stale_entry_idle_cells_disabled,12
lerici_sch_1ghz_spare,cell_area_um2,12886.7
lerici_sch_1ghz_spare,core_area_um2,31136.3
lerici_sch_1ghz_spare,die_area_um2,31914.6
lerici_sch_1ghz_spare,excepted_endpoints,220
lerici_sch_1ghz_spare,exceptions,14
lerici_sch_1ghz_spare,hold_slack_ns,0.014727
lerici_sch_1ghz_spare,max_delays_ns,1
lerici_sch_1ghz_spare,period_ns,1
lerici_sch_1ghz_spare,power_mw,77.4425
lerici_sch_1ghz_spare,setup_slack_ns,0.065069
lerici_sch_1ghz_spare,synth_cells,92897
lerici_sch_1ghz_spare,timed_endpoints,45940
lerici_sch_1ghz_spare,wire_length_um,807906
lerici_sch_1ghz_spare_rehearsal,bench_class_share_error_pct,0
lerici_sch_1ghz_spare_rehearsal,bench_cycles,52766
lerici_sch_1ghz_spare_rehearsal,bench_empty_list_latency_cycles,9
lerici_sch_1ghz_spare_rehearsal,bench_empty_list_latency_disabled_cycles,9
lerici_sch_1ghz_spare_rehearsal,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_1ghz_spare_rehearsal,bench_output_grant_pct_disabled_min,85.06
lerici_sch_1ghz_spare_rehearsal,bench_output_grant_pct_min,89.94
lerici_sch_1ghz_spare_rehearsal,bench_reg_ack_in_clk_reset,0
lerici_sch_1ghz_spare_rehearsal,bench_reg_reset_lost_writes,0
lerici_sch_1ghz_spare_rehearsal,bench_small_lists_empty_grants,22
lerici_sch_1ghz_spare_rehearsal,bench_stale_entry_idle_cells,0
lerici_sch_1ghz_spare_rehearsal,bench_stale_entry_idle_cells_disabled,12
lerici_sch_1ghz_spare_rehearsal,cell_area_um2,12886.7
lerici_sch_1ghz_spare_rehearsal,core_area_um2,31136.3
lerici_sch_1ghz_spare_rehearsal,die_area_um2,31914.6
lerici_sch_1ghz_spare_rehearsal,excepted_endpoints,220
lerici_sch_1ghz_spare_rehearsal,exceptions,14
lerici_sch_1ghz_spare_rehearsal,hold_slack_ns,0.014727
lerici_sch_1ghz_spare_rehearsal,max_delays_ns,1
lerici_sch_1ghz_spare_rehearsal,period_ns,1
lerici_sch_1ghz_spare_rehearsal,power_mw,77.4426
lerici_sch_1ghz_spare_rehearsal,setup_slack_ns,0.065069
lerici_sch_1ghz_spare_rehearsal,synth_cells,92897
lerici_sch_1ghz_spare_rehearsal,timed_endpoints,45940
lerici_sch_1ghz_spare_rehearsal,wire_length_um,808097
lerici_sch_compact,bench_class_share_error_pct,0
lerici_sch_compact,bench_cycles,100800
lerici_sch_compact,bench_empty_list_latency_cycles,9
lerici_sch_compact,bench_empty_list_latency_disabled_cycles,9
lerici_sch_compact,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_compact,bench_output_grant_pct_disabled_min,83.85
lerici_sch_compact,bench_output_grant_pct_min,84.42
lerici_sch_compact,bench_reg_ack_in_clk_reset,0
lerici_sch_compact,bench_reg_reset_lost_writes,0
lerici_sch_compact,bench_small_lists_empty_grants,22
lerici_sch_compact,bench_stale_entry_idle_cells,0
lerici_sch_compact,bench_stale_entry_idle_cells_disabled,12
lerici_sch_compact,bench_workload_steady_end_ns,61784
lerici_sch_compact,cell_area_um2,11046
lerici_sch_compact,core_area_um2,29432.5
lerici_sch_compact,die_area_um2,30228.4
lerici_sch_compact,excepted_endpoints,220
lerici_sch_compact,exceptions,14
lerici_sch_compact,hold_slack_ns,0.014553
lerici_sch_compact,max_delays_ns,1.176
lerici_sch_compact,period_ns,1.176
lerici_sch_compact,power_mw,65.3771
lerici_sch_compact,setup_slack_ns,0.130095
lerici_sch_compact,synth_cells,87638
lerici_sch_compact,timed_endpoints,45940
lerici_sch_compact,wire_length_um,728121
lerici_sch_eco1,bench_class_share_error_pct,0
lerici_sch_eco1,bench_cycles,51170
lerici_sch_eco1,bench_empty_list_latency_cycles,9
lerici_sch_eco1,bench_empty_list_latency_disabled_cycles,9
lerici_sch_eco1,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_eco1,bench_output_grant_pct_disabled_min,85.13
lerici_sch_eco1,bench_output_grant_pct_min,89.88
lerici_sch_eco1,bench_small_lists_empty_grants,22
lerici_sch_eco1,bench_stale_entry_idle_cells,0
lerici_sch_eco1,bench_stale_entry_idle_cells_disabled,13
lerici_sch_eco1,cell_area_um2,12640.5
lerici_sch_eco1,core_area_um2,31136.3
lerici_sch_eco1,die_area_um2,31914.6
lerici_sch_eco1,excepted_endpoints,204
lerici_sch_eco1,exceptions,14
lerici_sch_eco1,hold_slack_ns,0.014775
lerici_sch_eco1,max_delays_ns,1.176
lerici_sch_eco1,period_ns,1.176
lerici_sch_eco1,power_mw,66.911
lerici_sch_eco1,setup_slack_ns,0.059014
lerici_sch_eco1,synth_cells,90592
lerici_sch_eco1,timed_endpoints,45922
lerici_sch_eco1,wire_length_um,805469
lerici_sch_eco2,bench_class_share_error_pct,0
lerici_sch_eco2,bench_cycles,51170
lerici_sch_eco2,bench_empty_list_latency_cycles,9
lerici_sch_eco2,bench_empty_list_latency_disabled_cycles,9
lerici_sch_eco2,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_eco2,bench_output_grant_pct_disabled_min,85.13
lerici_sch_eco2,bench_output_grant_pct_min,89.88
lerici_sch_eco2,bench_reg_reset_lost_writes,0
lerici_sch_eco2,bench_small_lists_empty_grants,22
lerici_sch_eco2,bench_stale_entry_idle_cells,0
lerici_sch_eco2,bench_stale_entry_idle_cells_disabled,13
lerici_sch_eco2,cell_area_um2,12642
lerici_sch_eco2,core_area_um2,31136.3
lerici_sch_eco2,die_area_um2,31914.6
lerici_sch_eco2,excepted_endpoints,204
lerici_sch_eco2,exceptions,14
lerici_sch_eco2,hold_slack_ns,0.014775
lerici_sch_eco2,max_delays_ns,1.176
lerici_sch_eco2,period_ns,1.176
lerici_sch_eco2,power_mw,66.9125
lerici_sch_eco2,setup_slack_ns,0.059014
lerici_sch_eco2,synth_cells,91123
lerici_sch_eco2,timed_endpoints,45926
lerici_sch_eco2,wire_length_um,805502
lerici_sch_eco3,bench_class_share_error_pct,0
lerici_sch_eco3,bench_cycles,52375
lerici_sch_eco3,bench_empty_list_latency_cycles,9
lerici_sch_eco3,bench_empty_list_latency_disabled_cycles,9
lerici_sch_eco3,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_eco3,bench_output_grant_pct_disabled_min,83.85
lerici_sch_eco3,bench_output_grant_pct_min,90.16
lerici_sch_eco3,bench_reg_ack_in_clk_reset,0
lerici_sch_eco3,bench_reg_reset_lost_writes,0
lerici_sch_eco3,bench_small_lists_empty_grants,22
lerici_sch_eco3,bench_stale_entry_idle_cells,0
lerici_sch_eco3,bench_stale_entry_idle_cells_disabled,12
lerici_sch_eco3,cell_area_um2,12644.3
lerici_sch_eco3,core_area_um2,31136.3
lerici_sch_eco3,die_area_um2,31914.6
lerici_sch_eco3,excepted_endpoints,220
lerici_sch_eco3,exceptions,14
lerici_sch_eco3,hold_slack_ns,0.014775
lerici_sch_eco3,max_delays_ns,1.176
lerici_sch_eco3,period_ns,1.176
lerici_sch_eco3,power_mw,66.4257
lerici_sch_eco3,setup_slack_ns,0.059014
lerici_sch_eco3,synth_cells,90622
lerici_sch_eco3,timed_endpoints,45940
lerici_sch_eco3,wire_length_um,805564
lerici_sch_eco4,bench_cycles,31691
lerici_sch_eco4,bench_empty_list_latency_cycles,9
lerici_sch_eco4,bench_empty_list_latency_disabled_cycles,9
lerici_sch_eco4,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_eco4,bench_output_grant_pct_disabled_min,83.85
lerici_sch_eco4,bench_reg_ack_in_clk_reset,0
lerici_sch_eco4,bench_reg_reset_lost_writes,0
lerici_sch_eco4,bench_small_lists_empty_grants,22
lerici_sch_eco4,bench_stale_entry_idle_cells,0
lerici_sch_eco4,bench_stale_entry_idle_cells_disabled,12
lerici_sch_eco4,cell_area_um2,12756.1
lerici_sch_eco4,core_area_um2,31136.3
lerici_sch_eco4,die_area_um2,31914.6
lerici_sch_eco4,excepted_endpoints,220
lerici_sch_eco4,exceptions,14
lerici_sch_eco4,hold_slack_ns,0.014748
lerici_sch_eco4,max_delays_ns,1.176
lerici_sch_eco4,period_ns,1.176
lerici_sch_eco4,setup_slack_ns,0.077592
lerici_sch_eco4,synth_cells,91167
lerici_sch_eco4,timed_endpoints,45940
lerici_sch_eco4,wire_length_um,788344
lerici_sch_eco5,bench_class_share_error_pct,0
lerici_sch_eco5,bench_cycles,100800
lerici_sch_eco5,bench_empty_list_latency_cycles,9
lerici_sch_eco5,bench_empty_list_latency_disabled_cycles,9
lerici_sch_eco5,bench_empty_list_latency_shared_input_cycles,12
lerici_sch_eco5,bench_output_grant_pct_disabled_min,83.85
lerici_sch_eco5,bench_output_grant_pct_min,86.85
lerici_sch_eco5,bench_reg_ack_in_clk_reset,0
lerici_sch_eco5,bench_reg_reset_lost_writes,0
lerici_sch_eco5,bench_small_lists_empty_grants,22
lerici_sch_eco5,bench_stale_entry_idle_cells,0
lerici_sch_eco5,bench_stale_entry_idle_cells_disabled,12
lerici_sch_eco5,bench_workload_steady_end_ns,61784
lerici_sch_eco5,cell_area_um2,13691.1
lerici_sch_eco5,core_area_um2,31136.3
lerici_sch_eco5,die_area_um2,31914.6
lerici_sch_eco5,excepted_endpoints,220
lerici_sch_eco5,exceptions,14
lerici_sch_eco5,hold_slack_ns,0.014613
lerici_sch_eco5,max_delays_ns,1.176
lerici_sch_eco5,period_ns,1.176
lerici_sch_eco5,power_mw,68.8091
lerici_sch_eco5,setup_slack_ns,0.097465
lerici_sch_eco5,synth_cells,95026
lerici_sch_eco5,timed_endpoints,51060
lerici_sch_eco5,wire_length_um,879570
lerici_sch_spare,bench_class_share_error_pct,0
lerici_sch_spare,bench_cycles,52375
lerici_sch_spare,bench_empty_list_latency_cycles,9
lerici_sch_spare,bench_empty_list_latency_disabled_cycles,9
lerici_sch_spare,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_spare,bench_output_grant_pct_disabled_min,83.85
lerici_sch_spare,bench_output_grant_pct_min,90.16
lerici_sch_spare,bench_reg_ack_in_clk_reset,0
lerici_sch_spare,bench_reg_reset_lost_writes,0
lerici_sch_spare,bench_small_lists_empty_grants,22
lerici_sch_spare,bench_stale_entry_idle_cells,0
lerici_sch_spare,bench_stale_entry_idle_cells_disabled,12
lerici_sch_spare,cell_area_um2,12807.8
lerici_sch_spare,core_area_um2,31136.3
lerici_sch_spare,die_area_um2,31914.6
lerici_sch_spare,excepted_endpoints,220
lerici_sch_spare,exceptions,14
lerici_sch_spare,hold_slack_ns,0.014775
lerici_sch_spare,max_delays_ns,1.176
lerici_sch_spare,period_ns,1.176
lerici_sch_spare,power_mw,66.4279
lerici_sch_spare,setup_slack_ns,0.058886
lerici_sch_spare,synth_cells,90622
lerici_sch_spare,timed_endpoints,45940
lerici_sch_spare,wire_length_um,806428
lerici_sch_spare_rehearsal,bench_class_share_error_pct,0
lerici_sch_spare_rehearsal,bench_cycles,52375
lerici_sch_spare_rehearsal,bench_empty_list_latency_cycles,9
lerici_sch_spare_rehearsal,bench_empty_list_latency_disabled_cycles,9
lerici_sch_spare_rehearsal,bench_empty_list_latency_shared_input_cycles,11
lerici_sch_spare_rehearsal,bench_output_grant_pct_disabled_min,83.85
lerici_sch_spare_rehearsal,bench_output_grant_pct_min,90.16
lerici_sch_spare_rehearsal,bench_reg_ack_in_clk_reset,0
lerici_sch_spare_rehearsal,bench_reg_reset_lost_writes,0
lerici_sch_spare_rehearsal,bench_small_lists_empty_grants,22
lerici_sch_spare_rehearsal,bench_stale_entry_idle_cells,0
lerici_sch_spare_rehearsal,bench_stale_entry_idle_cells_disabled,12
lerici_sch_spare_rehearsal,cell_area_um2,12807.8
lerici_sch_spare_rehearsal,core_area_um2,31136.3
lerici_sch_spare_rehearsal,die_area_um2,31914.6
lerici_sch_spare_rehearsal,excepted_endpoints,220
lerici_sch_spare_rehearsal,exceptions,14
lerici_sch_spare_rehearsal,hold_slack_ns,0.014775
lerici_sch_spare_rehearsal,max_delays_ns,1.176
lerici_sch_spare_rehearsal,period_ns,1.176
lerici_sch_spare_rehearsal,power_mw,66.4279
lerici_sch_spare_rehearsal,setup_slack_ns,0.058886
lerici_sch_spare_rehearsal,synth_cells,90622
lerici_sch_spare_rehearsal,timed_endpoints,45940
lerici_sch_spare_rehearsal,wire_length_um,806578
