# Constraints of one mode of the block, as read on the finished layout

source [file join [file dirname [info script]] open.tcl]
set top $::env(PFB_TOP)
set mode $::env(PFB_MODE)

# Load the typical corner and its parasitics
read_liberty $kit_cell_lib(typ)
foreach lib $kit_memory_lib(typ) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)
pfb_hook mode_sdc

# Read the mode's constraints once the tree is built, so that the port delays
# name the register nearest the mean clock arrival as their reference pin.
# One mode a session, because constraints written from a session with
# several modes lost their case analysis and derates.
set ::clock_tree_built 1
read_sdc $::env(PFB_MODE_SDC)
write_sdc $stage_out/${top}_$mode.sdc
puts "mode_sdc: wrote ${top}_$mode.sdc"
