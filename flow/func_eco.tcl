# Functional ECO of the pfb block

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
pfb_open $::env(PFB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
array set scan_twin $scan_flop_pairs
set ::scan_masters {}
foreach {plain scan} $scan_flop_pairs {
    lappend ::scan_masters $scan
}

# List every cell with its master, place and orientation
proc eco_census {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# List the pins on each signal net
proc eco_connections {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# List the wire shapes of every routed signal net
proc eco_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set shapes {}
        foreach shape [pfb_wire_shapes $wire] {
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend shapes $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        dict set wires [$net getName] $shapes
    }
    return $wires
}

proc eco_um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

proc eco_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place of the cell or port that drives a net
proc eco_driver_place {net} {
    foreach bterm [$net getBTerms] {
        return [eco_centre $bterm]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "func_eco: net [$net getName] has no driver"
    }
    return [eco_centre [$driver getInst]]
}

# Record the released layout
set report [list "Functional ECO of $::env(PFB_TOP)" "" \
    "Released layout: $::env(PFB_IN)" "New netlist: $::env(PFB_ECO_NETLIST)" ""]
set released [eco_census]
set connections_before [eco_connections]
set wires_before [eco_wires]
puts "func_eco: released layout has [dict size $released] cells and [dict size $connections_before] signal nets"

# Take the function of the new netlist within an incremental routing
# session. The patch keeps every cell that still serves and adds the gates
# and registers that the change needs; the router's own command does it.
remove_fillers
global_route -start_incremental
set ::eco_netlist $::env(PFB_ECO_NETLIST)
set ::eco_patched 0
pfb_hook netlist_patch
if {!$::eco_patched} {
    error "func_eco: no netlist patch step ran"
}

# Sweep logic that drives nothing, and nets that connect nothing
set swept {}
proc eco_sweep {} {
    set block [ord::get_db_block]
    set sweeping 1
    while {$sweeping} {
        set sweeping 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getName] in [concat $::scan_masters [array names ::scan_twin]]} {
                continue
            }
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                incr outputs
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$outputs > 0 && $loads == 0} {
                lappend ::swept "[$inst getName] [$master getName]"
                odb::dbInst_destroy $inst
                set sweeping 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "func_eco: [llength $::swept] cells swept that drove nothing"
}
eco_sweep

# Find the registers that the change adds
set new_clock {}
set channel [open $::env(PFB_ECO_REGISTERS) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set new_clock [lindex $line 0] [lindex $line 1]
    } elseif {[string trim $line] ne ""} {
        error "func_eco: unparsed line of the new register list: $line"
    }
}
close $channel
set new_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [info exists scan_twin([[$inst getMaster] getName])]} {
        lappend new_flops $inst
    }
}
if {[llength $new_flops] != [dict size $new_clock]} {
    error "func_eco: [llength $new_flops] new flops in the layout, [dict size $new_clock] new registers in the netlist"
}
puts "func_eco: [llength $new_flops] new registers"

# Swap the new registers for scan flops, as the scan stage does
set swapped {}
foreach inst $new_flops {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_twin([[$inst getMaster] getName])] "${name}_scan_swap"]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    lappend swapped $scan_inst
}
set new_flops $swapped

# Place the new cells in free sites near their loads, every released cell held
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
while {[pfb_join_fences $released] > 0} {}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
pfb_check_placement func_eco

# Find the leaves of a tree that feeds a pin of the released registers:
# nets that drive that pin, reached back from the source through buffers alone
proc eco_leaves {pin_name source released} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $released [$inst getName]] || [[$inst getMaster] getName] ni $::scan_masters} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL" || [pfb_source_of $pin] ne $source || ($pin_name eq "CLK" && [pfb_clock_gate_of $pin] ne "")} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [pfb_is_repeater [$driver getInst]]} {
            dict set leaves [$net getName] [list $net [$driver getInst] [eco_region [$driver getInst]]]
        }
    }
    return $leaves
}

# Region of a tree's buffer: the regional root buffer above it, if any
proc eco_region {inst} {
    for {set step 0} {$step < 50} {incr step} {
        if {[string match clock_root_* [$inst getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL" || ![pfb_is_repeater [$driver getInst]]} {
            return ""
        }
        set inst [$driver getInst]
    }
    return ""
}

# Hang a pin of a new register on the nearest leaf that has room under the
# fanout limit, without rebuilding the tree
proc eco_hang {inst pin_name leaves} {
    set place [eco_centre $inst]

    # Keep to the region of the nearest released sink
    set nearest ""
    dict for {name leaf} $leaves {
        lassign $leaf net driver region
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] || [[$sink getMTerm] getSigType] eq "CLOCK"} {
                set distance [eco_distance $place [eco_centre [$sink getInst]]]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $region
                    set best $distance
                }
            }
        }
    }
    set home $nearest

    set nearest ""
    dict for {name leaf} $leaves {
        lassign $leaf net driver region
        if {$region ne $home || [llength [$net getITerms]] - 1 >= $::cts_cluster_size} {
            continue
        }
        set distance [eco_distance $place [eco_centre $driver]]
        if {$nearest eq "" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "func_eco: no leaf has room for [pfb_name $inst]/$pin_name"
    }
    set pin [$inst findITerm $pin_name]
    $pin disconnect
    $pin connect $nearest
    set region [expr {$home eq "" ? "" : ", region $home"}]
    return [format "%-7s %-44s leaf %s (%d sinks%s), driver %.1f um away" $pin_name [pfb_name $inst] \
        [$nearest getName] [expr {[llength [$nearest getITerms]] - 1}] $region \
        [expr {$best / double([[ord::get_db_block] getDefUnits])}]]
}

# Hang the new registers' clock, reset and scan enable on the trees of the
# released registers: the clock of the new netlist, the reset that the patch
# gave them, and the scan enable port
set tree_lines {}
set leaf_sets {}
foreach inst $new_flops {
    set sources [list CLK [list port [dict get $new_clock [pfb_name $inst]]] SCE {port scan_en}]
    if {[[$inst findITerm RESET_B] getNet] ne "NULL"} {
        lappend sources RESET_B [pfb_source_of [$inst findITerm RESET_B]]
    }
    foreach {pin_name source} $sources {
        if {![dict exists $leaf_sets "$pin_name $source"]} {
            dict set leaf_sets "$pin_name $source" [eco_leaves $pin_name $source $released]
            puts "func_eco: [dict size [dict get $leaf_sets "$pin_name $source"]] leaves of $source feed $pin_name pins"
        }
        lappend tree_lines [eco_hang $inst $pin_name [dict get $leaf_sets "$pin_name $source"]]
    }
}

# Read the released scan chains
set chains {}
set channel [open $::env(PFB_SCAN_ORDER) r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 3} {
        dict lappend chains [lindex $line 0] [lindex $line 2]
    } elseif {[string trim $line] ne ""} {
        error "func_eco: unparsed line of the scan order: $line"
    }
}
close $channel
set chain_before {}
dict for {chain names} $chains {
    dict set chain_before $chain [llength $names]
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set scan_flops [pfb_name $inst] $inst
    }
}
dict for {chain names} $chains {
    foreach name $names {
        if {![dict exists $scan_flops $name]} {
            error "func_eco: scan flop $name of chain $chain is not in the layout"
        }
    }
}

# Keep the net that brings each scan_in to its chain, before any rewiring
set port_nets {}
dict for {chain names} $chains {
    dict set port_nets $chain [[[dict get $scan_flops [lindex $names 0]] findITerm SCD] getNet]
}

# Take the chains of the new registers' clock
set clocks [lsort -unique [dict values $new_clock]]
if {[llength $clocks] != 1} {
    error "func_eco: new registers on [llength $clocks] clocks, $clocks"
}
proc eco_clock_port {pin} {
    while 1 {
        set source [pfb_source_of $pin]
        if {[lindex $source 0] ne "inst"} {
            return $source
        }
        set gate [[ord::get_db_block] findInst [lindex $source 1]]
        if {[[$gate getMaster] getName] ne $::cts_gate_cell} {
            return $source
        }
        set pin [$gate findITerm CLK]
    }
}
set same_clock {}
dict for {chain names} $chains {
    if {[eco_clock_port [[dict get $scan_flops [lindex $names 0]] findITerm CLK]] eq [list port $clocks]} {
        lappend same_clock $chain
    }
}
puts "func_eco: chains of $clocks: $same_clock"

# Tell whether a flop's output reaches an output port through repeaters
proc eco_drives_port {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    for {set step 0} {$step < 8 && [llength $nets] > 0} {incr step} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [pfb_is_repeater [$iterm getInst]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# First index of a run of count flops to move out of a chain, from its tail
# (direction -1) or its head (1), between its first and last flops. Neither
# the run's last flop nor the flop before it may drive an output port,
# because both get another scan load.
proc eco_group {names count direction} {
    set start [expr {$direction < 0 ? [llength $names] - 1 - $count : 1}]
    while {$start >= 1 && $start + $count <= [llength $names] - 1} {
        set before [dict get $::scan_flops [lindex $names [expr {$start - 1}]]]
        set last [dict get $::scan_flops [lindex $names [expr {$start + $count - 1}]]]
        if {![eco_drives_port $before] && ![eco_drives_port $last]} {
            return $start
        }
        incr start $direction
    }
    error "func_eco: no run of $count flops to move"
}

# Position in a chain, between its first and last flops, where a group of
# flops adds the least scan wire, after no flop that drives an output port,
# so that the ports' timing stays as released; returns the index to insert at
proc eco_insertion {names group} {
    set first [eco_centre [lindex $group 0]]
    set last [eco_centre [lindex $group end]]
    set best ""
    for {set index 1} {$index < [llength $names]} {incr index} {
        set before [dict get $::scan_flops [lindex $names [expr {$index - 1}]]]
        set after [dict get $::scan_flops [lindex $names $index]]
        set cost [expr {[eco_distance [eco_centre $before] $first] + [eco_distance $last [eco_centre $after]]
            - [eco_distance [eco_centre $before] [eco_centre $after]]}]
        if {($best eq "" || $cost < $best_cost) && ![eco_drives_port $before]} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "func_eco: no place in the chain for [llength $group] flops"
    }
    return [list $best $best_cost]
}

# Stitch the new registers into the chain where they add the least wire,
# between a chain's first and last flops: each takes the net that fed the
# scan input that it stands before, and feeds that pin from its own output
set centre {0 0}
foreach inst $new_flops {
    lassign [eco_centre $inst] x y
    set centre [list [expr {[lindex $centre 0] + $x}] [expr {[lindex $centre 1] + $y}]]
}
set centre [list [expr {[lindex $centre 0] / [llength $new_flops]}] [expr {[lindex $centre 1] / [llength $new_flops]}]]
set best_cost ""
foreach chain $same_clock {
    set pins {}
    foreach name [dict get $chains $chain] {
        lappend pins [[dict get $scan_flops $name] findITerm SCD]
    }
    lappend pins [[$block findInst "scan_out_gate_$chain"] findITerm A]
    set index -1
    foreach pin $pins {
        incr index
        if {$index == 0 || $index == [llength $pins] - 1
            || [eco_drives_port [dict get $scan_flops [lindex [dict get $chains $chain] [expr {$index - 1}]]]]
            || [eco_distance $centre [eco_centre [$pin getInst]]] > $eco_stitch_reach * $dbu} {
            continue
        }
        set from [eco_driver_place [$pin getNet]]
        set to [eco_centre [$pin getInst]]
        set tour {}
        set left $new_flops
        set here $from
        set length 0
        while {[llength $left] > 0} {
            set next ""
            foreach inst $left {
                set distance [eco_distance $here [eco_centre $inst]]
                if {$next eq "" || $distance < $step} {
                    set next $inst
                    set step $distance
                }
            }
            lappend tour $next
            incr length $step
            set here [eco_centre $next]
            set left [lsearch -all -inline -not -exact $left $next]
        }
        set cost [expr {$length + [eco_distance $here $to] - [eco_distance $from $to]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best_stitch [list $chain $index $pin $tour]
        }
    }
}
if {$best_cost eq ""} {
    error "func_eco: no scan flop within $eco_stitch_reach um of the new registers"
}
lassign $best_stitch chain index pin tour
set feed [$pin getNet]
foreach inst $tour {
    [$inst findITerm SCD] connect $feed
    set feed [[$inst findITerm Q] getNet]
}
$pin disconnect
$pin connect $feed
set names [dict get $chains $chain]
set stitched {}
foreach inst $tour {
    lappend stitched [pfb_name $inst]
    dict set scan_flops [pfb_name $inst] $inst
}
dict set chains $chain [concat [lrange $names 0 [expr {$index - 1}]] $stitched [lrange $names $index end]]
set at [expr {$index == [llength $names] ? "at its end" : "before [lindex $names $index]"}]
set scan_lines [list [format "New flops: %d stitched into chain %d %s, %.1f um of wire added" \
    [llength $tour] $chain $at [expr {$best_cost / double($dbu)}]]]

# Balance the chains of that clock again. Neighbouring chains end side by
# side at the south edge, so runs of flops pass from the tail of one chain to
# the next, or from the head of the next back, until the lengths differ by at
# most one, each run where it adds the least wire. Every chain keeps its
# first and last flops, so that no scan_in net changes its loads and every
# chain ends as released, and no flop that drives an output port gets
# another scan load.
set lengths {}
foreach chain $same_clock {
    lappend lengths [llength [dict get $chains $chain]]
}
set total [tcl::mathop::+ {*}$lengths]
set count [llength $same_clock]
set targets {}
foreach length $lengths {
    lappend targets [expr {$total / $count}]
}
set extra [expr {$total % $count}]
foreach position [lsort -integer -decreasing -indices $lengths] {
    if {$extra == 0} {
        break
    }
    lset targets $position [expr {[lindex $targets $position] + 1}]
    incr extra -1
}
set flow 0
for {set position 0} {$position < $count - 1} {incr position} {
    set flow [expr {$flow + [lindex $lengths $position] - [lindex $targets $position]}]
    set left [lindex $same_clock $position]
    set right [lindex $same_clock [expr {$position + 1}]]
    set left_names [dict get $chains $left]
    set right_names [dict get $chains $right]
    if {$flow > 0} {
        set start [eco_group $left_names $flow -1]
        set moved [lrange $left_names $start [expr {$start + $flow - 1}]]
        dict set chains $left [lreplace $left_names $start [expr {$start + $flow - 1}]]
        set into $right
    } elseif {$flow < 0} {
        set start [eco_group $right_names [expr {-$flow}] 1]
        set moved [lrange $right_names $start [expr {$start - $flow - 1}]]
        dict set chains $right [lreplace $right_names $start [expr {$start - $flow - 1}]]
        set into $left
    } else {
        continue
    }
    set from [expr {$into eq $right ? $left : $right}]
    set names [dict get $chains $into]
    lassign [eco_insertion $names [lmap name $moved {dict get $scan_flops $name}]] index cost
    dict set chains $into [concat [lrange $names 0 [expr {$index - 1}]] $moved [lrange $names $index end]]
    lappend scan_lines [format "Balance: %d flops from chain %d into chain %d before %s, %.1f um of wire added" \
        [llength $moved] $from $into [lindex $names $index] [expr {$cost / double($dbu)}]]
}

# End each chain on a flop with a reset that is no synchronizer's first
# stage, as the scan stage does, so that scan_out is known after a reset in
# function mode: the last such flop moves to the end
proc eco_can_end {inst} {
    set name [pfb_name $inst]
    if {[regexp {(^|\.)stage1_q} $name] && ![regexp {^u_pass\.} $name]} {
        return 0
    }
    set reset [pfb_source_of [$inst findITerm RESET_B]]
    if {$reset eq "" || ([lindex $reset 0] eq "inst"
        && [pfb_is_tie [[ord::get_db_block] findInst [lindex $reset 1]]])} {
        return 0
    }
    set data [pfb_source_of [$inst findITerm D]]
    if {[lindex $data 0] eq "port" && [string match *rst_n [lindex $data 1]]} {
        return 0
    }
    if {[lindex $data 0] eq "inst"} {
        set driver [[ord::get_db_block] findInst [lindex $data 1]]
        if {[[$driver getMaster] getName] in $::scan_masters
            && [eco_clock_port [$driver findITerm CLK]] ne [eco_clock_port [$inst findITerm CLK]]} {
            return 0
        }
    }
    return 1
}
foreach chain $same_clock {
    set names [dict get $chains $chain]
    for {set position [expr {[llength $names] - 1}]} {$position >= 0} {incr position -1} {
        if {[eco_can_end [dict get $scan_flops [lindex $names $position]]]} {
            break
        }
    }
    if {$position < 0} {
        error "func_eco: no flop of chain $chain can end it"
    }
    if {$position != [llength $names] - 1} {
        lappend scan_lines "End: chain $chain ends on [lindex $names $position], moved from [expr {[llength $names] - 1 - $position}] places before the end"
        dict set chains $chain [concat [lreplace $names $position $position] [list [lindex $names $position]]]
    }
}

# Wire every scan input and chain end whose source the balance changed. A
# chain's first flop takes the net that brought its scan_in to the chain.
set rewired 0
dict for {chain names} $chains {
    set source [list port "scan_in\[$chain\]"]
    set feed [dict get $port_nets $chain]
    foreach name $names {
        set inst [dict get $scan_flops $name]
        set pin [$inst findITerm SCD]
        if {[pfb_source_of $pin] ne $source} {
            $pin disconnect
            $pin connect $feed
            incr rewired
        }
        set source [list inst [$inst getName]]
        set feed [[$inst findITerm Q] getNet]
    }
    set pin [[$block findInst "scan_out_gate_$chain"] findITerm A]
    if {[pfb_source_of $pin] ne $source} {
        $pin disconnect
        $pin connect $feed
        incr rewired
    }
}
lappend scan_lines "Scan inputs and chain ends wired anew: $rewired"
set lengths {}
dict for {chain names} $chains {
    lappend lengths [format "chain %d %d (was %d)" $chain [llength $names] [dict get $chain_before $chain]]
}
lappend scan_lines "Lengths: [join $lengths {, }]"
foreach line $scan_lines {
    puts "func_eco: $line"
}
set channel [open $stage_out/$scan_order_file w]
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $channel [format "%d %d %s" $chain $position $name]
        incr position
    }
}
close $channel
eco_sweep

# Take the wires off every net whose pins changed, and route them again
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq [lsort $pins]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "func_eco: $touched nets changed their pins"
global_route -end_incremental

# Fill the rows again, then route in detail and cure antennas
filler_placement $route_fill_cells
global_connect
detailed_route -output_drc $stage_out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $stage_out/antenna.rpt]
for {set pass 0} {$antennas > 0 && $pass < 3} {incr pass} {
    repair_antennas $route_diode_cell -ratio_margin $route_antenna_margin
    detailed_route -output_drc $stage_out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set antennas [check_antennas -report_file $stage_out/antenna.rpt]
}
set channel [open $stage_out/drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
pfb_gate router_violations $violations
pfb_gate antenna_violations $antennas

# List the changes against the released layout
set final [eco_census]
set wires_after [eco_wires]
set counts {}
set lines {}
foreach kind {added removed resized moved} {
    dict set counts $kind logic 0
    dict set counts $kind fill 0
}
dict for {name cell} $final {
    lassign $cell master x y
    set kind [expr {$master in $route_fill_cells ? "fill" : "logic"}]
    if {![dict exists $released $name]} {
        dict set counts added $kind [expr {[dict get $counts added $kind] + 1}]
        if {$kind eq "logic"} {
            lappend lines [format "added   %-44s %-22s at %s %s um" $name $master [eco_um $x] [eco_um $y]]
        }
        continue
    }
    lassign [dict get $released $name] old_master old_x old_y
    if {$old_master ne $master} {
        dict set counts resized $kind [expr {[dict get $counts resized $kind] + 1}]
        lappend lines [format "resized %-44s %s to %s" $name $old_master $master]
    }
    if {$old_x != $x || $old_y != $y} {
        dict set counts moved $kind [expr {[dict get $counts moved $kind] + 1}]
        lappend lines [format "moved   %-44s by %s %s um" $name [eco_um [expr {$x - $old_x}]] [eco_um [expr {$y - $old_y}]]]
    }
}
dict for {name cell} $released {
    set kind [expr {[lindex $cell 0] in $route_fill_cells ? "fill" : "logic"}]
    if {![dict exists $final $name]} {
        dict set counts removed $kind [expr {[dict get $counts removed $kind] + 1}]
        lappend lines "removed $name [lindex $cell 0]"
    }
}
set rerouted 0
dict for {name shapes} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
        incr rerouted
    }
}
lappend report [format "%-28s %8s %8s" "" logic fill]
foreach kind {added removed resized moved} {
    lappend report [format "%-28s %8d %8d" "cells $kind" [dict get $counts $kind logic] [dict get $counts $kind fill]]
}
lappend report [format "%-28s %8d" "cells swept" [llength $swept]] \
    [format "%-28s %8d" "nets with other pins" $touched] [format "%-28s %8d" "nets routed anew" $rerouted] \
    "" {*}$scan_lines "" {*}[lsort $tree_lines] "" {*}$lines
set channel [open $stage_out/func_eco.rpt w]
puts $channel [join $report \n]
close $channel
puts "func_eco: logic cells added [dict get $counts added logic], removed [dict get $counts removed logic],\
    resized [dict get $counts resized logic], moved [dict get $counts moved logic]; $rerouted nets routed anew"
pfb_gate released_cells_moved [expr {[dict get $counts moved logic] + [dict get $counts resized logic]}]

# Check the layout
report_design_area
pfb_check_unconstrained
pfb_check_supplies 1
pfb_check_macros
pfb_write
