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

# scan_en and test_mode reach registers of both clocks. As in the shift
# constraints, each also has its budget on reg_clk, and a delay on one clock
# paired with a register of the other is no path of the block, so that the
# hold checks of the reg_clk registers are timed here too.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$reg_outside -max -add_delay $reg_scan_budget $test_inputs
set_input_delay {*}$reg_outside -min -add_delay 0.0 $test_inputs
set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through $test_inputs -to [get_clocks core_clk]

# Beyond those, scan_en and test_mode change only in the test modes, and in
# the functional mode the sign-off holds both at 0 by case analysis, so that
# it never times a path from them at the core clock. Left free here with the
# functional input budget, they gave the flow worst paths of its own at
# 6.25 ns, from scan_en to the history SRAM enables (-0.60 ns with the SRAM
# clock lead) and to scan flops' SE pins. Cut their setup and recovery checks
# here. The sign-off's shift mode times them, setup and hold, at 40 ns with
# 40% of the period as their budget, and their hold checks stay here, so that
# repair still pads the shift paths. The derivative at 7.142 ns met with
# them timed at its core clock.
if {![info exists ::env(PFB_FLOW_TEST_PORTS)]} {
    error "pfb_flow.sdc: PFB_FLOW_TEST_PORTS is not set (cut or timed)"
}
if {$::env(PFB_FLOW_TEST_PORTS) eq "cut"} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
