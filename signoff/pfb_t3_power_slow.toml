# Power and static drop of the sustained workload at the slow corner, beside
# the typical one of the sign-off configuration. Run with --only power,ir
# and an output folder of its own.
include = "signoff/pfb_t3.toml"

[power]
corner = "slow_1p08V_125C"
