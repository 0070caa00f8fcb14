# Floorplan and scan check of the placed pfb block
#
# Run by the layout tool on the database in PFB_IN, with the flow's settings;
# reads the floorplan record in PFB_FLOOR_RECORD and the chain order in
# PFB_SCAN_ORDER.

source [file join [file dirname [info script]] .. flow open.tcl]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "check_floorplan: ok   $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr ::failures
    }
}

# Run one check; one that cannot run fails
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

read_db $::env(PFB_IN)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double($::dbu)}] }
set geometry [pfb_geometry]
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline: the die fixed in the level's settings or, until the level's RTL
# freeze, the die that its floorplan computed, at the level's ratio and
# utilization at the floorplan
proc read_record {file} {
    set channel [open $file r]
    set record [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 2} {
            dict set record [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    return $record
}
check outline {
    set record [read_record $::env(PFB_FLOOR_RECORD)]
    foreach key {die_width die_height cell_area macro_area} {
        if {![dict exists $record $key]} {
            error "no $key in the floorplan record"
        }
    }
    if {[llength $floor_die] == 2} {
        lassign $floor_die want_width want_height
        set source "fixed in the level's settings"
    } else {
        set want_width [dict get $record die_width]
        set want_height [dict get $record die_height]
        set source "computed by the floorplan"
    }
    verdict outline [expr {[$die dx] == round($want_width * $dbu) && [$die dy] == round($want_height * $dbu)}] \
        [format "die %.2f x %.2f um, %s %.2f x %.2f um" $die_width $die_height $source $want_width $want_height]
    set ratio [expr {$die_width / $die_height}]
    verdict outline_ratio [expr {abs($ratio - $floor_aspect) <= $check_aspect_tolerance}] \
        [format "die ratio %.4f, target %.4f within %.3f" $ratio $floor_aspect $check_aspect_tolerance]
    set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
    set utilization [expr {([dict get $record cell_area] + [dict get $record macro_area]) / $core_area}]
    verdict utilization [expr {abs($utilization - $floor_utilization) <= $check_utilization_tolerance}] \
        [format "%.2f%% of the core at the floorplan (%.0f um2 of cells after the scan swap and %.0f um2 of macros), target %.2f%%" \
            [expr {100 * $utilization}] [dict get $record cell_area] [dict get $record macro_area] [expr {100 * $floor_utilization}]]
}

# Keep-outs: corridor free of macros, of cells other than the pass-through
# banks and their repeaters, and of TopMetal1 straps; nothing on TopMetal2
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}
proc corridor_boxes {} {
    return [concat [list [dict get $::geometry strip]] [dict get $::geometry pockets]]
}
proc touches_pass {net} {
    foreach bterm [$net getBTerms] {
        if {[string match pass_* [$bterm getName]]} {
            return 1
        }
    }
    foreach other [$net getITerms] {
        if {[regexp {^u_pass\.} [pfb_name [$other getInst]]]} {
            return 1
        }
    }
    return 0
}
# A cell serves the pass-through if it is a bank flop, or a repeater or tie
# cell whose nets, clock nets included, reach a bank flop or pass-through port
# through repeaters. Fill cells and diodes do not count.
proc serves_pass {inst} {
    if {[regexp {^u_pass\.} [pfb_name $inst]]} {
        return 1
    }
    if {![pfb_is_repeater $inst] && ![pfb_is_tie $inst]} {
        return 0
    }
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] > 0 && [dict size $seen] < 200} {
        set queue [lassign $queue cell]
        dict set seen [$cell getName] 1
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[touches_pass $net]} {
                return 1
            }
            foreach other [$net getITerms] {
                set next [$other getInst]
                if {[pfb_is_repeater $next] && ![dict exists $seen [$next getName]]} {
                    lappend queue $next
                }
            }
        }
    }
    return 0
}
check keepouts {
    set macros 0
    set strangers {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach corridor [corridor_boxes] {
            if {[overlaps $box {*}$corridor]} {
                if {[[$inst getMaster] isBlock]} {
                    incr macros
                } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![serves_pass $inst]} {
                    lappend strangers [pfb_name $inst]
                }
                break
            }
        }
    }
    verdict corridor_macros [expr {$macros == 0}] "$macros macros in the corridor"
    verdict corridor_cells [expr {[llength $strangers] == 0}] \
        "[llength $strangers] cells in the corridor that serve no pass-through net [lrange $strangers 0 4]"
    set straps 0
    set top2 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "TopMetal2"} {
                    incr top2
                }
                if {$layer eq "TopMetal1"} {
                    foreach corridor [corridor_boxes] {
                        lassign $corridor x0 y0 x1 y1
                        if {[overlaps $box $x0 $y0 $x1 $y1]} {
                            incr straps
                            break
                        }
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [pfb_wire_shapes $wire] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                    incr top2
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr top2
                }
            }
        }
    }
    verdict corridor_straps [expr {$straps == 0}] "$straps TopMetal1 strap pieces over the corridor"
    verdict no_topmetal2 [expr {$top2 == 0}] "$top2 shapes on TopMetal2"
}

# Pins: sides, layers, and the pass-through order and x positions
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return $sides
}
proc pin_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}
check pins {
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set want ""
        if {[string match ddc_* $name]} { set want west }
        if {[string match chan_* $name]} { set want east }
        if {[string match pass_in_* $name]} { set want north }
        if {[string match pass_out_* $name]} { set want south }
        foreach pattern $check_south_ports {
            if {[string match $pattern $name]} { set want south }
        }
        set side [pin_side $bterm]
        set layer [pin_layer $bterm]
        if {$want eq "" || $side ne $want || $layer ni {Metal2 Metal3}} {
            lappend wrong "$name:$side:$layer"
        }
    }
    verdict pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge or layer [lrange $wrong 0 4]"

    set pass_in {}
    set pass_out {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[regsub {^pass_in_} $name {} key]} { lappend pass_in [list $key $x] }
        if {[regsub {^pass_out_} $name {} key]} { lappend pass_out [list $key $x] }
    }
    set pass_in [lsort -index 1 -integer $pass_in]
    set pass_out [lsort -index 1 -integer $pass_out]
    set same [expr {[llength $pass_in] == $floor_corridor_wires && $pass_in eq $pass_out}]
    set inside 1
    lassign [lindex [dict get $geometry pockets] 0] x0 y0 x1 y1
    foreach entry $pass_in {
        set x [um [lindex $entry 1]]
        if {$x < $x0 || $x > $x1} {
            set inside 0
        }
    }
    verdict pass_pins [expr {$same && $inside}] \
        "[llength $pass_in] pass_in and [llength $pass_out] pass_out pins, same order and x: $same, inside the corridor: $inside"
}

# Macro orientation: history pairs face a shared channel, coefficient banks face the MAC
proc pin_edge {inst} {
    set master [$inst getMaster]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box yMin] <= 0} { incr low }
                if {[$box yMax] >= [$master getHeight]} { incr high }
            }
        }
    }
    set bottom [expr {$low >= $high}]
    set orient [$inst getOrient]
    if {$orient in {MX R180}} {
        set bottom [expr {!$bottom}]
    } elseif {$orient ni {R0 MY}} {
        return sideways
    }
    return [expr {$bottom ? "south" : "north"}]
}
check macros {
    set bad {}
    set banks [dict create]
    set others {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[regexp {^u_(history|coef)\.g_bank\[([0-9]+)\]\.} [pfb_name $inst] -> store index] \
            && $master eq [expr {$store eq "history" ? $floor_history_master : $floor_coef_master}]} {
            dict set banks $store$index $inst
        } else {
            lappend others "[pfb_name $inst]:$master"
        }
    }
    verdict macro_masters [expr {[dict size $banks] == 10 && [llength $others] == 0}] \
        "[dict size $banks] banks found of 8 x $floor_history_master and 2 x $floor_coef_master, other macros: $others"
    foreach pair $floor_history_pairs {
        lassign $pair upper lower
        set a [dict get $banks history$upper]
        set b [dict get $banks history$lower]
        set facing [expr {[pin_edge $a] eq "south" && [pin_edge $b] eq "north" && [[$a getBBox] yMin] > [[$b getBBox] yMax]}]
        if {!$facing} {
            lappend bad "H$upper/H$lower"
        }
    }
    set north [dict get $banks coef0]
    set south [dict get $banks coef1]
    if {[pin_edge $north] ne "south" || abs([um [[$north getBBox] yMax]] - $core_ury) > 0.01} {
        lappend bad C0
    }
    if {$floor_arrangement eq "row"} {
        set placement "C1 south facing north"
        if {[pin_edge $south] ne "north" || abs([um [[$south getBBox] yMin]] - $core_lly) > 0.01} {
            lappend bad C1
        }
    } else {
        set placement "C1 below C0 facing north"
        if {[pin_edge $south] ne "north" || [[$south getBBox] yMax] >= [[$north getBBox] yMin] \
            || [[$south getBBox] xMin] != [[$north getBBox] xMin]} {
            lappend bad C1
        }
    }
    verdict macro_orientation [expr {[llength $bad] == 0}] "history pairs facing, C0 north facing south, $placement; wrong: $bad"
}

# Bank edges: the down-converter pins between banks, in the lane or the
# channel mouth that the settings name; the lane row's VDD edge clear of the
# banks' N-well; each SRAM's Metal1 obstruction widened by the margin
check bank_edges {
    set lane ""
    set macros {}
    foreach row [$block getRows] {
        if {[$row getName] eq "lane_row"} {
            set lane $row
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    # Pins that face a bank are blocked
    set facing {}
    set ddc_pins 0
    foreach bterm [$block getBTerms] {
        if {![string match ddc_* [$bterm getName]]} {
            continue
        }
        incr ddc_pins
        set pin [$bterm getBBox]
        foreach inst $macros {
            set bank [$inst getBBox]
            if {[$pin yMax] > [$bank yMin] && [$pin yMin] < [$bank yMax]} {
                lappend facing [$bterm getName]
                break
            }
        }
    }
    set entry [expr {$lane ne "" ? "lane" : "mouth"}]
    verdict ddc_entry [expr {$ddc_pins > 0 && [llength $facing] == 0 && $entry eq $floor_ddc_entry}] \
        "$ddc_pins down-converter pins, [llength $facing] facing a bank [lrange $facing 0 4]; entry $entry, settings $floor_ddc_entry"

    if {$floor_ddc_entry eq "lane"} {
        if {$lane eq ""} {
            error "no lane row"
        }
        set box [$lane getBBox]
        set vdd_top [expr {[$lane getOrient] eq "R0"}]
        set clearance 1e9
        foreach inst $macros {
            set bank [$inst getBBox]
            if {[$bank xMax] <= [$box xMin] || [$bank xMin] >= [$box xMax]} {
                continue
            }
            if {$vdd_top && [$bank yMin] >= [$box yMax]} {
                set clearance [expr {min($clearance, [um [expr {[$bank yMin] - [$box yMax]}]])}]
            } elseif {!$vdd_top && [$bank yMax] <= [$box yMin]} {
                set clearance [expr {min($clearance, [um [expr {[$box yMin] - [$bank yMax]}]])}]
            }
        }
        verdict lane_well [expr {$clearance >= $floor_lane_well_clearance - 1e-6}] \
            [format "lane row %s, VDD edge %.2f um from a bank (at least %.2f)" [$lane getOrient] $clearance $floor_lane_well_clearance]
    }

    set margin [expr {round($floor_macro_metal1_margin * $dbu)}]
    set bare {}
    foreach inst $macros {
        set bank [$inst getBBox]
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] eq "Metal1" \
                && [$shape xMin] <= [$bank xMin] - $margin && [$shape yMin] <= [$bank yMin] - $margin \
                && [$shape xMax] >= [$bank xMax] + $margin && [$shape yMax] >= [$bank yMax] + $margin} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend bare [pfb_name $inst]
        }
    }
    verdict macro_metal1 [expr {[llength $macros] > 0 && [llength $bare] == 0}] \
        [format "%d of %d SRAMs without a Metal1 obstruction %.2f um beyond their edges %s" \
            [llength $bare] [llength $macros] $floor_macro_metal1_margin [lrange $bare 0 2]]
}

# Routing layers for signals
check layers {
    set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
    set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
    verdict signal_layers [expr {"$low-$high" eq "Metal1-Metal5" && $flow_signal_layers eq "Metal1-Metal5"}] \
        "database $low-$high, settings $flow_signal_layers"
}

# Pass-through banks near their pins
check pass_reach {
    set worst 0.0
    set lost 0
    foreach inst [$block getInsts] {
        set name [pfb_name $inst]
        if {[$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        if {[regexp {^u_pass\.stage1_} $name]} {
            set bterm [pfb_port_of [$inst findITerm D] in pass_*]
        } elseif {[regexp {^u_pass\.stage2_} $name]} {
            set bterm [pfb_port_of [$inst findITerm Q] out pass_*]
        } else {
            continue
        }
        if {$bterm eq ""} {
            incr lost
            continue
        }
        set pin [$bterm getBBox]
        set box [$inst getBBox]
        set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) \
            + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
        set worst [expr {max($worst, $distance)}]
    }
    set limit [expr {$check_pass_reach * (1 + $check_pass_reach_tolerance)}]
    verdict pass_reach [expr {$lost == 0 && $worst <= $limit}] \
        [format "farthest pass-through flop %.1f um from its pin (about %.0f um, up to %.0f), %d not traced" $worst $check_pass_reach $limit $lost]
}

# A spare is in use once an input leaves the tie cells or an output has a
# load. Only unused spares are exempt from the scan checks.
proc spare_cluster {inst} {
    if {[regexp "^$::spare_prefix\\d+_\\d+" [$inst getName] cluster]} {
        return $cluster
    }
    return ""
}
proc spare_tie_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [pfb_is_tie [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT" && [spare_tie_of $net] eq ""} {
            return 1
        }
        if {[$mterm getIoType] eq "OUTPUT" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 1
        }
    }
    return 0
}

# Find a chain flop by its name in the order file
proc chain_flop {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    return $inst
}

# Scan chains, once stitched: eight, clocks not mixed, balanced, no chain
# ending on a synchronizer's first stage, and wired as the order file says
check scan {
    set order_file $::env(PFB_SCAN_ORDER)
    set channel [open $order_file r]
    set chains [dict create]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3} {
            dict lappend chains [lindex $line 0] [lindex $line 2]
        }
    }
    close $channel
    verdict scan_count [expr {[dict size $chains] == $scan_chains}] "[dict size $chains] chains"

    # Read clocks from the constraints
    foreach lib [concat $kit_cell_lib($place_slow_corner) $kit_memory_lib($place_slow_corner)] {
        read_liberty $lib
    }
    read_sdc $::env(PFB_SDC)
    set test_flops [dict create]
    foreach cell [all_registers -cells -clock $scan_test_clock] {
        dict set test_flops [string map {\\ "" / .} [get_full_name $cell]] 1
    }
    set mixed 0
    set lengths {}
    set broken 0
    set bad_ends {}
    set listed [dict create]
    dict for {k members} $chains {
        foreach name $members {
            dict set listed $name 1
            if {[dict exists $test_flops $name] != ($k == 0)} {
                incr mixed
            }
        }
        if {$k > 0} {
            lappend lengths [llength $members]
        }
        set last [lindex $members end]
        if {[regexp {(^|\.)stage1_q} $last] && ![regexp {^u_pass\.} $last]} {
            lappend bad_ends $last
        }

        # Follow the wiring from scan_in to scan_out, through repair buffers
        set source [list port "scan_in\[$k\]"]
        set wired 1
        foreach name $members {
            set inst [chain_flop $name]
            if {$inst eq "NULL" || [pfb_source_of [$inst findITerm SCD]] ne $source} {
                set wired 0
                break
            }
            set source [list inst [$inst getName]]
        }
        # The last flop reaches scan_out through its gate, opened by scan_en
        set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
        set gate [$block findInst "scan_out_gate_$k"]
        if {$gate eq "NULL"} {
            set wired 0
        } elseif {$wired} {
            if {[pfb_net_source $out_net] ne [list inst [$gate getName]]} {
                set wired 0
            }
            if {[pfb_source_of [$gate findITerm A]] ne $source} {
                set wired 0
            }
            if {[pfb_source_of [$gate findITerm B]] ne [list port scan_en]} {
                set wired 0
            }
        }
        if {!$wired} {
            incr broken
        }
    }
    verdict scan_clocks [expr {$mixed == 0}] "$mixed flops on a chain of the other clock"
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    verdict scan_balance [expr {$spread >= 0 && $spread <= 1}] "core chain lengths $lengths"
    verdict scan_ends [expr {[llength $bad_ends] == 0}] "chains ending on a first synchronizer stage: [llength $bad_ends] $bad_ends"
    verdict scan_wiring [expr {$broken == 0}] "$broken chains not wired as listed"

    # Find scan flops on no chain, unused spares aside
    set missing {}
    set spares 0
    set used_spares {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set spare [string match $spare_prefix* [$inst getName]]
        if {$spare && [spare_in_use $inst]} {
            lappend used_spares $inst
        }
        if {[dict exists $listed [pfb_name $inst]]} {
            continue
        }
        if {$spare && ![spare_in_use $inst]} {
            incr spares
        } else {
            lappend missing [pfb_name $inst]
        }
    }
    verdict scan_cover [expr {[llength $missing] == 0}] \
        "[llength $missing] scan flops on no chain ([lrange $missing 0 4]), [llength $used_spares] spare flops in use, $spares unused spare flops left off"

    # Trace the scan enable of every chain flop to scan_en
    set unenabled {}
    dict for {name _} $listed {
        set inst [chain_flop $name]
        if {$inst eq "NULL" || [pfb_source_of [$inst findITerm SCE]] ne [list port scan_en]} {
            lappend unenabled $name
        }
    }
    verdict scan_enables [expr {[dict size $listed] > 0 && [llength $unenabled] == 0}] \
        "[llength $unenabled] of [dict size $listed] chain flops without scan_en on SCE ([lrange $unenabled 0 4])"

    # Compare the reset of each spare flop in use with those of the other
    # flops of its module, which its output net's name gives. Theirs come
    # after the test mode bypass, and a spare's must too.
    set strays {}
    foreach inst $used_spares {
        set source [pfb_source_of [$inst findITerm RESET_B]]
        set tied [expr {[lindex $source 0] eq "inst" && [pfb_is_tie [$block findInst [lindex $source 1]]]}]
        set output [[$inst findITerm Q] getNet]
        set module ""
        if {$output ne "NULL"} {
            regexp {^(.+)\.[^.]+$} [string map {\\ ""} [$output getName]] -> module
        }
        set shared 0
        if {$module ne "" && $source ne "" && !$tied} {
            foreach other [$block getInsts] {
                set reset [$other findITerm RESET_B]
                if {$reset ne "NULL" && [string match $module.* [pfb_name $other]] && [pfb_source_of $reset] eq $source} {
                    set shared 1
                    break
                }
            }
        }
        if {!$shared} {
            lappend strays "[$inst getName]:$module"
        }
    }
    verdict spare_flop_resets [expr {[llength $strays] == 0}] \
        "[llength $strays] of [llength $used_spares] spare flops in use without the reset of their module ([lrange $strays 0 4])"
}

# Spare cells: a complete cluster in each tile of the grid, placed and fixed
# in its tile, each unused spare tied within its cluster, and every open row
# within reach of a cluster
check spares {
    set grid_x0 [dict get $geometry column_east]
    set columns [expr {int(ceil(($core_urx - $grid_x0) / $spare_pitch - 1e-9))}]
    set tile_rows [expr {int(ceil(($core_ury - $core_lly) / $spare_pitch - 1e-9))}]
    set tile_width [expr {($core_urx - $grid_x0) / $columns}]
    set tile_height [expr {($core_ury - $core_lly) / $tile_rows}]

    # Expect the mix and one tie cell for each full fanout of its inputs
    set expected [dict create]
    set inputs 0
    foreach {master_name count} $spare_mix {
        dict incr expected $master_name $count
        foreach mterm [[$db findMaster $master_name] getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs $count
            }
        }
    }
    dict incr expected $spare_tie_cell [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

    # Gather the spares by cluster
    set clusters [dict create]
    set members [dict create]
    set loose 0
    set unfixed 0
    set stock 0
    set used 0
    set taken [dict create]
    set tied_away {}
    set open_inputs 0
    set crowded 0
    foreach inst [$block getInsts] {
        if {![string match $spare_prefix* [$inst getName]]} {
            continue
        }
        set cluster [spare_cluster $inst]
        if {$cluster eq ""} {
            incr loose
            continue
        }
        set master_name [[$inst getMaster] getName]
        dict set clusters $cluster count $master_name [expr {[dict exists $clusters $cluster count $master_name] \
            ? [dict get $clusters $cluster count $master_name] + 1 : 1}]
        dict lappend members $cluster $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            incr unfixed
        }
        if {[dict exists $spare_mix $master_name]} {
            incr stock
            if {[spare_in_use $inst]} {
                incr used
                dict lappend taken $cluster [string range [$inst getName] [string length $cluster]+1 end]
            }
        }
        if {[pfb_is_tie $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                    && [llength [[$iterm getNet] getITerms]] - 1 > $spare_tie_fanout} {
                    incr crowded
                }
            }
            continue
        }

        # Check that tied inputs stay within the cluster
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open_inputs
                continue
            }
            set tie [spare_tie_of $net]
            if {$tie ne "" && [spare_cluster $tie] ne $cluster} {
                lappend tied_away [$inst getName]
            }
        }
    }

    # Compare each tile with its cluster
    set missing {}
    set incomplete {}
    set off_tile {}
    set centres {}
    set tiles {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $tile_rows} {incr j} {
            set cluster "$spare_prefix${i}_$j"
            lappend tiles $cluster
            if {![dict exists $clusters $cluster]} {
                lappend missing $cluster
                continue
            }
            if {[lsort -stride 2 [dict get $clusters $cluster count]] ne [lsort -stride 2 $expected]} {
                lappend incomplete $cluster
            }
            set x0 1e9
            set y0 1e9
            set x1 -1e9
            set y1 -1e9
            foreach inst [dict get $members $cluster] {
                set box [$inst getBBox]
                set x0 [expr {min($x0, [um [$box xMin]])}]
                set y0 [expr {min($y0, [um [$box yMin]])}]
                set x1 [expr {max($x1, [um [$box xMax]])}]
                set y1 [expr {max($y1, [um [$box yMax]])}]
            }
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {($y0 + $y1) / 2.0}]
            lappend centres [list $x $y]
            set tile_x0 [expr {$grid_x0 + $i * $tile_width}]
            set tile_y0 [expr {$core_lly + $j * $tile_height}]
            if {$x < $tile_x0 || $x >= $tile_x0 + $tile_width || $y < $tile_y0 || $y >= $tile_y0 + $tile_height} {
                lappend off_tile $cluster
            }
            dict unset clusters $cluster
        }
    }
    set strays [dict keys $clusters]

    # Tabulate the free cells of each kind by cluster, and those in use
    set header [format "%-10s" cluster]
    foreach master_name [dict keys $spare_mix] {
        regsub {_[0-9]+$} [string map {sg13g2_ ""} $master_name] "" kind
        append header [format " %7s" $kind]
    }
    set lines [list "$header  in use"]
    set totals [dict create]
    foreach cluster [concat $tiles $strays] {
        set line [format "%-10s" $cluster]
        if {![dict exists $members $cluster]} {
            lappend lines "$line  missing"
            continue
        }
        set free [dict create]
        foreach inst [dict get $members $cluster] {
            set master_name [[$inst getMaster] getName]
            if {[dict exists $spare_mix $master_name] && ![spare_in_use $inst]} {
                dict incr free $master_name
            }
        }
        foreach master_name [dict keys $spare_mix] {
            set count [expr {[dict exists $free $master_name] ? [dict get $free $master_name] : 0}]
            dict incr totals $master_name $count
            append line [format " %7d" $count]
        }
        lappend lines "$line  [expr {[dict exists $taken $cluster] ? [lsort [dict get $taken $cluster]] : "-"}]"
    }
    set line [format "%-10s" total]
    foreach master_name [dict keys $spare_mix] {
        append line [format " %7d" [expr {[dict exists $totals $master_name] ? [dict get $totals $master_name] : 0}]]
    }
    lappend lines "$line  $used" "" "[expr {$stock - $used}] of $stock spare cells free, $used in use"
    set report [open $stage_out/spares_left.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]

    verdict spare_clusters [expr {[llength $missing] == 0 && [llength $incomplete] == 0 && [llength $strays] == 0 && $loose == 0}] \
        [format "%d of %d tiles (%d x %d of %.1f x %.1f um) hold a complete cluster, missing (%s), incomplete (%s), off the grid (%s)" \
            [expr {$columns * $tile_rows - [llength $missing] - [llength $incomplete]}] [expr {$columns * $tile_rows}] \
            $columns $tile_rows $tile_width $tile_height $missing $incomplete [concat $strays [expr {$loose ? "$loose unnamed" : ""}]]]
    verdict spare_places [expr {[llength $off_tile] == 0 && $unfixed == 0}] \
        "[llength $off_tile] clusters outside their tile ([lrange $off_tile 0 4]), $unfixed spares not fixed"
    verdict spare_ties [expr {[llength $tied_away] == 0 && $open_inputs == 0 && $crowded == 0}] \
        "[llength $tied_away] spares tied outside their cluster ([lrange $tied_away 0 4]), $open_inputs open inputs,\
 $crowded tie cells over $spare_tie_fanout loads, $used of $stock spares in use"

    # Measure the reach from every 4.8 um of each open row's centre line, ends
    # included, to the nearest cluster centre along x and y
    set keepouts [concat [list [dict get $geometry strip]] [dict get $geometry pockets]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    lassign [dict get $geometry strip] strip_x0 strip_y0 strip_x1 strip_y1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] > 0 && (abs([um [$box xMax]] - $strip_x0) < 1e-3 || abs([um [$box xMin]] - $strip_x1) < 1e-3)} {
            continue
        }
        lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set farthest 0.0
    set farthest_at {0 0}
    set points 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set row_x0 [um [$box xMin]]
        set row_x1 [um [$box xMax]]
        set samples {}
        for {set x $row_x0} {$x < $row_x1} {set x [expr {$x + 4.8}]} {
            lappend samples $x
        }
        lappend samples $row_x1
        foreach x $samples {
            set kept 0
            foreach area $keepouts {
                if {[inside $x $y $area]} {
                    set kept 1
                    break
                }
            }
            if {$kept} {
                continue
            }
            incr points
            set nearest 1e9
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_at [list $x $y]
            }
        }
    }
    if {[llength $centres] == 0} {
        verdict spare_reach 0 "no cluster to reach"
    } else {
        verdict spare_reach [expr {$points > 0 && $farthest <= $spare_reach}] \
            [format "farthest of %d row points %.1f um from a cluster at (%.1f, %.1f), up to %.1f um" \
                $points $farthest {*}$farthest_at $spare_reach]
    }
}

if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
