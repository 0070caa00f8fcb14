# Turret-PFB three-tap derivative pfb_t3, flat block on IHP SG13G2: the
# specification's limits. Clocks, modes, ports and budgets are those of pfb.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the estimate of 29,000 instances for three taps, as a ceiling.
cells = 58000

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

# Clocks in functional mode: core at 140 MHz, register port at 20 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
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
# The latency is that of the four-tap block, 21 cycles (within the bound of 24),
# so that the beamformer's delay alignment does not change.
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

# Outline fixed at the RTL freeze: a 1.6:1 die at 52% starting utilization of
# the frozen netlist's cells after the scan swap and its macros,
# 1,844.64 x 1,152.90 um.
[[goal]]
figure = "die_area_um2"
min = 2126585
max = 2126785
