# Router settings for the new branches of the ECO of release 1.3

# Keep the new nets to the branch layers where the router can
puts "hook: [llength $::eco_branch_nets] nets kept to $::eco_branch_layers"
set_net_routing -layers $::eco_branch_layers $::eco_branch_nets
