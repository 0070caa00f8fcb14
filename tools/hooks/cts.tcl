# Layout tool settings of the clock tree stage

# Bound the skew that the tree builder may spend on timing, which it does
# without limit otherwise
lappend ::cts_tool_options -max_skew $::cts_max_skew

# Let the estimates foretell the kit's extraction. Global placement stops
# with an internal error while these rules are in force, so they are set from
# this stage on.
set_extraction_rules_file $::kit_rc_rules
