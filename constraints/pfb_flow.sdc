# Turret-PFB flow constraints

# Functional constraints
source [file join [file dirname [info script]] pfb_func.sdc]

# Release scan_en and test_mode, so that synthesis keeps the test logic and the
# layout steps repair hold on the shift paths as well. Sign-off times each mode
# with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# The scan-out gates pass scan_en straight to scan_out. That path exists only
# while scan_en is high, in shift mode, whose own constraints time it at the
# shift clock. Leave it out here, so that repair does not buffer it for the
# functional clock.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# The clock gates' test enables take scan_en as well, which likewise changes
# only in shift mode. The gates are clocked ahead of their registers, and at
# the functional clock the far channels' gates made repair string buffers
# along the 2 mm from the pin.
set_false_path -from [get_ports scan_en] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == SCE"]
