name,figure,value
qm_slice,bench_dequeue_latency_cycles,8
qm_slice,bench_dequeues_per_cycle,4
qm_slice,bench_enqueues_per_cycle,4
qm_slice,bench_single_run_dequeues_per_cycle,4
qm_slice,cell_area_um2,4763.58
qm_slice,core_area_um2,10532.4
qm_slice,die_area_um2,10993.2
qm_slice,excepted_endpoints,0
qm_slice,exceptions,2
qm_slice,hold_slack_ns,0.013691
qm_slice,period_ns,0.909
qm_slice,power_mw,75.0448
qm_slice,setup_slack_ns,0.03773
qm_slice,synth_cells,26368
qm_slice,timed_endpoints,23690
qm_slice,wire_length_um,238771
