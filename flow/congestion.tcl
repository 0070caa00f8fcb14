# Global route congestion of a layout

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers

# Route globally with the flow's capacity adjustments, overflow allowed
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Read each gcell's use of the signal layers above Metal1. The database
# counts the tracks that the capacity adjustment keeps back as used, so the
# router's share of a gcell is taken as (usage - adjustment x tracks) over
# (1 - adjustment) x tracks. Where straps or via stacks block tracks too, the
# share reads high. Gcells that a macro covers, even in part, are left out.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers {}
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 5} {
        lappend layers $layer
    }
}
if {[llength $layers] != 4 || [llength $xs] < 3 || [llength $ys] < 3} {
    error "congestion: [llength $layers] routing layers and a grid of [llength $xs] x [llength $ys] lines"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
foreach layer $layers {
    set name [$layer getName]
    set demand($name) 0.0
    set room($name) 0.0
    set busy($name) 0
    set over($name) 0
    set worst($name) 0.0
    set worst_at($name) {0 0}
}
set shapes [open $::env(PFB_SHAPES) w]
proc box_line {kind x0 y0 x1 y1} {
    puts $::shapes [format "%s %.2f %.2f %.2f %.2f" $kind \
        [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}
set counted 0
for {set i 0} {$i < $columns} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < $rows} {incr j} {
        set bottom [lindex $ys $j]
        set top [lindex $ys [expr {$j + 1}]]
        set covered 0
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        incr counted
        set peak 0.0
        foreach layer $layers {
            set name [$layer getName]
            set tracks [$grid getCapacity $layer $i $j]
            set used [$grid getUsage $layer $i $j]
            if {$tracks <= 0} {
                continue
            }
            set kept [expr {[dict get $route_layer_adjustments $name] * $tracks}]
            set wires [expr {max(0.0, $used - $kept)}]
            set share [expr {$wires / ($tracks - $kept)}]
            set demand($name) [expr {$demand($name) + $wires}]
            set room($name) [expr {$room($name) + $tracks - $kept}]
            incr busy($name) [expr {$share >= 0.9}]
            incr over($name) [expr {$used > $tracks}]
            if {$share > $worst($name)} {
                set worst($name) $share
                set worst_at($name) [list $i $j]
            }
            set peak [expr {max($peak, $share)}]
        }

        # Mark the gcell by its busiest layer
        set kind ""
        if {$peak > 1.0} {
            set kind overflow
        } elseif {$peak >= 0.9} {
            set kind use90
        } elseif {$peak >= 0.7} {
            set kind use70
        } elseif {$peak >= 0.5} {
            set kind use50
        }
        if {$kind ne ""} {
            box_line $kind $left $bottom $right $top
        }
    }
}

# Draw the die and the macros beneath the map
box_line die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        box_line macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        box_line fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
close $shapes

# Report each layer
set report [open $stage_out/congestion.rpt w]
puts $report [format "%-8s %10s %10s %7s %10s %9s %8s  %s" layer tracks wires use_% gcells>=90% overflow worst_% "worst gcell (um)"]
set total_over 0
foreach layer $layers {
    set name [$layer getName]
    lassign $worst_at($name) i j
    puts $report [format "%-8s %10.0f %10.0f %6.1f%% %10d %9d %7.1f%%  (%.1f, %.1f)" $name $room($name) $demand($name) \
        [expr {100.0 * $demand($name) / max($room($name), 1.0)}] $busy($name) $over($name) [expr {100.0 * $worst($name)}] \
        [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}]]
    incr total_over $over($name)
}
puts $report [format "%d gcells of %.2f x %.2f um clear of the macros; tracks after the capacity adjustment" $counted \
    [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}] [expr {([lindex $ys 1] - [lindex $ys 0]) / double($dbu)}]]
close $report
set channel [open $stage_out/congestion.rpt r]
puts -nonewline [read $channel]
close $channel
puts "congestion: $total_over gcell layers over capacity"
