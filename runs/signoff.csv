name,figure,value
ipoh_txf,bench_cycles,47647
ipoh_txf,bench_frame_cycles,12960
ipoh_txf,bench_latency_cycles,2
ipoh_txf,bench_line_gbps,39.813
ipoh_txf,bench_ohp_beats_per_frame,7592
ipoh_txf,bench_ohp_ready_low_per_row,26
ipoh_txf,cell_area_um2,986565
ipoh_txf,core_area_um2,4.76095e+06
ipoh_txf,die_area_um2,4.89594e+06
ipoh_txf,excepted_endpoints,3186
ipoh_txf,exceptions,34
ipoh_txf,hold_slack_ns,0.075278
ipoh_txf,max_delays_ns,9.6
ipoh_txf,period_ns,9.645
ipoh_txf,power_mw,51.4067
ipoh_txf,setup_slack_ns,0.55031
ipoh_txf,synth_cells,26979
ipoh_txf,timed_endpoints,43682
ipoh_txf,wire_length_um,5.15333e+06
ipoh_txf_1_1,bench_cycles,47647
ipoh_txf_1_1,bench_frame_cycles,12960
ipoh_txf_1_1,bench_latency_cycles,2
ipoh_txf_1_1,bench_line_gbps,39.813
ipoh_txf_1_1,bench_ohp_beats_per_frame,7592
ipoh_txf_1_1,bench_ohp_ready_low_per_row,26
ipoh_txf_1_1,cell_area_um2,1.00368e+06
ipoh_txf_1_1,core_area_um2,4.76095e+06
ipoh_txf_1_1,die_area_um2,4.89594e+06
ipoh_txf_1_1,excepted_endpoints,3186
ipoh_txf_1_1,exceptions,35
ipoh_txf_1_1,hold_slack_ns,0.075278
ipoh_txf_1_1,max_delays_ns,9.6
ipoh_txf_1_1,period_ns,9.645
ipoh_txf_1_1,power_mw,51.4092
ipoh_txf_1_1,setup_slack_ns,0.549895
ipoh_txf_1_1,synth_cells,26979
ipoh_txf_1_1,timed_endpoints,43682
ipoh_txf_1_1,wire_length_um,5.15766e+06
ipoh_txf_1_2,bench_cycles,47647
ipoh_txf_1_2,bench_frame_cycles,12960
ipoh_txf_1_2,bench_latency_cycles,2
ipoh_txf_1_2,bench_line_gbps,39.813
ipoh_txf_1_2,bench_ohp_beats_per_frame,7592
ipoh_txf_1_2,bench_ohp_ready_low_per_row,26
ipoh_txf_1_2,cell_area_um2,1.00368e+06
ipoh_txf_1_2,core_area_um2,4.76095e+06
ipoh_txf_1_2,die_area_um2,4.89594e+06
ipoh_txf_1_2,excepted_endpoints,3192
ipoh_txf_1_2,exceptions,35
ipoh_txf_1_2,hold_slack_ns,0.021028
ipoh_txf_1_2,max_delays_ns,9.6
ipoh_txf_1_2,period_ns,9.645
ipoh_txf_1_2,power_mw,51.4702
ipoh_txf_1_2,setup_slack_ns,0.549895
ipoh_txf_1_2,synth_cells,27027
ipoh_txf_1_2,timed_endpoints,43700
ipoh_txf_1_2,wire_length_um,5.16011e+06
ipoh_txf_2_0,bench_cycles,47647
ipoh_txf_2_0,bench_frame_cycles,12960
ipoh_txf_2_0,bench_latency_cycles,2
ipoh_txf_2_0,bench_line_gbps,39.813
ipoh_txf_2_0,bench_ohp_beats_per_frame,7592
ipoh_txf_2_0,bench_ohp_ready_low_per_row,26
ipoh_txf_2_0,cell_area_um2,977071
ipoh_txf_2_0,core_area_um2,4.08521e+06
ipoh_txf_2_0,die_area_um2,4.212e+06
ipoh_txf_2_0,excepted_endpoints,3218
ipoh_txf_2_0,exceptions,35
ipoh_txf_2_0,hold_slack_ns,0.066287
ipoh_txf_2_0,max_delays_ns,9.6
ipoh_txf_2_0,period_ns,9.645
ipoh_txf_2_0,power_mw,49.7142
ipoh_txf_2_0,setup_slack_ns,0.257509
ipoh_txf_2_0,synth_cells,27027
ipoh_txf_2_0,timed_endpoints,43617
ipoh_txf_2_0,wire_length_um,4.93173e+06
ipoh_txf_2_1,bench_cycles,47647
ipoh_txf_2_1,bench_frame_cycles,12960
ipoh_txf_2_1,bench_latency_cycles,2
ipoh_txf_2_1,bench_line_gbps,39.813
ipoh_txf_2_1,bench_ohp_beats_per_frame,7592
ipoh_txf_2_1,bench_ohp_ready_low_per_row,26
ipoh_txf_2_1,cell_area_um2,978194
ipoh_txf_2_1,core_area_um2,4.08521e+06
ipoh_txf_2_1,die_area_um2,4.212e+06
ipoh_txf_2_1,excepted_endpoints,3306
ipoh_txf_2_1,exceptions,35
ipoh_txf_2_1,hold_slack_ns,0.08639
ipoh_txf_2_1,max_delays_ns,9.6
ipoh_txf_2_1,period_ns,9.645
ipoh_txf_2_1,power_mw,50.1204
ipoh_txf_2_1,setup_slack_ns,0.401511
ipoh_txf_2_1,synth_cells,26891
ipoh_txf_2_1,timed_endpoints,43646
ipoh_txf_2_1,wire_length_um,4.98597e+06
ipoh_txf_sky130,bench_cycles,47647
ipoh_txf_sky130,bench_frame_cycles,12960
ipoh_txf_sky130,bench_latency_cycles,2
ipoh_txf_sky130,bench_line_gbps,39.813
ipoh_txf_sky130,bench_ohp_beats_per_frame,7592
ipoh_txf_sky130,bench_ohp_ready_low_per_row,26
ipoh_txf_sky130,synth_cells,23746
