name,figure,value
bassoon_tcb,bench_cells_per_bx,288
bassoon_tcb,bench_latency_cycles,76
bassoon_tcb,bench_load_end_ns,3468
bassoon_tcb,bench_load_start_ns,2869
bassoon_tcb,cell_area_um2,9623.32
bassoon_tcb,core_area_um2,89983
bassoon_tcb,die_area_um2,89983
bassoon_tcb,excepted_endpoints,0
bassoon_tcb,exceptions,7
bassoon_tcb,hold_slack_ns,0.00703
bassoon_tcb,period_ns,0.8316
bassoon_tcb,power_mw,96.7805
bassoon_tcb,setup_slack_ns,0.012701
bassoon_tcb,synth_cells,37315
bassoon_tcb,timed_endpoints,33048
bassoon_tcb,wire_length_um,706905
bassoon_tcb-eco,bench_cells_per_bx,288
bassoon_tcb-eco,bench_latency_cycles,76
bassoon_tcb-eco,bench_load_end_ns,3493
bassoon_tcb-eco,bench_load_start_ns,2894
bassoon_tcb-eco,bench_skew_words,20
bassoon_tcb-eco,cell_area_um2,9728.88
bassoon_tcb-eco,core_area_um2,89983
bassoon_tcb-eco,die_area_um2,89983
bassoon_tcb-eco,excepted_endpoints,0
bassoon_tcb-eco,exceptions,7
bassoon_tcb-eco,hold_slack_ns,0.005119
bassoon_tcb-eco,period_ns,0.8316
bassoon_tcb-eco,power_mw,97.5671
bassoon_tcb-eco,setup_slack_ns,0.011928
bassoon_tcb-eco,synth_cells,37597
bassoon_tcb-eco,timed_endpoints,32896
bassoon_tcb-eco,wire_length_um,735087
tcb_port,bench_cells_per_bx,288
tcb_port,bench_latency_cycles,76
tcb_port,bench_load_end_ns,3468
tcb_port,bench_load_start_ns,2869
tcb_port,cell_area_um2,3950.73
tcb_port,core_area_um2,6702.13
tcb_port,die_area_um2,7062.55
tcb_port,excepted_endpoints,602
tcb_port,exceptions,21
tcb_port,hold_slack_ns,0.006718
tcb_port,max_delays_ns,0.8
tcb_port,period_ns,0.8316
tcb_port,power_mw,1.2902
tcb_port,setup_slack_ns,0.020316
tcb_port,synth_cells,15256
tcb_port,timed_endpoints,29086
tcb_port,wire_length_um,134507
tcb_port-eco,bench_cells_per_bx,288
tcb_port-eco,bench_latency_cycles,76
tcb_port-eco,bench_load_end_ns,3493
tcb_port-eco,bench_load_start_ns,2894
tcb_port-eco,bench_skew_words,20
tcb_port-eco,cell_area_um2,4019.36
tcb_port-eco,core_area_um2,6702.13
tcb_port-eco,die_area_um2,7062.55
tcb_port-eco,excepted_endpoints,634
tcb_port-eco,exceptions,21
tcb_port-eco,hold_slack_ns,0.006694
tcb_port-eco,max_delays_ns,0.8
tcb_port-eco,period_ns,0.8316
tcb_port-eco,power_mw,1.43961
tcb_port-eco,setup_slack_ns,0.020178
tcb_port-eco,synth_cells,15794
tcb_port-eco,timed_endpoints,29358
tcb_port-eco,wire_length_um,136878
