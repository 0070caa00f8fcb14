# Spare cluster removed from a copy of the placed database

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Pick the middle cluster of the grid by name
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^$spare_prefix\\d+_\\d+" [$inst getName] cluster]} {
        lappend clusters $cluster
    }
}
set clusters [lsort -unique -dictionary $clusters]
if {[llength $clusters] == 0} {
    error "missing_spare: no spare cluster in $::env(PFB_IN)"
}
set victim [lindex $clusters [expr {[llength $clusters] / 2}]]

# Remove its cells and their tie nets, dont_touch lifted first
set nets {}
foreach net [$block getNets] {
    if {[string match ${victim}_* [$net getName]]} {
        $net setDoNotTouch 0
        lappend nets $net
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {[string match ${victim}_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr cells
    }
}
foreach net $nets {
    odb::dbNet_destroy $net
}
puts "missing_spare: removed $victim, $cells cells and [llength $nets] nets, of [llength $clusters] clusters"

set channel [open $::env(PFB_OUT)/removed.txt w]
puts $channel $victim
close $channel
write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
