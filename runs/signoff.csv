name,figure,value
jdec,bench_lane_busy_cycles,90656
jdec,bench_sparse_dense_ratio,1.011
jdec,bench_symbols_per_block,44.27
jdec,bench_workload_cycles,23964
jdec,cell_area_um2,564235
jdec,core_area_um2,7.49183e+06
jdec,die_area_um2,7.74484e+06
jdec,excepted_endpoints,12
jdec,exceptions,6
jdec,hold_slack_ns,0.074351
jdec,max_delays_ns,8.695
jdec,period_ns,8.695
jdec,power_mw,143.783
jdec,setup_slack_ns,0.266668
jdec,synth_cells,24416
jdec,throughput_ratio,1.05736
jdec,timed_endpoints,32544
jdec,wire_length_um,3.03969e+06
jdec_eco,bench_lane_busy_cycles,90656
jdec_eco,bench_sparse_dense_ratio,1.011
jdec_eco,bench_symbols_per_block,44.27
jdec_eco,bench_workload_cycles,23964
jdec_eco,cell_area_um2,594909
jdec_eco,core_area_um2,7.49183e+06
jdec_eco,die_area_um2,7.74484e+06
jdec_eco,excepted_endpoints,12
jdec_eco,exceptions,6
jdec_eco,hold_slack_ns,0.096037
jdec_eco,max_delays_ns,8.695
jdec_eco,period_ns,8.695
jdec_eco,power_mw,145.511
jdec_eco,setup_slack_ns,0.28423
jdec_eco,synth_cells,24416
jdec_eco,throughput_ratio,1.05736
jdec_eco,timed_endpoints,32544
jdec_eco,wire_length_um,3.07953e+06
jdec_lane,bench_lane_busy_cycles,90656
jdec_lane,bench_sparse_dense_ratio,1.011
jdec_lane,bench_symbols_per_block,44.27
jdec_lane,bench_workload_cycles,23964
jdec_lane,cell_area_um2,419939
jdec_lane,core_area_um2,1.26937e+06
jdec_lane,die_area_um2,1.32358e+06
jdec_lane,excepted_endpoints,0
jdec_lane,exceptions,2
jdec_lane,hold_slack_ns,0.065144
jdec_lane,period_ns,8.695
jdec_lane,power_mw,22.5519
jdec_lane,setup_slack_ns,0.801258
jdec_lane,synth_cells,19256
jdec_lane,timed_endpoints,23384
jdec_lane,wire_length_um,1.42481e+06
jdec_lane_eco,bench_lane_busy_cycles,90656
jdec_lane_eco,bench_sparse_dense_ratio,1.011
jdec_lane_eco,bench_symbols_per_block,44.27
jdec_lane_eco,bench_workload_cycles,23964
jdec_lane_eco,cell_area_um2,429826
jdec_lane_eco,core_area_um2,1.26937e+06
jdec_lane_eco,die_area_um2,1.32358e+06
jdec_lane_eco,excepted_endpoints,0
jdec_lane_eco,exceptions,2
jdec_lane_eco,hold_slack_ns,0.064459
jdec_lane_eco,period_ns,8.695
jdec_lane_eco,power_mw,22.797
jdec_lane_eco,setup_slack_ns,1.05998
jdec_lane_eco,synth_cells,19256
jdec_lane_eco,timed_endpoints,23384
jdec_lane_eco,wire_length_um,1.42991e+06
jdec_lane_mono,bench_lane_busy_cycles,90656
jdec_lane_mono,bench_sparse_dense_ratio,1.011
jdec_lane_mono,bench_symbols_per_block,44.27
jdec_lane_mono,bench_workload_cycles,23964
jdec_lane_mono,cell_area_um2,385645
jdec_lane_mono,core_area_um2,1.13186e+06
jdec_lane_mono,die_area_um2,1.18323e+06
jdec_lane_mono,excepted_endpoints,0
jdec_lane_mono,exceptions,2
jdec_lane_mono,hold_slack_ns,0.068342
jdec_lane_mono,period_ns,8
jdec_lane_mono,power_mw,13.0443
jdec_lane_mono,setup_slack_ns,0.419492
jdec_lane_mono,synth_cells,17480
jdec_lane_mono,timed_endpoints,20144
jdec_lane_mono,wire_length_um,1.32807e+06
jdec_lane_mono_r16,bench_lane_busy_cycles,90656
jdec_lane_mono_r16,bench_sparse_dense_ratio,1.011
jdec_lane_mono_r16,bench_symbols_per_block,44.27
jdec_lane_mono_r16,bench_workload_cycles,23964
jdec_lane_mono_r16,cell_area_um2,386297
jdec_lane_mono_r16,core_area_um2,1.13186e+06
jdec_lane_mono_r16,die_area_um2,1.18323e+06
jdec_lane_mono_r16,excepted_endpoints,0
jdec_lane_mono_r16,exceptions,2
jdec_lane_mono_r16,hold_slack_ns,0.066404
jdec_lane_mono_r16,period_ns,8
jdec_lane_mono_r16,power_mw,13.06
jdec_lane_mono_r16,setup_slack_ns,0.357214
jdec_lane_mono_r16,synth_cells,17487
jdec_lane_mono_r16,timed_endpoints,20144
jdec_lane_mono_r16,wire_length_um,1.33133e+06
jdec_lane_r12,bench_lane_busy_cycles,90656
jdec_lane_r12,bench_sparse_dense_ratio,1.011
jdec_lane_r12,bench_symbols_per_block,44.27
jdec_lane_r12,bench_workload_cycles,23964
jdec_lane_r12,cell_area_um2,441665
jdec_lane_r12,core_area_um2,1.26937e+06
jdec_lane_r12,die_area_um2,1.32358e+06
jdec_lane_r12,excepted_endpoints,0
jdec_lane_r12,exceptions,2
jdec_lane_r12,hold_slack_ns,0.060291
jdec_lane_r12,period_ns,8.695
jdec_lane_r12,power_mw,12.8715
jdec_lane_r12,setup_slack_ns,0.952457
jdec_lane_r12,synth_cells,20142
jdec_lane_r12,timed_endpoints,23590
jdec_lane_r12,wire_length_um,1.51758e+06
jdec_lane_r13,bench_lane_busy_cycles,90656
jdec_lane_r13,bench_sparse_dense_ratio,1.011
jdec_lane_r13,bench_symbols_per_block,44.27
jdec_lane_r13,bench_workload_cycles,23964
jdec_lane_r13,cell_area_um2,443554
jdec_lane_r13,core_area_um2,1.26937e+06
jdec_lane_r13,die_area_um2,1.32358e+06
jdec_lane_r13,excepted_endpoints,0
jdec_lane_r13,exceptions,2
jdec_lane_r13,hold_slack_ns,0.059346
jdec_lane_r13,period_ns,8
jdec_lane_r13,power_mw,14.0287
jdec_lane_r13,setup_slack_ns,0.32277
jdec_lane_r13,synth_cells,20079
jdec_lane_r13,timed_endpoints,23576
jdec_lane_r13,wire_length_um,1.51447e+06
jdec_lane_r15,bench_lane_busy_cycles,90656
jdec_lane_r15,bench_sparse_dense_ratio,1.011
jdec_lane_r15,bench_symbols_per_block,44.27
jdec_lane_r15,bench_workload_cycles,23964
jdec_lane_r15,cell_area_um2,455142
jdec_lane_r15,core_area_um2,1.26937e+06
jdec_lane_r15,die_area_um2,1.32358e+06
jdec_lane_r15,excepted_endpoints,0
jdec_lane_r15,exceptions,2
jdec_lane_r15,hold_slack_ns,0.06166
jdec_lane_r15,period_ns,8
jdec_lane_r15,power_mw,14.2741
jdec_lane_r15,setup_slack_ns,0.256154
jdec_lane_r15,synth_cells,20079
jdec_lane_r15,timed_endpoints,23684
jdec_lane_r15,wire_length_um,1.55579e+06
jdec_lane_r16,bench_lane_busy_cycles,90656
jdec_lane_r16,bench_symbols_per_block,44.27
jdec_lane_r16,bench_workload_cycles,23964
jdec_lane_r16,cell_area_um2,455142
jdec_lane_r16,core_area_um2,1.26937e+06
jdec_lane_r16,die_area_um2,1.32358e+06
jdec_lane_r16,excepted_endpoints,0
jdec_lane_r16,exceptions,2
jdec_lane_r16,hold_slack_ns,0.063404
jdec_lane_r16,period_ns,8
jdec_lane_r16,power_mw,14.276
jdec_lane_r16,setup_slack_ns,0.256094
jdec_lane_r16,synth_cells,20148
jdec_lane_r16,timed_endpoints,23684
jdec_lane_r16,wire_length_um,1.55655e+06
jdec_mono,bench_lane_busy_cycles,90656
jdec_mono,bench_sparse_dense_ratio,1.011
jdec_mono,bench_symbols_per_block,44.27
jdec_mono,bench_workload_cycles,23964
jdec_mono,cell_area_um2,658052
jdec_mono,core_area_um2,6.82906e+06
jdec_mono,die_area_um2,7.07069e+06
jdec_mono,excepted_endpoints,12
jdec_mono,exceptions,6
jdec_mono,hold_slack_ns,0.15413
jdec_mono,max_delays_ns,8
jdec_mono,period_ns,8
jdec_mono,power_mw,95.3933
jdec_mono,setup_slack_ns,0.248519
jdec_mono,synth_cells,26793
jdec_mono,throughput_ratio,1.05736
jdec_mono,timed_endpoints,34576
jdec_mono,wire_length_um,3.24338e+06
jdec_mono_r16,bench_lane_busy_cycles,90656
jdec_mono_r16,bench_sparse_dense_ratio,1.011
jdec_mono_r16,bench_symbols_per_block,44.27
jdec_mono_r16,bench_workload_cycles,23964
jdec_mono_r16,cell_area_um2,658052
jdec_mono_r16,core_area_um2,6.82906e+06
jdec_mono_r16,die_area_um2,7.07069e+06
jdec_mono_r16,excepted_endpoints,12
jdec_mono_r16,exceptions,6
jdec_mono_r16,hold_slack_ns,0.15413
jdec_mono_r16,max_delays_ns,8
jdec_mono_r16,period_ns,8
jdec_mono_r16,power_mw,95.4561
jdec_mono_r16,setup_slack_ns,0.248519
jdec_mono_r16,synth_cells,26793
jdec_mono_r16,throughput_ratio,1.05736
jdec_mono_r16,timed_endpoints,34576
jdec_mono_r16,wire_length_um,3.24338e+06
jdec_r11,bench_lane_busy_cycles,90656
jdec_r11,bench_sparse_dense_ratio,1.011
jdec_r11,bench_symbols_per_block,44.27
jdec_r11,bench_workload_cycles,23964
jdec_r11,cell_area_um2,605828
jdec_r11,core_area_um2,7.49183e+06
jdec_r11,die_area_um2,7.74484e+06
jdec_r11,excepted_endpoints,12
jdec_r11,exceptions,6
jdec_r11,hold_slack_ns,0.116878
jdec_r11,max_delays_ns,8.695
jdec_r11,period_ns,8.695
jdec_r11,power_mw,146.011
jdec_r11,setup_slack_ns,0.214643
jdec_r11,synth_cells,24723
jdec_r11,throughput_ratio,1.05736
jdec_r11,timed_endpoints,32946
jdec_r11,wire_length_um,3.16688e+06
jdec_r12,bench_lane_busy_cycles,90656
jdec_r12,bench_sparse_dense_ratio,1.011
jdec_r12,bench_symbols_per_block,44.27
jdec_r12,bench_workload_cycles,23964
jdec_r12,cell_area_um2,616936
jdec_r12,core_area_um2,7.49183e+06
jdec_r12,die_area_um2,7.74484e+06
jdec_r12,excepted_endpoints,12
jdec_r12,exceptions,6
jdec_r12,hold_slack_ns,0.108493
jdec_r12,max_delays_ns,8.695
jdec_r12,period_ns,8.695
jdec_r12,power_mw,92.5732
jdec_r12,setup_slack_ns,0.187554
jdec_r12,synth_cells,24875
jdec_r12,throughput_ratio,1.05736
jdec_r12,timed_endpoints,33206
jdec_r12,wire_length_um,3.23184e+06
jdec_r13,bench_lane_busy_cycles,90656
jdec_r13,bench_sparse_dense_ratio,1.011
jdec_r13,bench_symbols_per_block,44.27
jdec_r13,bench_workload_cycles,23964
jdec_r13,cell_area_um2,632738
jdec_r13,core_area_um2,7.49183e+06
jdec_r13,die_area_um2,7.74484e+06
jdec_r13,excepted_endpoints,12
jdec_r13,exceptions,6
jdec_r13,hold_slack_ns,0.112942
jdec_r13,max_delays_ns,8
jdec_r13,period_ns,8
jdec_r13,power_mw,100.04
jdec_r13,setup_slack_ns,0.133848
jdec_r13,synth_cells,26294
jdec_r13,throughput_ratio,1.05736
jdec_r13,timed_endpoints,34582
jdec_r13,wire_length_um,3.30306e+06
jdec_r15,bench_lane_busy_cycles,90656
jdec_r15,bench_sparse_dense_ratio,1.011
jdec_r15,bench_symbols_per_block,44.27
jdec_r15,bench_workload_cycles,23964
jdec_r15,cell_area_um2,651016
jdec_r15,core_area_um2,7.49183e+06
jdec_r15,die_area_um2,7.74484e+06
jdec_r15,excepted_endpoints,12
jdec_r15,exceptions,6
jdec_r15,hold_slack_ns,0.111998
jdec_r15,max_delays_ns,8
jdec_r15,period_ns,8
jdec_r15,power_mw,101.183
jdec_r15,setup_slack_ns,0.294464
jdec_r15,synth_cells,26294
jdec_r15,throughput_ratio,1.05736
jdec_r15,timed_endpoints,34778
jdec_r15,wire_length_um,3.38501e+06
jdec_r15_metal,bench_lane_busy_cycles,90656
jdec_r15_metal,bench_symbols_per_block,44.27
jdec_r15_metal,bench_workload_cycles,23964
jdec_r15_metal,cell_area_um2,651016
jdec_r15_metal,core_area_um2,7.49183e+06
jdec_r15_metal,die_area_um2,7.74484e+06
jdec_r15_metal,excepted_endpoints,12
jdec_r15_metal,exceptions,6
jdec_r15_metal,hold_slack_ns,0.111998
jdec_r15_metal,max_delays_ns,8
jdec_r15_metal,period_ns,8
jdec_r15_metal,power_mw,101.184
jdec_r15_metal,setup_slack_ns,0.294463
jdec_r15_metal,synth_cells,26730
jdec_r15_metal,throughput_ratio,1.05736
jdec_r15_metal,timed_endpoints,34780
jdec_r15_metal,wire_length_um,3.3865e+06
jdec_r16,bench_lane_busy_cycles,90656
jdec_r16,bench_symbols_per_block,44.27
jdec_r16,bench_workload_cycles,23964
jdec_r16,cell_area_um2,651016
jdec_r16,core_area_um2,7.49183e+06
jdec_r16,die_area_um2,7.74484e+06
jdec_r16,excepted_endpoints,12
jdec_r16,exceptions,6
jdec_r16,hold_slack_ns,0.111998
jdec_r16,max_delays_ns,8
jdec_r16,period_ns,8
jdec_r16,power_mw,101.191
jdec_r16,setup_slack_ns,0.294463
jdec_r16,synth_cells,26730
jdec_r16,throughput_ratio,1.05736
jdec_r16,timed_endpoints,34780
jdec_r16,wire_length_um,3.3865e+06
