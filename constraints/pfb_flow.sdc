# Turret-PFB flow constraints

# Functional constraints
source [file join [file dirname [info script]] pfb_func.sdc]

# Release scan_en and test_mode, so that synthesis keeps the test logic and the
# layout steps repair hold on the shift paths as well. Sign-off times each mode
# with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
