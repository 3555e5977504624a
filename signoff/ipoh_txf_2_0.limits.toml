kind = "block"
kit = "ihp-sg13g2"
cells = 68000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.6

# FUNCTIONAL MODE
[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 9.645
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ohp_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

# SCAN SHIFT MODE
[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ohp_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# WEST EDGE, PATH MAPPER
[[timing.port]]
name = "spe_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# EAST EDGE, SFI-5 GEARBOX
[[timing.port]]
name = "line_*"
modes = ["func"]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

# SOUTH EDGE, OVERHEAD PORT
[[timing.port]]
name = "ohp_in_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ohp_rd_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN PORTS, TESTER BUDGET OF 40% OF THE SHIFT PERIOD
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT OF THE SUSTAINED WORKLOAD
[[goal]]
figure = "bench_line_gbps"
min = 39.81

[[goal]]
figure = "bench_frame_cycles"
min = 12960
max = 12960

# LATENCY FROM SPE ACCEPTANCE TO THE EAST EDGE
[[goal]]
figure = "bench_latency_cycles"
max = 5

# OUTLINE OF THE NEXT CHIP'S SLOT, 2340.00 x 1800.00 UM
[[goal]]
figure = "die_area_um2"
min = 4211900
max = 4212001
