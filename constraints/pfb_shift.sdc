# Turret-PFB scan shift mode

set shift_period 40.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_en and test_mode are not held by case analysis here, so that this
# mode times them at the shift clock: scan_en at every scan flop's scan
# enable, the clock gates' test enables, the SRAM enable gating and the
# scan-out gates, and test_mode at the bypass of the reset synchronizers.
# The functional mode holds both at 0.

# Derates, drive, load and exceptions
source [file join [file dirname [info script]] pfb_common.sdc]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set port_budget [expr {0.4 * $shift_period}]

# Ports on core_clk, scan chains 1 to 7
set core_inputs [get_ports {ddc_* pass_in_* scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {chan_* pass_out_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on reg_clk, scan chain 0
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[0]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay {*}$reg_outside -max $port_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $port_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# scan_en and test_mode reach registers of both clocks, so each also has the
# budget on reg_clk, and each register's hold is timed against the delay on
# its own clock. The delay on one clock paired with a register of the other
# is a crossing, which the shared constraints bound to 7.142 ns without clock
# latency, for data launched in one domain and taken in the other. These
# ports settle within one shift period of the edge at the block's pins,
# their budget outside included, at the registers of either clock, so that
# period bounds every path from them.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$reg_outside -max -add_delay $port_budget $test_inputs
set_input_delay {*}$reg_outside -min -add_delay 0.0 $test_inputs
set_max_delay -ignore_clock_latency -from $test_inputs -to [get_clocks {core_clk reg_clk}] $shift_period

# Resets, each on its own domain's clock
# The reset exceptions in the shared file bound these paths. The input delays
# give the paths a start, so that the synchronizer's first flop is not left
# unconstrained.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]
