include = "signoff/ipoh_txf.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/ipoh_txf/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/ipoh_txf/base/3_place.odb"
gds = "build/orfs/results/ihp-sg13g2/ipoh_txf/base/6_final.gds"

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
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets released while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# PORTS WITHOUT A BUDGET OF THE SPECIFICATION
# Scan ports in functional mode, functional ports in shift mode, clocks,
# resets and test controls: only the driver and load are given.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20
