include = "signoff/ipoh_txf_sky130.limits.toml"
design = "designs/ipoh_txf_sky130.json"

[files]
synth = "build/orfs/results/sky130hd/ipoh_txf_sky130/base/1_2_yosys.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_code", "u_cmd_fifo.rd_code", "u_resp_fifo.wr_code", "u_resp_fifo.rd_code"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage", "u_resp_fifo.storage"]
reason = "FIFO words held in the writer's array and read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "ohp_rst_n"]
modes = ["func"]
reason = "each reset reaches its own domain and the other one only through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "ohp_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers"

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# CLOCKS OF BOTH MODES, AS ON IHP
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

# PORT DRIVER AND LOAD
# The reference has no port budgets of its own. It keeps the delays of the
# IHP level, with the kit's buffer as driver.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
