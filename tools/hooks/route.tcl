# Layout tool settings of the routing stage

# Let the estimates foretell the kit's extraction
set_extraction_rules_file $::kit_rc_rules
