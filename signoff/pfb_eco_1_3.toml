include = "signoff/pfb_eco_1_3.limits.toml"
design = "build/eco_1_3/design.json"

# Release 1.3: the reference netlist of the patched copy, and the layout of
# the metal-only ECO on release 1.2
[files]
synth = "build/eco_1_3/synth/pfb.v"
def = "build/eco_1_3/pfb/final.def"
gds = "build/eco_1_3/pfb/final.gds"

# The ECO starts from the final layout of release 1.2, which make rebuilds
# from main's files and checks against the sums of its release runs
[frozen]
start = "build/pfb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.3 is a metal-only ECO on the layout of release 1.2: every cell, fill included, keeps its master and place, and only signal wiring on Metal1 to Metal5 and their vias changes to connect spare cells. The power grid's masks (TopVia1, TopMetal1) stay as released. Metal5 is left free because it is the core's horizontal signal layer, which the nets that the ECO taps already use"

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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

# Hand-off views held in the repository, against those that make views
# rebuilds from the finished layout
[[rebuilt]]
committed = "views/pfb.lef"
built = "build/eco_1_3/views/pfb.lef"

[[rebuilt]]
committed = "views/pfb_*.lib"
built = "build/eco_1_3/views/pfb_*.lib"

[[rebuilt]]
committed = "views/pfb_pins.txt"
built = "build/eco_1_3/views/pfb_pins.txt"

[[rebuilt]]
committed = "views/pfb_*.sdc"
built = "build/eco_1_3/views/pfb_*.sdc"

