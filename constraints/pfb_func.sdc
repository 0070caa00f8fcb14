# Turret-PFB functional mode

# Core period of the level: 6.25 ns (160 MHz) for the four-tap block pfb,
# 7.142 ns (140 MHz) for the three-tap derivative pfb_t3. The flow takes it
# from the level's settings and each sign-off configuration from its mode.
if {![info exists ::env(PFB_CORE_PERIOD)]} {
    error "pfb_func.sdc: PFB_CORE_PERIOD gives no core period"
}
set core_period $::env(PFB_CORE_PERIOD)
set reg_period 50.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan_en and test_mode low, so that every flop takes its functional
# input and the reset synchronizers drive the resets of their domains.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derates, drive, load and exceptions
source [file join [file dirname [info script]] pfb_common.sdc]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Down-converter input, west edge
set ddc_inputs [get_ports ddc_*]
set_input_delay {*}$core_outside -max 2.9 $ddc_inputs
set_input_delay {*}$core_outside -min 0.0 $ddc_inputs

# Channel output, east edge
set chan_outputs [get_ports chan_*]
set_output_delay {*}$core_outside -max 3.2 $chan_outputs
set_output_delay {*}$core_outside -min 0.0 $chan_outputs

# Pass-through bus, north to south
set pass_inputs [get_ports pass_in_*]
set pass_outputs [get_ports pass_out_*]
set_input_delay {*}$core_outside -max 3.9 $pass_inputs
set_input_delay {*}$core_outside -min 0.0 $pass_inputs
set_output_delay {*}$core_outside -max 3.6 $pass_outputs
set_output_delay {*}$core_outside -min 0.0 $pass_outputs

# Register port, south edge
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Scan ports, 40% of their chain's clock period
set core_scan_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[0]}]

# Resets, each on its own domain's clock
# The reset exceptions in the shared file bound these paths. The input delays
# give the paths a start, so that the synchronizer's first flop is not left
# unconstrained.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]
