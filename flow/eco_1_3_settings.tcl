# Settings of the ECO of release 1.3

# New flops: a clock leaf of the free-running core clock with at most seven
# sinks, for the library's fanout limit of 8, near enough that its other
# sinks lose little; reset and scan enable nets with room for one more load
set eco_clock_port core_clk
set eco_leaf_sinks 8
set eco_leaf_reach 200.0
set eco_fanout 8

# Chains of the core clock, whose lengths may differ by one flop
set eco_scan_chains {1 2 3 4 5 6 7}

# Layers of the new branches: the lower signal layers, so that Metal4,
# Metal5 and their vias change only where a released wire is cut
set eco_branch_layers Metal1-Metal3
