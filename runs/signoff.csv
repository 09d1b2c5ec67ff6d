name,figure,value
rob_slice,bench_cycles,18725
rob_slice,bench_mpps,900.1
rob_slice,bench_pair_bank_lowest_mpps,900.09
rob_slice,bench_pair_stream_lowest_mpps,900.09
rob_slice,bench_pair_timeout_cycles,2901
rob_slice,bench_rearm_lowest_mpps,900.09
rob_slice,bench_rearm_timeout_cycles,324
rob_slice,bench_workload_end_ns,5021
rob_slice,bench_workload_start_ns,577
rob_slice,cell_area_um2,5029.58
rob_slice,core_area_um2,14407.4
rob_slice,die_area_um2,14708.3
rob_slice,excepted_endpoints,0
rob_slice,exceptions,1
rob_slice,hold_slack_ns,0.005487
rob_slice,period_ns,1.111
rob_slice,power_mw,70.377
rob_slice,setup_slack_ns,0.012817
rob_slice,synth_cells,30480
rob_slice,timed_endpoints,35034
rob_slice,wire_length_um,298362
rob_slice_slide,bench_cycles,18853
rob_slice_slide,bench_latency_max,17
rob_slice_slide,bench_mpps,900.1
rob_slice_slide,bench_workload_end_ns,5021
rob_slice_slide,bench_workload_start_ns,577
rob_slice_slide,cell_area_um2,4752.74
rob_slice_slide,core_area_um2,14407.4
rob_slice_slide,die_area_um2,14708.3
rob_slice_slide,excepted_endpoints,0
rob_slice_slide,exceptions,2
rob_slice_slide,hold_slack_ns,0.004492
rob_slice_slide,period_ns,1.111
rob_slice_slide,power_mw,70.0906
rob_slice_slide,setup_slack_ns,0.000703
rob_slice_slide,synth_cells,28573
rob_slice_slide,timed_endpoints,27584
rob_slice_slide,wire_length_um,254510
rob_top,bench_cycles,18725
rob_top,bench_latency_max,17
rob_top,bench_mpps,900.1
rob_top,bench_workload_end_ns,5021
rob_top,bench_workload_start_ns,577
rob_top,cell_area_um2,8838.09
rob_top,core_area_um2,179071
rob_top,die_area_um2,180084
rob_top,excepted_endpoints,0
rob_top,exceptions,2
rob_top,hold_slack_ns,0.001585
rob_top,period_ns,1.111
rob_top,power_mw,574.875
rob_top,setup_slack_ns,0.010466
rob_top,synth_cells,33919
rob_top,timed_endpoints,59354
rob_top,wire_length_um,615580
rob_top_slide,bench_cycles,18853
rob_top_slide,bench_latency_max,17
rob_top_slide,bench_mpps,900.1
rob_top_slide,bench_workload_end_ns,5021
rob_top_slide,bench_workload_start_ns,577
rob_top_slide,cell_area_um2,8838.09
rob_top_slide,core_area_um2,179071
rob_top_slide,die_area_um2,180084
rob_top_slide,excepted_endpoints,0
rob_top_slide,exceptions,2
rob_top_slide,hold_slack_ns,0.001585
rob_top_slide,period_ns,1.111
rob_top_slide,power_mw,575.184
rob_top_slide,setup_slack_ns,0.010466
rob_top_slide,synth_cells,33919
rob_top_slide,timed_endpoints,59354
rob_top_slide,wire_length_um,615580
