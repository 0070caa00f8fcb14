# Timing of the four-tap layout at 140 MHz: the layout signed off at 160 MHz,
# with its functional mode at 7.142 ns, for a tile that takes it in the place
# of release 1.3. Run with --only slack,clocks,electrical and an output folder
# of its own (make timing-140). Leave the sdc check out: the locked limits
# hold core_clk to 6.25 ns, so it fails on the period at 7.142 ns. The other
# three checks do not judge the period.
include = "signoff/pfb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pfb.v"
def = "build/pfb/final.def"
gds = "build/pfb/final.gds"

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfb_func.sdc"]
vars = { PFB_CORE_PERIOD = "7.142" }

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
