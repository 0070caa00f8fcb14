# Delays of the routed block at one corner

source [file join [file dirname [info script]] open.tcl]
set top $::env(PFB_TOP)
set corner $::env(PFB_CORNER)

# Load the corner's libraries alone, so that no other corner's delays reach
# the file
read_liberty $kit_cell_lib($corner)
foreach lib $kit_memory_lib($corner) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)

# Read the functional constraints for the port slews and the propagated
# clocks of the built tree
set ::clock_tree_built 1
read_sdc $::env(PFB_MODE_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation -report_unannotated

# Write the delays in ns to 0.1 ps. The timer leaves out the reset arcs and
# the arcs from pins held by case analysis, which would read zero delay in
# the file, so they are computed for it.
set sdf $stage_out/${top}_$corner.sdf
write_sdf -divider . -digits 4 -compute_unused_arcs $sdf.new
file rename -force $sdf.new $sdf
puts "sdf: wrote [file tail $sdf]"
