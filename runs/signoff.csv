name,figure,value
fic_slice,bench_bist_cycles,5128
fic_slice,bench_counter_wait_after_backlog_cycles,57
fic_slice,bench_mask_latency_cycles,11
fic_slice,bench_throughput_gbps,1088.2
fic_slice,bench_verdict_latency_cycles,10
fic_slice,cell_area_um2,3490.77
fic_slice,core_area_um2,10615.2
fic_slice,die_area_um2,11524
fic_slice,excepted_endpoints,0
fic_slice,exceptions,6
fic_slice,hold_slack_ns,0.007781
fic_slice,period_ns,0.941
fic_slice,power_mw,31.3148
fic_slice,setup_slack_ns,0.036531
fic_slice,synth_cells,22251
fic_slice,timed_endpoints,22945
fic_slice,wire_length_um,112088
fic_slice_1g25,bench_bist_cycles,5128
fic_slice_1g25,bench_counter_wait_after_backlog_cycles,57
fic_slice_1g25,bench_mask_latency_cycles,11
fic_slice_1g25,bench_throughput_gbps,1280
fic_slice_1g25,bench_verdict_latency_cycles,10
fic_slice_1g25,cell_area_um2,3490.77
fic_slice_1g25,core_area_um2,10615.2
fic_slice_1g25,die_area_um2,11524
fic_slice_1g25,excepted_endpoints,0
fic_slice_1g25,exceptions,6
fic_slice_1g25,hold_slack_ns,0.007781
fic_slice_1g25,period_ns,0.8
fic_slice_1g25,power_mw,36.7749
fic_slice_1g25,setup_slack_ns,0.025531
fic_slice_1g25,synth_cells,22251
fic_slice_1g25,timed_endpoints,22945
fic_slice_1g25,wire_length_um,112088
fic_top,bench_bist_cycles,5128
fic_top,bench_counter_wait_after_backlog_cycles,57
fic_top,bench_mask_latency_cycles,11
fic_top,bench_throughput_gbps,1088.2
fic_top,bench_verdict_latency_cycles,10
fic_top,cell_area_um2,2058.81
fic_top,core_area_um2,60642.5
fic_top,die_area_um2,61177.7
fic_top,excepted_endpoints,6
fic_top,exceptions,7
fic_top,hold_slack_ns,0.007402
fic_top,max_delays_ns,0.4
fic_top,period_ns,0.941
fic_top,power_mw,189.878
fic_top,setup_slack_ns,0.108875
fic_top,synth_cells,11778
fic_top,timed_endpoints,16217
fic_top,wire_length_um,141440
fic_top_1g25,bench_bist_cycles,5128
fic_top_1g25,bench_counter_wait_after_backlog_cycles,57
fic_top_1g25,bench_mask_latency_cycles,11
fic_top_1g25,bench_throughput_gbps,1280
fic_top_1g25,bench_verdict_latency_cycles,10
fic_top_1g25,cell_area_um2,2058.81
fic_top_1g25,core_area_um2,60642.5
fic_top_1g25,die_area_um2,61177.7
fic_top_1g25,excepted_endpoints,6
fic_top_1g25,exceptions,7
fic_top_1g25,hold_slack_ns,0.007402
fic_top_1g25,max_delays_ns,0.4
fic_top_1g25,period_ns,0.8
fic_top_1g25,power_mw,197.337
fic_top_1g25,setup_slack_ns,-0.005876
fic_top_1g25,synth_cells,11778
fic_top_1g25,timed_endpoints,16217
fic_top_1g25,wire_length_um,141440
