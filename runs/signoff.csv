name,figure,value
umq_slice,bench_anysource_busy_loser_cycles,15
umq_slice,bench_anysource_loop_cycles,15
umq_slice,bench_events_per_cycle,0.951
umq_slice,bench_idle_end_ns,8839.6
umq_slice,bench_idle_start_ns,3839.6
umq_slice,bench_latency_cancel_seventh_s0_cycles,15
umq_slice,bench_latency_cancel_seventh_s7_cycles,15
umq_slice,bench_latency_error_s0_cycles,3
umq_slice,bench_latency_error_s7_cycles,3
umq_slice,bench_latency_insert_behind_spill_cycles,15
umq_slice,bench_latency_insert_s0_cycles,15
umq_slice,bench_latency_insert_s7_cycles,15
umq_slice,bench_latency_no_match_s0_cycles,15
umq_slice,bench_latency_no_match_s7_cycles,15
umq_slice,bench_latency_receive_any_source_fixed_tag_cycles,41
umq_slice,bench_latency_receive_any_source_s0_cycles,15
umq_slice,bench_latency_receive_any_source_s7_cycles,15
umq_slice,bench_latency_receive_any_tag_s0_cycles,15
umq_slice,bench_latency_receive_any_tag_s7_cycles,15
umq_slice,bench_latency_receive_fixed_tag_s0_cycles,15
umq_slice,bench_latency_receive_fixed_tag_s7_cycles,15
umq_slice,bench_latency_refused_s0_cycles,15
umq_slice,bench_latency_refused_s7_cycles,15
umq_slice,bench_latency_search_nodes_0_5_cycles,57
umq_slice,bench_latency_search_nodes_1_2_3_cycles,73
umq_slice,bench_latency_search_nodes_2_cycles,41
umq_slice,bench_latency_search_nodes_63_cycles,41
umq_slice,bench_latency_search_nodes_9_40_cycles,57
umq_slice,bench_sustained_end_ns,10262.1
umq_slice,bench_sustained_start_ns,1432.8
umq_slice,bench_uncontended_latency_cycles,15
umq_slice,bench_walk_after_chain_insert_cycles,2
umq_slice,bench_walk_after_new_chain_cycles,3
umq_slice,bench_walk_after_new_node_cycles,3
umq_slice,bench_walk_after_new_source_cycles,3
umq_slice,bench_walk_after_removal_cycles,3
umq_slice,bench_walk_after_successor_removal_cycles,2
umq_slice,bench_walk_after_tail_cancel_cycles,2
umq_slice,bench_walk_inserts_s0_cycles,4
umq_slice,bench_walk_inserts_s7_cycles,4
umq_slice,bench_walk_removals_s0_cycles,4
umq_slice,bench_walk_removals_s7_cycles,4
umq_slice,cell_area_um2,10694
umq_slice,core_area_um2,42793.4
umq_slice,die_area_um2,43693.9
umq_slice,excepted_endpoints,0
umq_slice,exceptions,2
umq_slice,hold_slack_ns,0.013632
umq_slice,period_ns,0.84
umq_slice,power_mw,68.5852
umq_slice,setup_slack_ns,0.024599
umq_slice,synth_cells,63246
umq_slice,timed_endpoints,61912
umq_slice,wire_length_um,550992
umq_top,bench_anysource_busy_loser_cycles,15
umq_top,bench_anysource_loop_cycles,15
umq_top,bench_events_per_cycle,0.951
umq_top,bench_idle_end_ns,8839.6
umq_top,bench_idle_start_ns,3839.6
umq_top,bench_latency_cancel_seventh_s0_cycles,15
umq_top,bench_latency_cancel_seventh_s7_cycles,15
umq_top,bench_latency_error_s0_cycles,3
umq_top,bench_latency_error_s7_cycles,3
umq_top,bench_latency_insert_behind_spill_cycles,15
umq_top,bench_latency_insert_s0_cycles,15
umq_top,bench_latency_insert_s7_cycles,15
umq_top,bench_latency_no_match_s0_cycles,15
umq_top,bench_latency_no_match_s7_cycles,15
umq_top,bench_latency_receive_any_source_fixed_tag_cycles,41
umq_top,bench_latency_receive_any_source_s0_cycles,15
umq_top,bench_latency_receive_any_source_s7_cycles,15
umq_top,bench_latency_receive_any_tag_s0_cycles,15
umq_top,bench_latency_receive_any_tag_s7_cycles,15
umq_top,bench_latency_receive_fixed_tag_s0_cycles,15
umq_top,bench_latency_receive_fixed_tag_s7_cycles,15
umq_top,bench_latency_refused_s0_cycles,15
umq_top,bench_latency_refused_s7_cycles,15
umq_top,bench_latency_search_nodes_0_5_cycles,57
umq_top,bench_latency_search_nodes_1_2_3_cycles,73
umq_top,bench_latency_search_nodes_2_cycles,41
umq_top,bench_latency_search_nodes_63_cycles,41
umq_top,bench_latency_search_nodes_9_40_cycles,57
umq_top,bench_sustained_end_ns,10262.1
umq_top,bench_sustained_start_ns,1432.8
umq_top,bench_uncontended_latency_cycles,15
umq_top,bench_walk_after_chain_insert_cycles,2
umq_top,bench_walk_after_new_chain_cycles,3
umq_top,bench_walk_after_new_node_cycles,3
umq_top,bench_walk_after_new_source_cycles,3
umq_top,bench_walk_after_removal_cycles,3
umq_top,bench_walk_after_successor_removal_cycles,2
umq_top,bench_walk_after_tail_cancel_cycles,2
umq_top,bench_walk_inserts_s0_cycles,4
umq_top,bench_walk_inserts_s7_cycles,4
umq_top,bench_walk_removals_s0_cycles,4
umq_top,bench_walk_removals_s7_cycles,4
umq_top,cell_area_um2,7219.74
umq_top,core_area_um2,399308
umq_top,die_area_um2,403180
umq_top,excepted_endpoints,2204
umq_top,exceptions,20
umq_top,hold_slack_ns,0.010685
umq_top,max_delays_ns,10.84
umq_top,period_ns,0.84
umq_top,power_mw,559.589
umq_top,setup_slack_ns,0.011583
umq_top,synth_cells,26776
umq_top,timed_endpoints,51570
umq_top,wire_length_um,888943
