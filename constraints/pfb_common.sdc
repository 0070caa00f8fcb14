# Turret-PFB shared constraints

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Crossings between reg_clk and core_clk
set crossing_bound 7.142

# The two clocks are asynchronous. Every path between them ends at a two-flop
# synchronizer or at data that a synchronized level enables two receiving edges
# later at the earliest. Bound each direction to 7.142 ns, in every mode, so that
# such data has settled before its qualifier arrives, and drop the hold checks,
# which mean nothing for an asynchronous capture. The bound holds at both core
# periods: address and data are taken at least two core edges after launch
# (12.5 ns at 6.25 ns, 14.3 ns at 7.142 ns), and read data two reg_clk edges
# after it (100 ns).
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Reset inputs
set reset_ports [get_ports {core_rst_n reg_rst_n}]

# Both resets are asynchronous and reach only the first flop of their own
# reset synchronizer. Bound that wire to the crossing bound and drop its hold
# check.
set_max_delay -ignore_clock_latency -from $reset_ports $crossing_bound
set_false_path -hold -from $reset_ports
