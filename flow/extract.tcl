# Extraction of a routed layout as sign-off extracts it

source [file join [file dirname [info script]] settings.tcl]
source $::env(PFB_KIT)

# Read the technology, the cells and the SRAMs that the layout places
set def $::env(PFB_EXTRACT_DEF)
set channel [open $def r]
set text [read $channel]
close $channel
read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach lef $kit_memory_lef {
    if {[string first " [file rootname [file tail $lef]] " $text] >= 0} {
        read_lef $lef
    }
}
read_def $def

# Extract at the kit's nominal rules, with the cuts' sign-off resistance
set tech [ord::get_db_tech]
dict for {layer ohms} $eco_via_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $eco_rc_rules
write_spef $::env(PFB_EXTRACT_SPEF)
puts "extract: wrote [file tail $::env(PFB_EXTRACT_SPEF)]"
