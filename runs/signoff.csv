name,figure,value
jdec_lane,bench_lane_busy_cycles,90656
jdec_lane,bench_sparse_dense_ratio,1.011
jdec_lane,bench_symbols_per_block,44.27
jdec_lane,bench_workload_cycles,23964
jdec_lane,cell_area_um2,418466
jdec_lane,core_area_um2,1.26937e+06
jdec_lane,die_area_um2,1.32358e+06
jdec_lane,excepted_endpoints,0
jdec_lane,exceptions,2
jdec_lane,hold_slack_ns,0.065363
jdec_lane,period_ns,8.695
jdec_lane,power_mw,22.3217
jdec_lane,setup_slack_ns,1.17446
jdec_lane,synth_cells,19256
jdec_lane,timed_endpoints,23384
jdec_lane,wire_length_um,1.43793e+06
