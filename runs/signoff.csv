name,figure,value
pba,bench_close_lag_most,-3
pba,bench_close_responses_after_fall,0
pba,bench_command_words_per_cycle,1
pba,bench_cycles,1244
pba,bench_drain_cycles,79
pba,bench_empty_latency_max,3
pba,bench_exhaust_cycles,2352
pba,bench_grants_per_cycle,8.82
pba,bench_hit_latency_beside_quota_packet,4
pba,bench_hit_latency_max,3
pba,bench_home_bank_old_pages,0
pba,bench_hot_bank_merges_per_cycle,0.28
pba,bench_init_cycles,265
pba,bench_merges_bank0,351
pba,bench_merges_bank1,349
pba,bench_merges_bank2,350
pba,bench_merges_bank3,349
pba,bench_merges_least_core_share,0.99
pba,bench_merges_per_cycle,2
pba,bench_one_bank_merges_per_cycle,0.5
pba,bench_other_banks_merges_per_cycle,1.5
pba,bench_overflow_events_delivered,5
pba,bench_pages_freed_while_popped,2696
pba,bench_quota_counter_core4,65535
pba,bench_refill_interval_max,6
pba,bench_refill_interval_max_alloc1,6
pba,bench_refill_interval_max_alloc3,6
pba,bench_rounds_gap_cycles,1
pba,bench_single_page_grants_per_cycle,8
pba,bench_steal_bank_63_below,7
pba,bench_steal_bank_64_below,7
pba,bench_steal_bank_65_below,0
pba,bench_steal_bank_core0,1
pba,bench_steal_bank_core1,2
pba,bench_steal_bank_core2,3
pba,bench_steal_bank_core3,4
pba,bench_steal_grants_per_cycle,10.06
pba,bench_steal_largest_bank_share,0.25
pba,bench_steal_rank_cases_judged,49
pba,bench_threshold_to_pr_req_cycles,5
pba,bench_window_cycles,700
pba,cell_area_um2,13432.7
pba,core_area_um2,40228
pba,die_area_um2,41117
pba,excepted_endpoints,112
pba,exceptions,18
pba,hold_slack_ns,0.005178
pba,max_delays_ns,6.11359
pba,period_ns,1.176
pba,power_mw,82.2547
pba,setup_slack_ns,0.218344
pba,synth_cells,70669
pba,timed_endpoints,81378
pba,wire_length_um,618757
pba_1000,bench_close_lag_most,-3
pba_1000,bench_close_responses_after_fall,0
pba_1000,bench_command_words_per_cycle,1
pba_1000,bench_cycles,1244
pba_1000,bench_drain_cycles,79
pba_1000,bench_empty_latency_max,3
pba_1000,bench_exhaust_cycles,2352
pba_1000,bench_grants_per_cycle,8.82
pba_1000,bench_hit_latency_beside_quota_packet,4
pba_1000,bench_hit_latency_max,3
pba_1000,bench_home_bank_old_pages,0
pba_1000,bench_hot_bank_merges_per_cycle,0.28
pba_1000,bench_init_cycles,265
pba_1000,bench_merges_bank0,351
pba_1000,bench_merges_bank1,349
pba_1000,bench_merges_bank2,350
pba_1000,bench_merges_bank3,349
pba_1000,bench_merges_least_core_share,0.99
pba_1000,bench_merges_per_cycle,2
pba_1000,bench_one_bank_merges_per_cycle,0.5
pba_1000,bench_other_banks_merges_per_cycle,1.5
pba_1000,bench_overflow_events_delivered,5
pba_1000,bench_pages_freed_while_popped,2696
pba_1000,bench_quota_counter_core4,65535
pba_1000,bench_refill_interval_max,6
pba_1000,bench_refill_interval_max_alloc1,6
pba_1000,bench_refill_interval_max_alloc3,6
pba_1000,bench_rounds_gap_cycles,1
pba_1000,bench_single_page_grants_per_cycle,8
pba_1000,bench_steal_bank_63_below,7
pba_1000,bench_steal_bank_64_below,7
pba_1000,bench_steal_bank_65_below,0
pba_1000,bench_steal_bank_core0,1
pba_1000,bench_steal_bank_core1,2
pba_1000,bench_steal_bank_core2,3
pba_1000,bench_steal_bank_core3,4
pba_1000,bench_steal_grants_per_cycle,10.06
pba_1000,bench_steal_largest_bank_share,0.25
pba_1000,bench_steal_rank_cases_judged,49
pba_1000,bench_threshold_to_pr_req_cycles,5
pba_1000,bench_window_cycles,700
pba_1000,cell_area_um2,13432.7
pba_1000,core_area_um2,40228
pba_1000,die_area_um2,41117
pba_1000,excepted_endpoints,112
pba_1000,exceptions,18
pba_1000,hold_slack_ns,0.005178
pba_1000,max_delays_ns,5.93759
pba_1000,period_ns,1
pba_1000,power_mw,96.443
pba_1000,setup_slack_ns,0.081862
pba_1000,synth_cells,70669
pba_1000,timed_endpoints,81378
pba_1000,wire_length_um,618757
pba_1000_eco1,bench_close_lag_behind_stall_most,17
pba_1000_eco1,bench_close_lag_most,-3
pba_1000_eco1,bench_close_responses_after_fall,0
pba_1000_eco1,bench_command_words_per_cycle,1
pba_1000_eco1,bench_cycles,1244
pba_1000_eco1,bench_drain_cycles,65
pba_1000_eco1,bench_empty_latency_max,3
pba_1000_eco1,bench_exhaust_cycles,2332
pba_1000_eco1,bench_grants_per_cycle,8.82
pba_1000_eco1,bench_hit_latency_beside_quota_packet,4
pba_1000_eco1,bench_hit_latency_max,3
pba_1000_eco1,bench_home_bank_old_pages,0
pba_1000_eco1,bench_hot_bank_merges_per_cycle,0.28
pba_1000_eco1,bench_init_cycles,265
pba_1000_eco1,bench_merges_bank0,351
pba_1000_eco1,bench_merges_bank1,349
pba_1000_eco1,bench_merges_bank2,350
pba_1000_eco1,bench_merges_bank3,349
pba_1000_eco1,bench_merges_least_core_share,0.99
pba_1000_eco1,bench_merges_per_cycle,2
pba_1000_eco1,bench_merges_per_cycle_beside_stall,1.92
pba_1000_eco1,bench_one_bank_merges_per_cycle,0.5
pba_1000_eco1,bench_open_requests_most_ready,15
pba_1000_eco1,bench_other_banks_merges_per_cycle,1.5
pba_1000_eco1,bench_overflow_events_delivered,5
pba_1000_eco1,bench_pages_freed_while_popped,2672
pba_1000_eco1,bench_pages_granted_before_release_answered,24
pba_1000_eco1,bench_quota_counter_core4,65535
pba_1000_eco1,bench_refill_interval_max,6
pba_1000_eco1,bench_refill_interval_max_alloc1,6
pba_1000_eco1,bench_refill_interval_max_alloc3,6
pba_1000_eco1,bench_rounds_gap_cycles,1
pba_1000_eco1,bench_single_page_grants_per_cycle,8
pba_1000_eco1,bench_stalled_backlog_cycles,22
pba_1000_eco1,bench_stalled_core_accepted,22
pba_1000_eco1,bench_steal_bank_63_below,7
pba_1000_eco1,bench_steal_bank_64_below,7
pba_1000_eco1,bench_steal_bank_65_below,0
pba_1000_eco1,bench_steal_bank_core0,1
pba_1000_eco1,bench_steal_bank_core1,2
pba_1000_eco1,bench_steal_bank_core2,3
pba_1000_eco1,bench_steal_bank_core3,4
pba_1000_eco1,bench_steal_grants_per_cycle,10.06
pba_1000_eco1,bench_steal_largest_bank_share,0.25
pba_1000_eco1,bench_steal_rank_cases_judged,49
pba_1000_eco1,bench_threshold_to_pr_req_cycles,5
pba_1000_eco1,bench_window_cycles,700
pba_1000_eco1,cell_area_um2,13505.9
pba_1000_eco1,core_area_um2,40228
pba_1000_eco1,die_area_um2,41117
pba_1000_eco1,excepted_endpoints,112
pba_1000_eco1,exceptions,18
pba_1000_eco1,hold_slack_ns,0.00517
pba_1000_eco1,max_delays_ns,5.93764
pba_1000_eco1,period_ns,1
pba_1000_eco1,power_mw,96.586
pba_1000_eco1,setup_slack_ns,0.081113
pba_1000_eco1,synth_cells,71017
pba_1000_eco1,timed_endpoints,81538
pba_1000_eco1,wire_length_um,623679
pba_eco1,bench_close_lag_behind_stall_most,17
pba_eco1,bench_close_lag_most,-3
pba_eco1,bench_close_responses_after_fall,0
pba_eco1,bench_command_words_per_cycle,1
pba_eco1,bench_cycles,1244
pba_eco1,bench_drain_cycles,65
pba_eco1,bench_empty_latency_max,3
pba_eco1,bench_exhaust_cycles,2332
pba_eco1,bench_grants_per_cycle,8.82
pba_eco1,bench_hit_latency_beside_quota_packet,4
pba_eco1,bench_hit_latency_max,3
pba_eco1,bench_home_bank_old_pages,0
pba_eco1,bench_hot_bank_merges_per_cycle,0.28
pba_eco1,bench_init_cycles,265
pba_eco1,bench_merges_bank0,351
pba_eco1,bench_merges_bank1,349
pba_eco1,bench_merges_bank2,350
pba_eco1,bench_merges_bank3,349
pba_eco1,bench_merges_least_core_share,0.99
pba_eco1,bench_merges_per_cycle,2
pba_eco1,bench_merges_per_cycle_beside_stall,1.92
pba_eco1,bench_one_bank_merges_per_cycle,0.5
pba_eco1,bench_open_requests_most_ready,15
pba_eco1,bench_other_banks_merges_per_cycle,1.5
pba_eco1,bench_overflow_events_delivered,5
pba_eco1,bench_pages_freed_while_popped,2672
pba_eco1,bench_pages_granted_before_release_answered,24
pba_eco1,bench_quota_counter_core4,65535
pba_eco1,bench_refill_interval_max,6
pba_eco1,bench_refill_interval_max_alloc1,6
pba_eco1,bench_refill_interval_max_alloc3,6
pba_eco1,bench_rounds_gap_cycles,1
pba_eco1,bench_single_page_grants_per_cycle,8
pba_eco1,bench_stalled_backlog_cycles,22
pba_eco1,bench_stalled_core_accepted,22
pba_eco1,bench_steal_bank_63_below,7
pba_eco1,bench_steal_bank_64_below,7
pba_eco1,bench_steal_bank_65_below,0
pba_eco1,bench_steal_bank_core0,1
pba_eco1,bench_steal_bank_core1,2
pba_eco1,bench_steal_bank_core2,3
pba_eco1,bench_steal_bank_core3,4
pba_eco1,bench_steal_grants_per_cycle,10.06
pba_eco1,bench_steal_largest_bank_share,0.25
pba_eco1,bench_steal_rank_cases_judged,49
pba_eco1,bench_threshold_to_pr_req_cycles,5
pba_eco1,bench_window_cycles,700
pba_eco1,cell_area_um2,13505.9
pba_eco1,core_area_um2,40228
pba_eco1,die_area_um2,41117
pba_eco1,excepted_endpoints,112
pba_eco1,exceptions,18
pba_eco1,hold_slack_ns,0.00517
pba_eco1,max_delays_ns,6.11364
pba_eco1,period_ns,1.176
pba_eco1,power_mw,82.3765
pba_eco1,setup_slack_ns,0.21744
pba_eco1,synth_cells,71017
pba_eco1,timed_endpoints,81538
pba_eco1,wire_length_um,623679
