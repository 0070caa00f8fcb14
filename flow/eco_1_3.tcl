# Metal-only ECO of release 1.3

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] eco_1_3_settings.tcl]
set ::clock_tree_built 1
set top $::env(PFB_TOP)
read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
pfb_hook eco_1_3

# Read the cell library and the SRAMs in use at each corner
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [[$inst getMaster] getName]
    }
}
set memories [lsort -unique $memories]
foreach corner $eco_corners {
    set libraries($corner) [list $kit_cell_lib($corner)]
    foreach lib $kit_memory_lib($corner) {
        foreach name $memories {
            if {[string match */${name}_* $lib]} {
                lappend libraries($corner) $lib
            }
        }
    }
    foreach lib $libraries($corner) {
        read_liberty $lib
    }
}
source $kit_set_rc

# Find nets and cells by their netlist names, which escape no brackets
proc eco_odb_name {name} {
    return [string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet [eco_odb_name $name]]
    if {$net eq "NULL"} {
        error "eco_1_3: no net $name"
    }
    return $net
}

proc eco_iterm {pin} {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [eco_odb_name [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        error "eco_1_3: no cell for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco_1_3: no pin $pin"
    }
    return $iterm
}

proc eco_um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

proc eco_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Record cells with masters and places, fill too, and the wires of every net
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes {}
        foreach shape [pfb_wire_shapes $wire] {
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        dict set wires [$net getName] $shapes
    }
    return $wires
}
set cells_before [eco_cells]
set wires_before [eco_wires]
set report [list "Metal-only ECO of release 1.3" "" "Released layout: $::env(PFB_IN)" "Edits: $::env(PFB_EDITS)" ""]

# Free spare cells: every input on a tie cell and no load on any output
set spares {}
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [pfb_is_tie $inst]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![pfb_is_tie [$driver getInst]]} {
                set free 0
            }
        } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            set free 0
        }
    }
    if {$free} {
        regsub {_[0-9]+$} [string map {sg13g2_ ""} [[$inst getMaster] getName]] "" kind
        dict lappend spares $kind $inst
    }
}
dict for {kind insts} $spares {
    puts "eco_1_3: [llength $insts] free spare cells of kind $kind"
}

# Read the edits
set gates {}
set rewires {}
set channel [open $::env(PFB_EDITS) r]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    switch [lindex $line 0] {
        gate -
        flop {
            lassign $line type name kind pins
            dict set gates $name [dict create type $type kind $kind pins $pins]
        }
        rewire {
            lappend rewires [lindex $line 1] [lindex $line 2]
        }
        default {
            error "eco_1_3: unknown edit: $line"
        }
    }
}
close $channel

# Anchor each new gate at the pins of released nets that it joins: the
# driver of each input net and each pin that it takes over
set anchors {}
dict for {name gate} $gates {
    set points {}
    foreach {pin signal} [dict get $gate pins] {
        if {[string match net:* $signal]} {
            set driver [[eco_net [string range $signal 4 end]] getFirstOutput]
            if {$driver ne "NULL"} {
                lappend points [eco_centre $driver]
            }
        }
    }
    foreach {pin signal} $rewires {
        if {$signal eq "new:$name"} {
            lappend points [eco_centre [eco_iterm $pin]]
        }
    }
    dict set anchors $name $points
}

# Place gates with no released pins between the gates that they join
set places {}
dict for {name points} $anchors {
    if {[llength $points] > 0} {
        dict set places $name [eco_mean $points]
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    dict for {name gate} $gates {
        if {[llength [dict get $anchors $name]] > 0} {
            continue
        }
        set points {}
        dict for {other other_gate} $gates {
            set joined [expr {[lsearch -exact [dict get $gate pins] new:$other] >= 0
                || [lsearch -exact [dict get $other_gate pins] new:$name] >= 0}]
            if {$joined && [dict exists $places $other]} {
                lappend points [dict get $places $other]
            }
        }
        if {[llength $points] > 0} {
            dict set places $name [eco_mean $points]
        }
    }
}

# Nearest net among candidates with room for one more load
proc eco_nearest_net {candidates place limit} {
    set best ""
    foreach net $candidates {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $limit} {
            continue
        }
        foreach iterm [$net getITerms] {
            set distance [eco_distance [eco_centre $iterm] $place]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# Flops: clock from an ungated leaf of the free-running core clock with
# room for one more sink, reset from the core reset after its test bypass,
# scan enable from the scan enable tree
proc eco_clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return gated
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
set resets {}
set enables {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    set enable [$inst findITerm SCE]
    if {$clock eq "NULL" || $reset eq "NULL" || $enable eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    dict set leaves [$clock getNet] 1
    if {[string match u_regs.* [$inst getName]]} {
        dict lappend resets [pfb_source_of $reset] [$reset getNet]
    }
    dict set enables [$enable getNet] 1
}
set free_leaves {}
foreach net [dict keys $leaves] {
    if {[eco_clock_source $net] eq $eco_clock_port} {
        lappend free_leaves $net
    }
}
puts "eco_1_3: [llength $free_leaves] leaves of the free-running $eco_clock_port tree"

# The module's registers take their reset from one source, the core reset
# after its test bypass; nets of any other source, such as a tie, are no
# candidates
set reset_source ""
dict for {source nets} $resets {
    if {$reset_source eq "" || [llength $nets] > [llength [dict get $resets $reset_source]]} {
        set reset_source $source
    }
}
set reset_nets [lsort -unique [dict get $resets $reset_source]]
puts "eco_1_3: [llength $reset_nets] reset nets of the register file, from $reset_source; other sources: [dict keys [dict remove $resets $reset_source]]"

# Map each gate onto the nearest free spare of its kind, and a flop onto
# the one nearest to its logic and a clock leaf together
set mapped {}
dict for {name gate} $gates {
    if {![dict exists $places $name]} {
        error "eco_1_3: gate $name joins no placed logic"
    }
    set kind [dict get $gate kind]
    if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
        error "eco_1_3: no free spare of kind $kind for $name"
    }
    set best ""
    foreach inst [dict get $spares $kind] {
        set cost [eco_distance [eco_centre $inst] [dict get $places $name]]
        if {[dict get $gate type] eq "flop"} {
            set cost [expr {$cost + [lindex [eco_nearest_net $free_leaves [eco_centre $inst] $eco_leaf_sinks] 1]}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $inst
        }
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    dict set mapped $name $best
}

# Wire that a gate adds at a spare: a branch to the nearest pin of each
# released net that it joins, a wire to each pin that it takes over and to
# each new gate that it drives or reads, and a flop's way to a clock leaf
set pins_of {}
dict for {name gate} $gates {
    foreach signal [dict get $gate pins] {
        if {[string match net:* $signal] && ![dict exists $pins_of $signal]} {
            set points {}
            foreach iterm [[eco_net [string range $signal 4 end]] getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend points [eco_centre $iterm]
                }
            }
            dict set pins_of $signal $points
        }
    }
}

proc eco_nearest {place points} {
    set nearest ""
    foreach point $points {
        set distance [eco_distance $place $point]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

proc eco_gate_wire {name place} {
    global gates rewires pins_of mapped free_leaves eco_leaf_sinks
    set gate [dict get $gates $name]
    set length 0
    foreach {pin signal} [dict get $gate pins] {
        if {[string match net:* $signal]} {
            set nearest ""
            foreach point [dict get $pins_of $signal] {
                set distance [eco_distance $place $point]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            incr length $nearest
        } elseif {[string match new:* $signal]} {
            incr length [eco_distance $place [eco_centre [dict get $mapped [string range $signal 4 end]]]]
        }
    }
    dict for {other other_gate} $gates {
        if {[lsearch -exact [dict get $other_gate pins] new:$name] >= 0} {
            incr length [eco_distance $place [eco_centre [dict get $mapped $other]]]
        }
    }
    foreach {pin signal} $rewires {
        if {$signal eq "new:$name"} {
            incr length [eco_distance $place [eco_centre [eco_iterm $pin]]]
        }
    }
    if {[dict get $gate type] eq "flop"} {
        incr length [lindex [eco_nearest_net $free_leaves $place $eco_leaf_sinks] 1]
    }
    return $length
}

# Improve the mapping: move a gate to a free spare of its kind, or swap two
# gates of one kind, while that shortens the wire they add
set wire_before 0
dict for {name inst} $mapped {
    incr wire_before [eco_gate_wire $name [eco_centre $inst]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    dict for {name gate} $gates {
        set kind [dict get $gate kind]
        set inst [dict get $mapped $name]
        set here [eco_gate_wire $name [eco_centre $inst]]
        foreach other [dict get $spares $kind] {
            set there [eco_gate_wire $name [eco_centre $other]]
            if {$there < $here} {
                dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $other]
                dict lappend spares $kind $inst
                dict set mapped $name $other
                set inst $other
                set here $there
                incr moves
            }
        }
        dict for {partner partner_gate} $gates {
            if {$partner eq $name || [dict get $partner_gate kind] ne $kind} {
                continue
            }
            set other [dict get $mapped $partner]
            set before [expr {[eco_gate_wire $name [eco_centre $inst]] + [eco_gate_wire $partner [eco_centre $other]]}]
            dict set mapped $name $other
            dict set mapped $partner $inst
            set after [expr {[eco_gate_wire $name [eco_centre $other]] + [eco_gate_wire $partner [eco_centre $inst]]}]
            if {$after < $before} {
                set inst $other
                incr moves
            } else {
                dict set mapped $name $inst
                dict set mapped $partner $other
            }
        }
    }
    if {$moves == 0} {
        break
    }
}
set wire_after 0
dict for {name inst} $mapped {
    incr wire_after [eco_gate_wire $name [eco_centre $inst]]
}
lappend report "Mapping: [eco_um $wire_before] um of estimated new wire at the nearest spares, [eco_um $wire_after] um after [expr {$pass + 1}] passes of moves and swaps (wires between new gates counted at both ends)"
dict for {name inst} $mapped {
    set line [format "spare   %-18s %-8s %-26s %6s um of new wire" $name [dict get $gates $name kind] [$inst getName] \
        [eco_um [eco_gate_wire $name [eco_centre $inst]]]]
    puts "eco_1_3: $line"
    lappend report $line
}
lappend report ""

# Start an incremental routing session for the edits
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Take a pin off its net, releasing a spare's tie, and note a tie net that
# has no load left
set drained {}
proc eco_take {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $net setDoNotTouch 0
    $iterm disconnect
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [pfb_is_tie [$driver getInst]] && [llength [$net getITerms]] == 1} {
        lappend ::drained $net
    }
}

# Give each gate an output net of its name, then its inputs
dict for {name inst} $mapped {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            eco_take $iterm
            set net [odb::dbNet_create $block [eco_odb_name $name]]
            if {$net eq "NULL"} {
                error "eco_1_3: net $name exists"
            }
            $iterm connect $net
        }
    }
}
dict for {name gate} $gates {
    set inst [dict get $mapped $name]
    foreach {pin signal} [dict get $gate pins] {
        if {$signal eq "tie"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        eco_take $iterm
        if {[string match new:* $signal]} {
            $iterm connect [eco_net [string range $signal 4 end]]
        } else {
            $iterm connect [eco_net [string range $signal 4 end]]
        }
    }
}

# Move the released pins onto the new signals
foreach {pin signal} $rewires {
    set iterm [eco_iterm $pin]
    set old [[$iterm getNet] getName]
    eco_take $iterm
    $iterm connect [eco_net [string range $signal 4 end]]
    set line "rewire  $pin from $old to [string range $signal 4 end]"
    puts "eco_1_3: $line"
    lappend report $line
}
lappend report ""

set scan_lines {}
set channel [open $::env(PFB_SCAN_ORDER) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        lappend scan_lines $line
    }
}
close $channel

dict for {name gate} $gates {
    if {[dict get $gate type] ne "flop"} {
        continue
    }
    set inst [dict get $mapped $name]
    set place [eco_centre $inst]
    set clock_pin [$inst findITerm CLK]
    lassign [eco_nearest_net $free_leaves [eco_centre $clock_pin] $eco_leaf_sinks] leaf distance
    puts "eco_1_3: nearest leaf with room: [expr {$leaf eq "" ? "none" : [$leaf getName]}] at [expr {$leaf eq "" ? "-" : [eco_um $distance]}] um"
    if {$leaf eq "" || $distance > $eco_leaf_reach * $dbu} {
        error "eco_1_3: no free-running clock leaf with room within $eco_leaf_reach um of $name"
    }
    eco_take $clock_pin
    $clock_pin connect $leaf
    set line "clock   $name from leaf [$leaf getName], [expr {[llength [$leaf getITerms]] - 2}] sinks before, [eco_um $distance] um"
    puts "eco_1_3: $line"
    lappend report $line
    set ::eco_leaf $leaf

    set reset_pin [$inst findITerm RESET_B]
    lassign [eco_nearest_net $reset_nets [eco_centre $reset_pin] $eco_fanout] net distance
    eco_take $reset_pin
    $reset_pin connect $net
    lappend report "reset   $name from [$net getName] of $reset_source, [eco_um $distance] um"

    set enable_pin [$inst findITerm SCE]
    lassign [eco_nearest_net [dict keys $enables] [eco_centre $enable_pin] $eco_fanout] net distance
    eco_take $enable_pin
    $enable_pin connect $net
    lappend report "enable  $name from [$net getName], [eco_um $distance] um"

    # Join the chain of the clock where the flop adds the least wire,
    # after no flop that drives an output port
    set best ""
    set count [llength $scan_lines]
    for {set index 0} {$index < $count - 1} {incr index} {
        lassign [lindex $scan_lines $index] chain position previous
        lassign [lindex $scan_lines [expr {$index + 1}]] next_chain next_position next
        if {$next_chain != $chain || $chain ni $eco_scan_chains} {
            continue
        }
        set first [$block findInst $previous]
        set second [$block findInst $next]
        set output [$first findITerm Q]
        set input [$second findITerm SCD]
        if {[$output getNet] ne [$input getNet] || [llength [[$output getNet] getBTerms]] > 0} {
            continue
        }
        set cost [expr {[eco_distance [eco_centre $first] $place] + [eco_distance $place [eco_centre $second]]
            - [eco_distance [eco_centre $first] [eco_centre $second]]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco_1_3: no place in a scan chain for $name"
    }
    lassign [lindex $scan_lines $best] chain position previous
    lassign [lindex $scan_lines [expr {$best + 1}]] _ _ next
    set scan_in [$inst findITerm SCD]
    eco_take $scan_in
    $scan_in connect [[[$block findInst $previous] findITerm Q] getNet]
    set next_input [[$block findInst $next] findITerm SCD]
    eco_take $next_input
    $next_input connect [[$inst findITerm Q] getNet]
    set scan_lines [linsert $scan_lines [expr {$best + 1}] [list $chain 0 [$inst getName]]]
    set line "scan    $name in chain $chain after $previous, before $next, [eco_um $best_cost] um more wire"
    puts "eco_1_3: $line"
    lappend report $line
}
lappend report ""

# Give each tie cell that lost every load an input of an unused spare of its
# cluster from a tie that keeps others, so that no cell is left unconnected
set used_spares [dict values $mapped]
foreach net [lsort -unique $drained] {
    if {[llength [$net getITerms]] != 1} {
        continue
    }
    set tie [[$net getFirstOutput] getInst]
    regexp "^$spare_prefix\\d+_\\d+_" [$tie getName] cluster
    set moved ""
    foreach inst [$block getInsts] {
        if {$moved ne "" || ![string match $cluster* [$inst getName]] || $inst in $used_spares || [pfb_is_tie $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {![$iterm isInputSignal] || $other eq "NULL" || $other eq $net || [llength [$other getITerms]] < 3} {
                continue
            }
            set source [$other getFirstOutput]
            if {$source eq "NULL" || ![pfb_is_tie [$source getInst]]} {
                continue
            }
            $inst setDoNotTouch 0
            $other setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            set moved "[$inst getName]/[[$iterm getMTerm] getName] from [$other getName]"
            break
        }
    }
    if {$moved eq ""} {
        error "eco_1_3: tie net [$net getName] lost every load, and no unused spare of its cluster can take it"
    }
    set line "tie     [$net getName] keeps a load: $moved"
    puts "eco_1_3: $line"
    lappend report $line
}
lappend report ""

# Write the scan order with the new positions
set channel [open $::stage_out/$scan_order_file w]
set counts {}
foreach line $scan_lines {
    lassign $line chain position name
    dict incr counts $chain
    puts $channel "$chain [expr {[dict get $counts $chain] - 1}] $name"
}
close $channel
dict for {chain length} $counts {
    lappend report "chain $chain: $length flops"
}
lappend report ""

# Route the new branches; sound wires stay as they are. New nets keep to
# the branch layers where the router can, so that fewer masks change.
set ::eco_branch_nets {}
dict for {name gate} $gates {
    lappend ::eco_branch_nets [eco_odb_name $name]
}
pfb_hook eco_1_3_branches
global_route -end_incremental
detailed_route -output_drc $stage_out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Cure antennas on the new wires by layer changes alone: a diode would be
# a new cell on the base layers
set antennas [check_antennas -report_file $stage_out/antenna.rpt]
for {set pass 0} {$antennas > 0 && $pass < 3} {incr pass} {
    repair_antennas $route_diode_cell -jumper_only
    detailed_route -output_drc $stage_out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set antennas [check_antennas -report_file $stage_out/antenna.rpt]
}
set channel [open $stage_out/drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
pfb_gate router_violations $violations
pfb_gate antenna_violations $antennas

# Compare cells and wires with the released layout
set cells_after [eco_cells]
set wires_after [eco_wires]
set added 0
set moved 0
set removed 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
        lappend report "added   $name"
    } elseif {[dict get $cells_before $name] ne $cell} {
        incr moved
        lappend report "changed $name: [dict get $cells_before $name] to $cell"
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        incr removed
        lappend report "removed $name"
    }
}
pfb_gate cells_added $added
pfb_gate cells_changed $moved
pfb_gate cells_removed $removed
set rerouted {}
set layers {}
dict for {name shapes} $wires_after {
    set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {}}]
    if {$old eq $shapes} {
        continue
    }
    set kept 0
    foreach shape $old {
        if {$shape in $shapes} {
            incr kept
        }
    }
    set changed {}
    foreach shape $shapes {
        if {$shape ni $old} {
            dict incr layers "[lindex $shape 0] added"
            dict incr changed "+[lindex $shape 0]"
        }
    }
    foreach shape $old {
        if {$shape ni $shapes} {
            dict incr layers "[lindex $shape 0] removed"
            dict incr changed "-[lindex $shape 0]"
        }
    }
    lappend rerouted [format "routed  %-40s %5d shapes, %5d kept of %5d: %s" $name [llength $shapes] $kept [llength $old] \
        [lsort [dict keys $changed]]]
}
dict for {name shapes} $wires_before {
    if {![dict exists $wires_after $name]} {
        lappend rerouted [format "routed  %-40s wire removed" $name]
    }
}
lappend report "Nets whose wires changed: [llength $rerouted]" {*}$rerouted ""

# List the used spares and the changed nets for the picture of the change
set channel [open $stage_out/changed.txt w]
dict for {name inst} $mapped {
    puts $channel "used [$inst getName]"
}
foreach line $rerouted {
    if {![string match "*wire removed" $line]} {
        puts $channel "net [lindex $line 1]"
    }
}
close $channel
lappend report "Shapes by layer or via:"
foreach key [lsort [dict keys $layers]] {
    lappend report [format "  %-24s %5d" $key [dict get $layers $key]]
}
lappend report ""

# Time the result at every mode and corner with the extraction of sign-off
define_process_corner -ext_model_index 0 nominal
set tech [ord::get_db_tech]
set kept {}
dict for {layer ohms} $eco_via_resistance {
    set cut [$tech findLayer $layer]
    lappend kept $cut [$cut getResistance]
    $cut setResistance $ohms
}
extract_parasitics -ext_model_file $eco_rc_rules
write_spef $stage_out/nominal.spef
foreach {cut ohms} $kept {
    $cut setResistance $ohms
}
foreach corner $eco_corners {
    set source [open $stage_out/nominal.spef r]
    set target [open $stage_out/$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
            set line "*C_UNIT [dict get $eco_cap_scale $corner] PF"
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
        error "eco_1_3: no *C_UNIT 1 PF line in the extraction"
    }
    read_spef -name $corner $stage_out/$corner.spef
    file delete $stage_out/$corner.spef
}
file delete $stage_out/nominal.spef
foreach mode $eco_modes {
    set_mode $mode
}
foreach mode $eco_modes {
    foreach corner $eco_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) -spef $corner
    }
}
foreach mode $eco_modes {
    set_mode $mode
    read_sdc [file join [file dirname $::env(PFB_SDC)] ${top}_$mode.sdc]
    set_propagated_clock [all_clocks]
}
set_mode [lindex $eco_modes 0]

# Worst slack of every scene, and of the paths through the new cells and
# the clock leaf that gained a sink
proc eco_worst {args} {
    sta::redirect_string_begin
    report_checks {*}$args -group_path_count 1 -format slack_only -digits 3
    set text [sta::redirect_string_end]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value] && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}
set patch_pins {}
dict for {name inst} $mapped {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend patch_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set leaf_sinks {}
foreach iterm [$::eco_leaf getITerms] {
    if {[$iterm isInputSignal]} {
        lappend leaf_sinks [get_cells [[$iterm getInst] getName]]
    }
}
lappend report [format "%-6s %-5s %9s %9s %10s %10s %10s %10s" mode corner setup_ns hold_ns \
    patch_setup patch_hold leaf_setup leaf_hold]
set misses 0
foreach mode $eco_modes {
    foreach corner $eco_corners {
        set scene ${mode}_$corner
        set figures {}
        foreach delay {max min} aim [list $eco_setup_aim $eco_hold_aim] {
            foreach selection [list {} [list -through $patch_pins] [list -to $leaf_sinks] [list -from $leaf_sinks]] {
                set value [eco_worst -path_delay $delay -scenes $scene {*}$selection]
                lappend figures [expr {$value eq "" ? "-" : $value}]
            }
        }
        lassign $figures setup patch_setup leaf_in_setup leaf_out_setup hold patch_hold leaf_in_hold leaf_out_hold
        set leaf_setup [expr {min($leaf_in_setup eq "-" ? 99 : $leaf_in_setup, $leaf_out_setup eq "-" ? 99 : $leaf_out_setup)}]
        set leaf_hold [expr {min($leaf_in_hold eq "-" ? 99 : $leaf_in_hold, $leaf_out_hold eq "-" ? 99 : $leaf_out_hold)}]
        lappend report [format "%-6s %-5s %9s %9s %10s %10s %10s %10s" $mode $corner $setup $hold \
            $patch_setup $patch_hold $leaf_setup $leaf_hold]
        if {$setup < $eco_setup_aim} {
            incr misses
        }
        if {$hold < $eco_hold_aim} {
            incr misses
        }
    }
}
lappend report "" "Aims: setup $eco_setup_aim ns, hold $eco_hold_aim ns; scenes under an aim: $misses"
pfb_gate timing_aims_missed $misses

# Paths through the new cells at the slow and fast corners
foreach {scene delay} {func_slow max func_fast min} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -scenes $scene -through $patch_pins -format full_clock_expanded -digits 3
    lappend report [sta::redirect_string_end]
}

set channel [open $stage_out/eco.rpt w]
puts $channel [join $report \n]
close $channel
foreach line $report {
    puts "eco_1_3: $line"
}

pfb_check_supplies 1
pfb_write
