name,figure,value
seg_channel,bench_latency_cycles,10
seg_channel,bench_samples_per_cycle,32
seg_channel,bench_workload_end_ns,22585
seg_channel,bench_workload_start_ns,18488
seg_channel,cell_area_um2,8074.33
seg_channel,core_area_um2,37032.3
seg_channel,die_area_um2,37872.5
seg_channel,excepted_endpoints,200
seg_channel,exceptions,10
seg_channel,hold_slack_ns,0.001504
seg_channel,max_delays_ns,1
seg_channel,period_ns,1
seg_channel,power_mw,66.3863
seg_channel,setup_slack_ns,0.016857
seg_channel,synth_cells,47776
seg_channel,timed_endpoints,38758
seg_channel,wire_length_um,460100
seg_channel_b0,bench_latency_cycles,10
seg_channel_b0,bench_samples_per_cycle,32
seg_channel_b0,bench_workload_end_ns,22585
seg_channel_b0,bench_workload_start_ns,18488
seg_channel_b0,cell_area_um2,8220.36
seg_channel_b0,core_area_um2,37032.3
seg_channel_b0,die_area_um2,37872.5
seg_channel_b0,excepted_endpoints,200
seg_channel_b0,exceptions,10
seg_channel_b0,hold_slack_ns,0.003689
seg_channel_b0,max_delays_ns,1
seg_channel_b0,period_ns,1
seg_channel_b0,power_mw,66.406
seg_channel_b0,setup_slack_ns,0.010947
seg_channel_b0,synth_cells,47776
seg_channel_b0,timed_endpoints,38758
seg_channel_b0,wire_length_um,461055
seg_channel_b0_recovered,bench_latency_cycles,10
seg_channel_b0_recovered,bench_samples_per_cycle,32
seg_channel_b0_recovered,bench_workload_end_ns,22585
seg_channel_b0_recovered,bench_workload_start_ns,18488
seg_channel_b0_recovered,cell_area_um2,8220.36
seg_channel_b0_recovered,core_area_um2,37032.3
seg_channel_b0_recovered,die_area_um2,37872.5
seg_channel_b0_recovered,excepted_endpoints,200
seg_channel_b0_recovered,exceptions,10
seg_channel_b0_recovered,hold_slack_ns,0.003843
seg_channel_b0_recovered,max_delays_ns,1
seg_channel_b0_recovered,period_ns,1
seg_channel_b0_recovered,power_mw,65.8978
seg_channel_b0_recovered,setup_slack_ns,0.005401
seg_channel_b0_recovered,synth_cells,47776
seg_channel_b0_recovered,timed_endpoints,38758
seg_channel_b0_recovered,wire_length_um,461055
seg_channel_b1,bench_latency_cycles,10
seg_channel_b1,bench_samples_per_cycle,32
seg_channel_b1,bench_workload_end_ns,22585
seg_channel_b1,bench_workload_start_ns,18488
seg_channel_b1,cell_area_um2,8220.36
seg_channel_b1,core_area_um2,37032.3
seg_channel_b1,die_area_um2,37872.5
seg_channel_b1,excepted_endpoints,194
seg_channel_b1,exceptions,10
seg_channel_b1,hold_slack_ns,0.003774
seg_channel_b1,max_delays_ns,1
seg_channel_b1,period_ns,1
seg_channel_b1,power_mw,65.9005
seg_channel_b1,setup_slack_ns,0.002561
seg_channel_b1,synth_cells,48305
seg_channel_b1,timed_endpoints,38764
seg_channel_b1,wire_length_um,461491
seg_channel_c0,bench_latency_cycles,10
seg_channel_c0,bench_samples_per_cycle,32
seg_channel_c0,bench_workload_end_ns,22585
seg_channel_c0,bench_workload_start_ns,18488
seg_channel_c0,cell_area_um2,8195.55
seg_channel_c0,core_area_um2,37032.3
seg_channel_c0,die_area_um2,37872.5
seg_channel_c0,excepted_endpoints,198
seg_channel_c0,exceptions,10
seg_channel_c0,hold_slack_ns,0.004921
seg_channel_c0,max_delays_ns,1
seg_channel_c0,period_ns,1
seg_channel_c0,power_mw,66.4047
seg_channel_c0,setup_slack_ns,0.034348
seg_channel_c0,synth_cells,48389
seg_channel_c0,timed_endpoints,38766
seg_channel_c0,wire_length_um,445366
seg_channel_c0_recovered,bench_latency_cycles,10
seg_channel_c0_recovered,bench_samples_per_cycle,32
seg_channel_c0_recovered,bench_workload_end_ns,22585
seg_channel_c0_recovered,bench_workload_start_ns,18488
seg_channel_c0_recovered,cell_area_um2,8195.55
seg_channel_c0_recovered,core_area_um2,37032.3
seg_channel_c0_recovered,die_area_um2,37872.5
seg_channel_c0_recovered,excepted_endpoints,198
seg_channel_c0_recovered,exceptions,10
seg_channel_c0_recovered,hold_slack_ns,0.00508
seg_channel_c0_recovered,max_delays_ns,1
seg_channel_c0_recovered,period_ns,1
seg_channel_c0_recovered,power_mw,65.8903
seg_channel_c0_recovered,setup_slack_ns,0.005378
seg_channel_c0_recovered,synth_cells,48389
seg_channel_c0_recovered,timed_endpoints,38766
seg_channel_c0_recovered,wire_length_um,445366
seg_channel_compact,bench_latency_cycles,10
seg_channel_compact,bench_samples_per_cycle,32
seg_channel_compact,bench_workload_end_ns,22585
seg_channel_compact,bench_workload_start_ns,18488
seg_channel_compact,cell_area_um2,8045.46
seg_channel_compact,core_area_um2,28288.5
seg_channel_compact,die_area_um2,29025.2
seg_channel_compact,excepted_endpoints,200
seg_channel_compact,exceptions,10
seg_channel_compact,hold_slack_ns,0.004746
seg_channel_compact,max_delays_ns,1
seg_channel_compact,period_ns,1
seg_channel_compact,power_mw,65.0737
seg_channel_compact,setup_slack_ns,0.009162
seg_channel_compact,synth_cells,47776
seg_channel_compact,timed_endpoints,38758
seg_channel_compact,wire_length_um,439659
seg_channel_compact_recovered,bench_latency_cycles,10
seg_channel_compact_recovered,bench_samples_per_cycle,32
seg_channel_compact_recovered,bench_workload_end_ns,22585
seg_channel_compact_recovered,bench_workload_start_ns,18488
seg_channel_compact_recovered,cell_area_um2,8045.46
seg_channel_compact_recovered,core_area_um2,28288.5
seg_channel_compact_recovered,die_area_um2,29025.2
seg_channel_compact_recovered,excepted_endpoints,200
seg_channel_compact_recovered,exceptions,10
seg_channel_compact_recovered,hold_slack_ns,0.00757
seg_channel_compact_recovered,max_delays_ns,1
seg_channel_compact_recovered,period_ns,1
seg_channel_compact_recovered,power_mw,64.5607
seg_channel_compact_recovered,setup_slack_ns,0.005379
seg_channel_compact_recovered,synth_cells,47776
seg_channel_compact_recovered,timed_endpoints,38758
seg_channel_compact_recovered,wire_length_um,439659
seg_channel_recovered,bench_latency_cycles,10
seg_channel_recovered,bench_samples_per_cycle,32
seg_channel_recovered,bench_workload_end_ns,22585
seg_channel_recovered,bench_workload_start_ns,18488
seg_channel_recovered,cell_area_um2,8074.33
seg_channel_recovered,core_area_um2,37032.3
seg_channel_recovered,die_area_um2,37872.5
seg_channel_recovered,excepted_endpoints,200
seg_channel_recovered,exceptions,10
seg_channel_recovered,hold_slack_ns,0.001712
seg_channel_recovered,max_delays_ns,1
seg_channel_recovered,period_ns,1
seg_channel_recovered,power_mw,65.8806
seg_channel_recovered,setup_slack_ns,0.005076
seg_channel_recovered,synth_cells,47776
seg_channel_recovered,timed_endpoints,38758
seg_channel_recovered,wire_length_um,460100
seg_quad,bench_channel_skew_cycles,0
seg_quad,bench_latency_cycles,11
seg_quad,bench_samples_per_cycle,128
seg_quad,bench_workload_end_ns,78927
seg_quad,bench_workload_start_ns,74830
seg_quad,cell_area_um2,247.656
seg_quad,core_area_um2,212837
seg_quad,die_area_um2,214874
seg_quad,excepted_endpoints,22
seg_quad,exceptions,8
seg_quad,hold_slack_ns,0.004831
seg_quad,max_delays_ns,1
seg_quad,period_ns,1
seg_quad,power_mw,264.32
seg_quad,setup_slack_ns,0
seg_quad,synth_cells,361
seg_quad,timed_endpoints,3110
seg_quad,wire_length_um,87142.3
