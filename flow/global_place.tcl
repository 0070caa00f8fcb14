# Global placement and scan stitching of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)
pfb_model_macro_lead

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
pfb_hook global_place

# Place each pass-through bank in columns beside its pins, in pin order, so
# that every bit runs straight down the corridor
proc place_bank {pattern direction pocket from_top} {
    set dbu $::dbu
    set entries {}
    set width 0
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [pfb_name $inst]]} {
            continue
        }
        set bterm [pfb_port_of [$inst findITerm [expr {$direction eq "in" ? "D" : "Q"}]] $direction pass_*]
        if {$bterm eq ""} {
            error "place: [pfb_name $inst] reaches no port"
        }
        set box [$bterm getBBox]
        lappend entries [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set entries [lsort -integer -index 1 $entries]
    lassign $pocket x0 y0 x1 y1
    set rows {}
    set low [expr {round($x0 * $dbu)}]
    set high [expr {round($x1 * $dbu)}]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu) && [$box xMin] < $high && [$box xMax] > $low} {
            lappend rows [list $row [$box yMin]]
            set low [expr {max($low, [$box xMin])}]
            set high [expr {min($high, [$box xMax])}]
        }
    }
    set rows [lsort -integer -index 1 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]
    set columns [expr {($high - $low) / $width}]
    set per_column [expr {int(ceil([llength $entries] / double($columns)))}]
    if {$per_column > [llength $rows]} {
        error "place: pocket of [llength $rows] rows too small for [llength $entries] flops"
    }
    set site [[[lindex $rows 0 0] getSite] getWidth]
    set origin [[[lindex $rows 0 0] getBBox] xMin]
    set left [expr {$low + ($high - $low - $columns * $width) / 2}]
    set left [expr {$origin + ($left - $origin + $site - 1) / $site * $site}]
    set k 0
    foreach entry $entries {
        set row [lindex $rows [expr {$k % $per_column}] 0]
        set inst [lindex $entry 0]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$left + ($k / $per_column) * $width}] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr k
    }
    puts "place: $k flops of $pattern in $columns columns of up to $per_column"
}
set pockets [lsort -real -index 1 [dict get [pfb_geometry] pockets]]
place_bank {^u_pass\.stage1_} in [lindex $pockets 1] 1
place_bank {^u_pass\.stage2_} out [lindex $pockets 0] 0

# Place once to learn where the flops lie, and let the buffers that the
# placer added for the banks into their channel
set place_routing [expr {$place_routability ? "-routability_driven" : ""}]
set place_resize [expr {$place_keep_resize ne "" ? [list -keep_resize_below_overflow $place_keep_resize] : ""}]
global_placement -timing_driven {*}$place_routing {*}$place_resize -density $place_density
while {[set joined [pfb_join_fences]] > 0} {
    puts "place: $joined cells joined their loads' fence"
}

# Sort the scan flops by clock. Spare flops stay off the chains, because
# their clock is tied off and they would stop the shift.
set scan_masters {}
foreach {plain scan} $scan_flop_pairs {
    lappend scan_masters $scan
}
set test_flops {}
foreach cell [all_registers -cells -clock $scan_test_clock] {
    dict set test_flops [string map {\\ "" / .} [get_full_name $cell]] 1
}
set clocked_flops {}
foreach cell [all_registers -cells -clock [all_clocks]] {
    dict set clocked_flops [string map {\\ "" / .} [get_full_name $cell]] 1
}
set test_chain {}
set core_flops {}
set unclocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    if {![dict exists $clocked_flops [pfb_name $inst]]} {
        puts "scan: [pfb_name $inst] has no clock"
        incr unclocked
    }
    if {[dict exists $test_flops [pfb_name $inst]]} {
        lappend test_chain $inst
    } else {
        lappend core_flops $inst
    }
}
pfb_gate unclocked_flops $unclocked

# Mark first synchronizer stages: named so, or loaded from a flop of the
# other clock or from a reset port
proc first_stage {inst} {
    set name [pfb_name $inst]
    if {[regexp {(^|\.)stage1_q} $name] && ![regexp {^u_pass\.} $name]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match *rst_n [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] in $::scan_masters} {
            set mine [dict exists $::test_flops [pfb_name $inst]]
            set theirs [dict exists $::test_flops [pfb_name $driver]]
            if {$mine != $theirs} {
                return 1
            }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by bands of rows, alternately west to east and east to west,
# so that no scan wire runs the length of a channel
proc by_bands {entries downward} {
    set band [expr {round($::scan_band_height * $::dbu)}]
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        set order [concat $order $row]
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A flop whose reset pin is tied off, also through buffers and inverters that
# repair put on the constant net, has no reset
proc no_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 1
    }
    set net [$reset getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Order one chain: up the west half, down the east half, so that both ends lie south
proc order_chain {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set west [by_bands [lrange $by_x 0 [expr {$half - 1}]] 0]
    set east [by_bands [lrange $by_x $half end] 1]
    set order [lmap entry [concat $west $east] {lindex $entry 0}]

    # End the chain on a flop with a reset that is no synchronizer's first
    # stage, so that scan_out is known after a reset in function mode
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        set inst [lindex $order $i]
        if {![first_stage $inst] && ![no_reset $inst]} {
            break
        }
    }
    if {$i < 0} {
        error "scan: no flop of a chain can end it"
    }
    if {$i != $last} {
        set keep [lindex $order $i]
        set order [lreplace $order $i $i]
        lappend order $keep
    }
    return $order
}

# Split the core flops into balanced chains in vertical strips
set chains [list [order_chain $test_chain]]
set core_sorted [lmap entry [lsort -integer -index 1 [lmap inst $core_flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
set core_chains [expr {$scan_chains - 1}]
set total [llength $core_sorted]
for {set k 0} {$k < $core_chains} {incr k} {
    set first [expr {$k * $total / $core_chains}]
    set last [expr {($k + 1) * $total / $core_chains - 1}]
    lappend chains [order_chain [lrange $core_sorted $first $last]]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch: scan_in to SCD, Q to the next SCD, the last Q through a gate to scan_out
set order_file [open $stage_out/$scan_order_file w]
set net_index 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set previous [port_net "scan_in\[$k\]"]
    set position 0
    foreach inst [lindex $chains $k] {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[incr net_index]"]
            $q connect $previous
        }
        puts $order_file [format "%d %d %s" $k $position [pfb_name $inst]]
        incr position
    }

    # Drop the tie cell that held scan_out low, and hang the port on the last Q
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {![pfb_is_tie $driver]} {
                error "scan: scan_out\[$k\] is driven by [pfb_name $driver], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        $out_port disconnect
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    # Gate the chain's end with scan_en, so that scan_out stays low in
    # function mode and its pin does not toggle with the last flop
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$k"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set out_net [odb::dbNet_create $block "scan_out_net_$k"]
    [$gate findITerm X] connect $out_net
    $out_port connect $out_net
    set pin_box [$out_port getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 5 * $dbu}]
    $gate setPlacementStatus PLACED
    puts [format "scan: chain %d has %d flops, ends on %s" $k $position [pfb_name [lindex $chains $k end]]]
}
close $order_file

# Join the new gates to the supplies
global_connect

# Place again with the chains in, without new buffers, which would stand
# outside the fences of their loads
global_placement -timing_driven {*}$place_routing -incremental -density $place_density -keep_resize_below_overflow 0

# Keep other logic out of the corridor
pfb_clear_corridor

pfb_check_unconstrained
pfb_check_supplies
pfb_check_macros
pfb_write
