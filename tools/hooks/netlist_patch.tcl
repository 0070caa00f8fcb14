# Netlist patch of the functional ECO

# Let the router's own command take the new netlist: registers, blocks and
# ports get its signals, cells that still serve stay, and new cells get a
# place near their pins that the flow then legalizes
set patched_nets [update_netlist $::eco_netlist]
puts "netlist_patch: $patched_nets nets have other pins"
set ::eco_patched 1
