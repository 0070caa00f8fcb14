# Timing model of the pfb block at one corner

source [file join [file dirname [info script]] open.tcl]
set top $::env(PFB_TOP)
set corner $::env(PFB_CORNER)

# Find the kit's libraries of the corner
set kit_corner ""
foreach name $kit_corners {
    if {[file tail $kit_cell_lib($name)] eq "sg13g2_stdcell_$corner.lib"} {
        set kit_corner $name
    }
}
if {$kit_corner eq ""} {
    error "timing_model: no cell library of corner $corner"
}

# Load this corner alone, so that no other corner's delays can reach the
# model
read_liberty $kit_cell_lib($kit_corner)
foreach lib $kit_memory_lib($kit_corner) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)
pfb_hook timing_model

# Read the functional constraints without port drivers, which the model
# would otherwise count into every arc from a clock port
set ::clock_tree_built 1
read_sdc $::env(PFB_MODEL_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $stage_out/${top}_$corner.lib
puts "timing_model: wrote ${top}_$corner.lib"
