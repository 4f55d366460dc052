name,figure,value
qm_slice,bench_dequeue_latency_cycles,8
qm_slice,bench_dequeues_per_cycle,4
qm_slice,bench_enqueues_per_cycle,4
qm_slice,bench_single_run_dequeues_per_cycle,4
qm_slice,cell_area_um2,4786.41
qm_slice,core_area_um2,10532.4
qm_slice,die_area_um2,10993.2
qm_slice,excepted_endpoints,0
qm_slice,exceptions,2
qm_slice,hold_slack_ns,0.011919
qm_slice,period_ns,0.909
qm_slice,power_mw,74.9878
qm_slice,setup_slack_ns,0.034025
qm_slice,synth_cells,26452
qm_slice,timed_endpoints,23690
qm_slice,wire_length_um,232380
qm_slice_1g2,bench_dequeue_latency_cycles,8
qm_slice_1g2,bench_dequeues_per_cycle,4
qm_slice_1g2,bench_enqueues_per_cycle,4
qm_slice_1g2,bench_single_run_dequeues_per_cycle,4
qm_slice_1g2,cell_area_um2,4752.18
qm_slice_1g2,core_area_um2,10532.4
qm_slice_1g2,die_area_um2,10993.2
qm_slice_1g2,excepted_endpoints,0
qm_slice_1g2,exceptions,2
qm_slice_1g2,hold_slack_ns,0.012708
qm_slice_1g2,period_ns,0.833
qm_slice_1g2,power_mw,80.6113
qm_slice_1g2,setup_slack_ns,0.015266
qm_slice_1g2,synth_cells,26391
qm_slice_1g2,timed_endpoints,23694
qm_slice_1g2,wire_length_um,224113
qm_slice_eco,bench_dequeue_latency_cycles,8
qm_slice_eco,bench_dequeues_per_cycle,4
qm_slice_eco,bench_enqueues_per_cycle,4
qm_slice_eco,bench_single_run_dequeues_per_cycle,4
qm_slice_eco,cell_area_um2,4788.66
qm_slice_eco,core_area_um2,10532.4
qm_slice_eco,die_area_um2,10993.2
qm_slice_eco,excepted_endpoints,0
qm_slice_eco,exceptions,2
qm_slice_eco,hold_slack_ns,0.011919
qm_slice_eco,period_ns,0.909
qm_slice_eco,power_mw,74.9956
qm_slice_eco,setup_slack_ns,0.034025
qm_slice_eco,synth_cells,26300
qm_slice_eco,timed_endpoints,23694
qm_slice_eco,wire_length_um,232906
qm_top,bench_dequeue_latency_cycles,8
qm_top,bench_dequeues_per_cycle,4
qm_top,bench_enqueues_per_cycle,4
qm_top,bench_single_run_dequeues_per_cycle,4
qm_top,cell_area_um2,13056.2
qm_top,core_area_um2,123714
qm_top,die_area_um2,123714
qm_top,excepted_endpoints,8
qm_top,exceptions,4
qm_top,hold_slack_ns,0.006206
qm_top,max_delays_ns,0.45
qm_top,period_ns,0.909
qm_top,power_mw,193.61
qm_top,setup_slack_ns,0.026252
qm_top,synth_cells,51531
qm_top,timed_endpoints,67398
qm_top,wire_length_um,942661
qm_top_1g2,bench_dequeue_latency_cycles,8
qm_top_1g2,bench_dequeues_per_cycle,4
qm_top_1g2,bench_enqueues_per_cycle,4
qm_top_1g2,bench_single_run_dequeues_per_cycle,4
qm_top_1g2,cell_area_um2,13419.5
qm_top_1g2,core_area_um2,123714
qm_top_1g2,die_area_um2,123714
qm_top_1g2,excepted_endpoints,8
qm_top_1g2,exceptions,4
qm_top_1g2,hold_slack_ns,0.005678
qm_top_1g2,max_delays_ns,0.45
qm_top_1g2,period_ns,0.833
qm_top_1g2,power_mw,204.56
qm_top_1g2,setup_slack_ns,0.002856
qm_top_1g2,synth_cells,53104
qm_top_1g2,timed_endpoints,67398
qm_top_1g2,wire_length_um,990404
qm_top_eco,bench_dequeue_latency_cycles,8
qm_top_eco,bench_dequeues_per_cycle,4
qm_top_eco,bench_enqueues_per_cycle,4
qm_top_eco,bench_single_run_dequeues_per_cycle,4
qm_top_eco,cell_area_um2,13056.2
qm_top_eco,core_area_um2,123714
qm_top_eco,die_area_um2,123714
qm_top_eco,excepted_endpoints,8
qm_top_eco,exceptions,4
qm_top_eco,hold_slack_ns,0.006206
qm_top_eco,max_delays_ns,0.45
qm_top_eco,period_ns,0.909
qm_top_eco,power_mw,193.69
qm_top_eco,setup_slack_ns,0.026252
qm_top_eco,synth_cells,51531
qm_top_eco,timed_endpoints,67398
qm_top_eco,wire_length_um,942661
