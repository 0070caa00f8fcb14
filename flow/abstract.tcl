# Abstract and parasitics of the pfb block

source [file join [file dirname [info script]] open.tcl]
read_db $::env(PFB_IN)
set top $::env(PFB_TOP)
pfb_hook abstract

# Write the abstract: pins, supply straps and every layer in use blocked
write_abstract_lef -bloat_occupied_layers $stage_out/$top.lef

# Give each via layer the resistance of the technology LEF. The database
# holds the flow's estimates, which put 2 ohm on a cut that the LEF gives 20.
set channel [open $kit_tech_lef r]
set cut ""
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut $layer
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        puts "abstract: $cut $ohms ohm a cut"
    } elseif {[regexp {^END\s} $line]} {
        set cut ""
    }
}
close $channel

# Extract with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $stage_out/nominal.spef

# Write one SPEF a corner. The kit's rules are nominal only. Sign-off takes
# the maximum and minimum RC as 1.12 and 0.88 times the nominal capacitance
# (the spread of the kit's other rule sets), so each file differs from the
# nominal one in its capacitance unit alone.
set rc_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
foreach corner $::env(PFB_CORNERS) {
    if {![dict exists $rc_scale $corner]} {
        error "abstract: no capacitance scale for corner $corner"
    }
    set source [open $stage_out/nominal.spef r]
    set target [open $stage_out/${top}_$corner.spef.new w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
            set line "*C_UNIT [dict get $rc_scale $corner] PF"
            set scaled 1
        }
        puts $target $line
        if {$scaled} {
            break
        }
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
        error "abstract: no *C_UNIT 1 PF line in $stage_out/nominal.spef"
    }
    file rename -force $stage_out/${top}_$corner.spef.new $stage_out/${top}_$corner.spef
    puts "abstract: wrote ${top}_$corner.spef, capacitance unit [dict get $rc_scale $corner] pF"
}
file delete $stage_out/nominal.spef
