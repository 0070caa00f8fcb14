# Clock trees of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN) $cts_corners

set block [ord::get_db_block]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set cts_tool_options {}
pfb_hook cts
estimate_parasitics -placement

# Build the trees at the slow corner, the first one loaded. IHP's fanout
# limit of 8 binds clock nets too, so leaf clusters hold 8 sinks at most.
# No distance between buffers is given, because the tree builder buffers long
# clock wires itself and a set distance only deepened the tree.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_tool_options
pfb_slack_report $stage_out/tree_only.rpt

# Read the constraints again, so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(PFB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at both corners. The SRAM inputs need a margin,
# because their hold times grow with the clock slew at the macro.
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# Give new cells their fences, then legalize
while {[set joined [pfb_join_fences]] > 0} {
    puts "cts: $joined cells joined their loads' fence"
}
puts "cts: [pfb_fence_pass_repeaters] pass-through repeaters fenced into the corridor strip"
detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts "cts: check_placement: $message"
    pfb_gate illegal_placement 1
} else {
    pfb_gate illegal_placement 0
}

# Report timing and the trees at each corner
estimate_parasitics -placement
pfb_slack_report $stage_out/timing.rpt
foreach corner $cts_corners {
    report_clock_latency -scenes $corner -digits 3 >> $stage_out/timing.rpt
    report_clock_skew -scenes $corner -digits 3 >> $stage_out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_out/timing.rpt
report_design_area

pfb_check_unconstrained
pfb_check_supplies 1
pfb_check_macros
pfb_write
