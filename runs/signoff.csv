name,figure,value
fic_slice,bench_bist_cycles,5128
fic_slice,bench_counter_wait_after_backlog_cycles,57
fic_slice,bench_mask_latency_cycles,11
fic_slice,bench_snapshot_done_max_cycles,22
fic_slice,bench_snapshot_done_min_cycles,4
fic_slice,bench_snapshot_issue_slots_held_max,8
fic_slice,bench_snapshot_latency_growth_cycles,1
fic_slice,bench_snapshot_poll_done_max_cycles,22
fic_slice,bench_snapshot_poll_issue_slots,80
fic_slice,bench_snapshot_poll_load_percent,99.3
fic_slice,bench_snapshot_poll_slots_taken_refusals,10
fic_slice,bench_snapshot_poll_slots_taken_wait_max_cycles,1056
fic_slice,bench_snapshot_poll_status_done_max_cycles,22
fic_slice,bench_snapshot_poll_status_issue_slots,289
fic_slice,bench_snapshot_poll_status_load_percent,97
fic_slice,bench_snapshot_poll_status_slots_taken_refusals,31
fic_slice,bench_snapshot_poll_status_slots_taken_wait_max_cycles,178
fic_slice,bench_snapshot_poll_status_verdict_latency_max_cycles,24
fic_slice,bench_snapshot_poll_verdict_latency_max_cycles,26
fic_slice,bench_snapshot_verdict_latency_beyond_slots_max_cycles,24
fic_slice,bench_snapshot_verdict_latency_max_cycles,24
fic_slice,bench_throughput_gbps,1088
fic_slice,bench_verdict_latency_cycles,10
fic_slice,cell_area_um2,3511.71
fic_slice,core_area_um2,10615.2
fic_slice,die_area_um2,11524
fic_slice,excepted_endpoints,0
fic_slice,exceptions,6
fic_slice,hold_slack_ns,0.009968
fic_slice,period_ns,0.941
fic_slice,power_mw,31.5123
fic_slice,setup_slack_ns,0.044054
fic_slice,synth_cells,22369
fic_slice,timed_endpoints,22969
fic_slice,wire_length_um,113177
fic_slice_1g25,bench_bist_cycles,5128
fic_slice_1g25,bench_counter_wait_after_backlog_cycles,57
fic_slice_1g25,bench_mask_latency_cycles,11
fic_slice_1g25,bench_snapshot_done_max_cycles,22
fic_slice_1g25,bench_snapshot_done_min_cycles,4
fic_slice_1g25,bench_snapshot_issue_slots_held_max,8
fic_slice_1g25,bench_snapshot_latency_growth_cycles,1
fic_slice_1g25,bench_snapshot_poll_done_max_cycles,22
fic_slice_1g25,bench_snapshot_poll_issue_slots,80
fic_slice_1g25,bench_snapshot_poll_load_percent,99.3
fic_slice_1g25,bench_snapshot_poll_slots_taken_refusals,10
fic_slice_1g25,bench_snapshot_poll_slots_taken_wait_max_cycles,1056
fic_slice_1g25,bench_snapshot_poll_status_done_max_cycles,22
fic_slice_1g25,bench_snapshot_poll_status_issue_slots,289
fic_slice_1g25,bench_snapshot_poll_status_load_percent,97
fic_slice_1g25,bench_snapshot_poll_status_slots_taken_refusals,31
fic_slice_1g25,bench_snapshot_poll_status_slots_taken_wait_max_cycles,178
fic_slice_1g25,bench_snapshot_poll_status_verdict_latency_max_cycles,24
fic_slice_1g25,bench_snapshot_poll_verdict_latency_max_cycles,26
fic_slice_1g25,bench_snapshot_verdict_latency_beyond_slots_max_cycles,24
fic_slice_1g25,bench_snapshot_verdict_latency_max_cycles,24
fic_slice_1g25,bench_throughput_gbps,1279.7
fic_slice_1g25,bench_verdict_latency_cycles,10
fic_slice_1g25,cell_area_um2,3511.71
fic_slice_1g25,core_area_um2,10615.2
fic_slice_1g25,die_area_um2,11524
fic_slice_1g25,excepted_endpoints,0
fic_slice_1g25,exceptions,6
fic_slice_1g25,hold_slack_ns,0.009968
fic_slice_1g25,period_ns,0.8
fic_slice_1g25,power_mw,37.0082
fic_slice_1g25,setup_slack_ns,0.03097
fic_slice_1g25,synth_cells,22369
fic_slice_1g25,timed_endpoints,22969
fic_slice_1g25,wire_length_um,113177
fic_top,bench_bist_cycles,5128
fic_top,bench_counter_wait_after_backlog_cycles,57
fic_top,bench_mask_latency_cycles,11
fic_top,bench_snapshot_done_max_cycles,22
fic_top,bench_snapshot_done_min_cycles,4
fic_top,bench_snapshot_issue_slots_held_max,8
fic_top,bench_snapshot_latency_growth_cycles,1
fic_top,bench_snapshot_poll_done_max_cycles,22
fic_top,bench_snapshot_poll_issue_slots,80
fic_top,bench_snapshot_poll_load_percent,99.3
fic_top,bench_snapshot_poll_slots_taken_refusals,10
fic_top,bench_snapshot_poll_slots_taken_wait_max_cycles,1056
fic_top,bench_snapshot_poll_status_done_max_cycles,22
fic_top,bench_snapshot_poll_status_issue_slots,289
fic_top,bench_snapshot_poll_status_load_percent,97
fic_top,bench_snapshot_poll_status_slots_taken_refusals,31
fic_top,bench_snapshot_poll_status_slots_taken_wait_max_cycles,178
fic_top,bench_snapshot_poll_status_verdict_latency_max_cycles,24
fic_top,bench_snapshot_poll_verdict_latency_max_cycles,26
fic_top,bench_snapshot_verdict_latency_beyond_slots_max_cycles,24
fic_top,bench_snapshot_verdict_latency_max_cycles,24
fic_top,bench_throughput_gbps,1088
fic_top,bench_verdict_latency_cycles,10
fic_top,cell_area_um2,2072.52
fic_top,core_area_um2,60642.5
fic_top,die_area_um2,61177.7
fic_top,excepted_endpoints,6
fic_top,exceptions,7
fic_top,hold_slack_ns,0.012239
fic_top,max_delays_ns,0.4
fic_top,period_ns,0.941
fic_top,power_mw,191.219
fic_top,setup_slack_ns,0.145921
fic_top,synth_cells,12238
fic_top,timed_endpoints,16313
fic_top,wire_length_um,143635
fic_top_1g25,bench_bist_cycles,5128
fic_top_1g25,bench_counter_wait_after_backlog_cycles,57
fic_top_1g25,bench_mask_latency_cycles,11
fic_top_1g25,bench_snapshot_done_max_cycles,22
fic_top_1g25,bench_snapshot_done_min_cycles,4
fic_top_1g25,bench_snapshot_issue_slots_held_max,8
fic_top_1g25,bench_snapshot_latency_growth_cycles,1
fic_top_1g25,bench_snapshot_poll_done_max_cycles,22
fic_top_1g25,bench_snapshot_poll_issue_slots,80
fic_top_1g25,bench_snapshot_poll_load_percent,99.3
fic_top_1g25,bench_snapshot_poll_slots_taken_refusals,10
fic_top_1g25,bench_snapshot_poll_slots_taken_wait_max_cycles,1056
fic_top_1g25,bench_snapshot_poll_status_done_max_cycles,22
fic_top_1g25,bench_snapshot_poll_status_issue_slots,289
fic_top_1g25,bench_snapshot_poll_status_load_percent,97
fic_top_1g25,bench_snapshot_poll_status_slots_taken_refusals,31
fic_top_1g25,bench_snapshot_poll_status_slots_taken_wait_max_cycles,178
fic_top_1g25,bench_snapshot_poll_status_verdict_latency_max_cycles,24
fic_top_1g25,bench_snapshot_poll_verdict_latency_max_cycles,26
fic_top_1g25,bench_snapshot_verdict_latency_beyond_slots_max_cycles,24
fic_top_1g25,bench_snapshot_verdict_latency_max_cycles,24
fic_top_1g25,bench_throughput_gbps,1279.7
fic_top_1g25,bench_verdict_latency_cycles,10
fic_top_1g25,cell_area_um2,2072.52
fic_top_1g25,core_area_um2,60642.5
fic_top_1g25,die_area_um2,61177.7
fic_top_1g25,excepted_endpoints,6
fic_top_1g25,exceptions,7
fic_top_1g25,hold_slack_ns,0.012239
fic_top_1g25,max_delays_ns,0.4
fic_top_1g25,period_ns,0.8
fic_top_1g25,power_mw,198.746
fic_top_1g25,setup_slack_ns,0.012494
fic_top_1g25,synth_cells,12238
fic_top_1g25,timed_endpoints,16313
fic_top_1g25,wire_length_um,143635
