# Power and static drop of the sustained workload at the fast corner at
# 160 MHz, beside the typical one of the sign-off configuration. Run with
# --only power,ir and an output folder of its own (make power-corners).
include = "signoff/pfb.toml"

[power]
corner = "fast_1p32V_m40C"
