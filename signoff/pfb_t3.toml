include = "signoff/pfb_t3.limits.toml"
design = "design_t3.json"

[files]
synth = "build/pfb_t3/synth/pfb_t3.v"
def = "build/pfb_t3/pfb_t3/final.def"
gds = "build/pfb_t3/pfb_t3/final.gds"

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_shift.sdc"]

# Scan ports in functional mode, 40% of their chain clock's period as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# Register port, reg_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level"]
to = ["u_regs.u_request_sync.*"]
reason = "request level of the register port, two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_regport.address_q*", "u_regport.write_q*", "u_regport.wdata_q*"]
reason = "address, write flag and write data are captured with the request level and held until its acknowledge has fallen, and the core reads them in the first cycle of its synchronized request"

# Register port, core_clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level"]
to = ["u_regport.u_ack_sync.*"]
reason = "acknowledge level of the core, two-flop synchronizer in the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready"]
to = ["u_regport.u_ready_sync.*"]
reason = "core ready level, two-flop synchronizer in the reg_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "read data is loaded on the core edge on which the acknowledge level rises and held until the next read, and the reg_rdata register loads it only once the acknowledge has passed the two-flop synchronizer of the reg_clk domain"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-flop reset synchronizer of its own domain"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Faults of the derivative
[[fault]]
name = "history_bank_meet"
patch = "tests/faults/history_bank_meet.patch"
fails = "bench:run/test=workload"
release = true
