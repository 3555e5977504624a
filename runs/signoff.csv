name,figure,value
ipoh_txf_sky130,bench_cycles,47647
ipoh_txf_sky130,bench_frame_cycles,12960
ipoh_txf_sky130,bench_latency_cycles,2
ipoh_txf_sky130,bench_line_gbps,39.813
ipoh_txf_sky130,bench_ohp_beats_per_frame,7592
ipoh_txf_sky130,bench_ohp_ready_low_per_row,26
ipoh_txf_sky130,synth_cells,23180
