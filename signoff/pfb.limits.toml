# Turret-PFB channelizer, flat block on IHP SG13G2: the specification's limits.
# Release 3.0: release 2.0's function and clocks (core clock at 6.25 ns,
# latency held at 21 cycles) in an outline of at most 2.00 mm2.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 32,000 instances, as a ceiling.
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Setup at slow 1.08 V 125 C with maximum RC, hold also at fast with minimum RC.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks in functional mode: core at 160 MHz, register port at 20 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.05, 0.21]

# Scan shift: every clock at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Port budgets in functional mode, by interface.
[[timing.port]]
name = ["ddc_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["chan_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["pass_in_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["pass_out_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Port budgets in scan shift: 40% of the shift period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port, clocks included, in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Latency, pass-through delay and throughput, from the sustained workload run.
# The latency stays release 1.3's 21 cycles (at most 24), since the
# beamformer's alignment counts it in cycles.
[[goal]]
figure = "bench_latency_cycles"
min = 21
max = 21

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_channels_per_cycle"
min = 1.0

# Outline: the next tile's slot of at most 2.00 mm2 (release 3.0), fixed at
# the outline that the floorplan trials chose, 1,603.20 x 1,247.40 um
# (1,999,832 um2); release 2.0's 1,997.76 x 1,247.40 um outline stays with
# its own commit.
[[goal]]
figure = "die_area_um2"
min = 1999700
max = 2000000
