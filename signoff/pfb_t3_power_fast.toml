# Power and static drop of the sustained workload at the fast corner, beside
# the typical one of the sign-off configuration. Run with --only power,ir
# and an output folder of its own.
include = "signoff/pfb_t3.toml"

[power]
corner = "fast_1p32V_m40C"
