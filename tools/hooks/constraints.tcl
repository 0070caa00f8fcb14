# Layout tool settings after the constraints

# Keep the synthesized logic as it is (no pin swaps, rebuilt cones or
# dropped inverters), so that the equivalence check of each stage's netlist
# against the RTL stays a register-to-register match.
set_opt_config -keep_logic 1
