name,figure,value
tcb_port,bench_cells_per_bx,288
tcb_port,bench_latency_cycles,76
tcb_port,bench_load_end_ns,3468
tcb_port,bench_load_start_ns,2869
tcb_port,cell_area_um2,3868.53
tcb_port,core_area_um2,6702.13
tcb_port,die_area_um2,7062.55
tcb_port,excepted_endpoints,458
tcb_port,exceptions,21
tcb_port,hold_slack_ns,0.005767
tcb_port,max_delays_ns,0.8
tcb_port,period_ns,0.8316
tcb_port,power_mw,1.40401
tcb_port,setup_slack_ns,0.018037
tcb_port,synth_cells,14693
tcb_port,timed_endpoints,28882
tcb_port,wire_length_um,129438
