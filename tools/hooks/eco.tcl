# Layout tool settings of the ECO stage

# Let the estimates of new wires foretell the kit's extraction
set_extraction_rules_file $::kit_rc_rules

# Extract with the engine of release e6c046fa. On the signed-off layout its
# wire capacitance came within 0.5% of sign-off's extraction, where the
# current engine read 3% more and lost 75 ps of setup slack at the slow corner.
set_extraction_version e6c046fa

# Change the cells of failing paths alone, and move no other cells
lappend ::eco_setup_options -few_cells -skip_cell_moves
lappend ::eco_hold_options -skip_cell_moves

# Pad only the ends that miss the hold aim, so that an ECO leaves the rest of
# a released layout as it was
lappend ::eco_hold_options -hold_missed_only
