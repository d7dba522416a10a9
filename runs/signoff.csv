name,figure,value
lerici_sch,bench_class_share_error_pct,0
lerici_sch,bench_cycles,51170
lerici_sch,bench_empty_list_latency_cycles,9
lerici_sch,bench_empty_list_latency_shared_input_cycles,11
lerici_sch,bench_output_grant_pct_min,89.88
lerici_sch,bench_small_lists_empty_grants,22
lerici_sch,bench_stale_entry_idle_cells,0
lerici_sch,cell_area_um2,12614.3
lerici_sch,core_area_um2,31136.3
lerici_sch,die_area_um2,31914.6
lerici_sch,excepted_endpoints,188
lerici_sch,exceptions,14
lerici_sch,hold_slack_ns,0.014775
lerici_sch,max_delays_ns,1.176
lerici_sch,period_ns,1.176
lerici_sch,power_mw,66.8661
lerici_sch,setup_slack_ns,0.08704
lerici_sch,synth_cells,90856
lerici_sch,timed_endpoints,45826
lerici_sch,wire_length_um,799553
