# Power of the routed block on a simulated activity

source [file join [file dirname [info script]] .. flow open.tcl]
set top $::env(PFB_TOP)
set corner $::env(PFB_CORNER)
set label $::env(PFB_LABEL)
set activity $::env(PFB_ACTIVITY)
set scope $::env(PFB_ACTIVITY_SCOPE)

# Load the corner's libraries, the routed database and its parasitics
read_liberty $kit_cell_lib($corner)
foreach lib $kit_memory_lib($corner) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)

# Read the functional constraints with the tree's propagated clocks
set ::clock_tree_built 1
read_sdc $::env(PFB_MODE_SDC)
set_propagated_clock [all_clocks]

# Read the ports' activity with the tool's own reader
puts "activity_power: $label reads $activity under $scope"
read_saif -scope $scope $activity

# Read every net of the scope from the same file. The reader above matches
# pins alone, and the simulator writes nets, so each net's toggles and time
# high are given to every pin on the net.
set channel [open $activity r]
set path {}
set nets [dict create]
set duration 0
set timescale 0
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(\S+)\)} $line -> value unit]} {
        set timescale [expr {$value * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+)\s+\(T0\s+([0-9]+)\)\s+\(T1\s+([0-9]+)\)\s+\(TX\s+([0-9]+)\)\s+\(TC\s+([0-9]+)\)} $line -> name low high unknown toggles]} {
        if {[join [lrange $path 0 end-1] /] eq $scope && [lindex $path end] eq "NET"} {
            dict set nets [string map {\\ {}} $name] [list $high $toggles]
        }
    }
}
close $channel
set window_ns [expr {$duration * $timescale}]
puts "activity_power: $label window [format %.3f $window_ns] ns, [dict size $nets] nets under $scope"
if {$window_ns <= 0} {
    error "activity_power: $activity gives no duration"
}

# Give each net's activity to its pins, in toggles a ns
set set_nets 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $nets $name]} {
        continue
    }
    lassign [dict get $nets $name] high toggles
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} {
        continue
    }
    set_power_activity -pins $pins -density [expr {$toggles / $window_ns}] -duty [expr {double($high) * $timescale / $window_ns}]
    incr set_nets
}
puts "activity_power: $label activity given to the pins of $set_nets nets"

# Count the pins by the source of their activity
sta::redirect_string_begin
report_activity_annotation
set counts [sta::redirect_string_end]
puts -nonewline $counts
set annotated 0
set unannotated 0
foreach line [split $counts \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
        if {$source in {user saif vcd}} {
            incr annotated $count
        } else {
            incr unannotated $count
        }
    }
}

# Write the power by group, and the figures that the report takes
report_power -digits 4
report_power -digits 6 -format json > $stage_out/power_$label.json
set channel [open $stage_out/power_$label.txt w]
puts $channel "window_ns $window_ns"
puts $channel "nets_read [dict size $nets]"
puts $channel "nets_set $set_nets"
puts $channel "pins_annotated $annotated"
puts $channel "pins_unannotated $unannotated"
close $channel
puts "activity_power: wrote power_$label.json and power_$label.txt"
