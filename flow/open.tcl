# Database loading and stage checks shared by the layout stages

source [file join [file dirname [info script]] settings.tcl]
source $::env(PFB_KIT)

set ::stage_out $::env(PFB_OUT)
set ::pfb_flow_dir [file dirname [file normalize [info script]]]
set ::stage_gates {}
file mkdir $::stage_out
set_thread_count $::flow_threads

proc pfb_hook {name} {
    set hook $::env(PFB_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}

# Open a netlist or database; with corners, each gets its own libraries
proc pfb_open {source {corners {}}} {
    global kit_tech_lef kit_cell_lef kit_memory_lef kit_cell_lib kit_memory_lib kit_set_rc

    # Read views and the design
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_lef $kit_tech_lef
        read_lef $kit_cell_lef
        foreach lef $kit_memory_lef {
            read_lef $lef
        }
    }
    if {[llength $corners] > 0} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat [list $kit_cell_lib($corner)] $kit_memory_lib($corner)] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        read_liberty $kit_cell_lib($::place_slow_corner)
        foreach lib $kit_memory_lib($::place_slow_corner) {
            read_liberty $lib
        }
    }
    if {[file extension $source] ne ".odb"} {
        read_verilog $source
        link_design $::env(PFB_TOP)
    }

    # Read the constraints and count objects that they miss
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(PFB_SDC)} error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error $error
    }
    set unmatched 0
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches no|no objects} $line]} {
            incr unmatched
        }
    }
    pfb_gate sdc_unmatched_objects $unmatched

    # Wire values; derates and uncertainty come from the constraints
    source $kit_set_rc
    pfb_hook constraints
}

# Record one gate figure; the CI target fails on any that is not zero
proc pfb_gate {name value} {
    puts "gate: $name $value"
    lappend ::stage_gates $name $value
    set channel [open $::stage_out/gates.rpt w]
    foreach {gate figure} $::stage_gates {
        puts $channel "$gate $figure"
    }
    close $channel
}

proc pfb_check_unconstrained {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    # The timer writes the singular for one endpoint ("There is 1
    # unconstrained endpoint"); a message that names unconstrained endpoints
    # but matches neither form stops the stage.
    set count 0
    if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?\M} $messages -> count]
        && [regexp -nocase {unconstrained} $messages]} {
        error "pfb_check_unconstrained: no count in the timer's message: $messages"
    }
    if {$count > 0} {
        report_checks -unconstrained -format end -group_path_count 20
    }
    pfb_gate unconstrained_endpoints $count
}

proc pfb_check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            puts "macro: $name is not placed"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "macro: $name lies outside the die"
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            puts "macro: $name is off the manufacturing grid"
            incr faults
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "macro: [$first getName] overlaps [$second getName]"
                incr faults
            }
        }
    }
    pfb_gate macro_faults $faults
}

# Supply pins left off the grid's nets after global_connect, and grid
# connectivity: of the wires alone until the cells stand in their rows
proc pfb_check_supplies {{cells_legal 0}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $::flow_supply_nets} {
                incr open
                if {$open <= 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
    pfb_gate unconnected_supply_pins $open
    set options [expr {$cells_legal ? {} : {-floorplanning}}]
    set failed 0
    foreach net $::flow_supply_nets {
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts "supply: check_power_grid -net $net: $message"
            incr failed
        }
    }
    pfb_gate power_grid_faults $failed
}

proc pfb_write {} {
    set top $::env(PFB_TOP)
    write_db $::stage_out/$top.odb.new
    write_def $::stage_out/$top.def
    write_verilog $::stage_out/$top.v
    file rename -force $::stage_out/$top.odb.new $::stage_out/$top.odb
}

# Instance name without escapes, with levels joined by dots
proc pfb_name {inst} {
    return [string map {\\ "" / .} [$inst getName]]
}

# Floorplan geometry found in the database: history column, corridor strip
# and pass-through pockets, in microns
proc pfb_geometry {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set geometry [dict create core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
        [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
    set column_east 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::floor_history_master} {
            set column_east [expr {max($column_east, [[$inst getBBox] xMax] / double($dbu))}]
        }
    }
    dict set geometry column_east $column_east
    set pockets {}
    set pin_rows {}
    foreach region [$block getRegions] {
        if {[string match pass_* [$region getName]]} {
            foreach box [$region getBoundaries] {
                set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                if {[string match *_pins [$region getName]]} {
                    lappend pin_rows $area
                } else {
                    lappend pockets $area
                }
            }
        }
    }
    dict set geometry pockets $pockets
    dict set geometry pin_rows $pin_rows
    set strip {}
    set tallest 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        if {$x0 > $column_east && [$blockage getMaxDensity] > 0 && [$box dy] > $tallest} {
            set strip [list $x0 [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            set tallest [$box dy]
        }
    }
    foreach region [$block getRegions] {
        if {[$region getName] eq "corridor_repeaters"} {
            foreach box [$region getBoundaries] {
                set strip [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
    if {$strip eq "" || [llength $pockets] != 2} {
        error "geometry: corridor or pockets not found"
    }
    dict set geometry strip $strip
    return $geometry
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Region of a point: channels, middle, corridor (strip and pockets) or east
proc pfb_region {geometry x y} {
    foreach pocket [concat [dict get $geometry pockets] [dict get $geometry pin_rows]] {
        if {[inside $x $y $pocket]} {
            return corridor
        }
    }
    lassign [dict get $geometry strip] x0 y0 x1 y1
    if {$x < [dict get $geometry column_east]} {
        return channels
    } elseif {$x < $x0} {
        return middle
    } elseif {$x < $x1} {
        return corridor
    }
    return east
}

# Region of a point for the density report: a facing coefficient pair's
# channel apart, else as pfb_region
proc density_region {geometry coefficients x y} {
    if {$coefficients ne "" && [inside $x $y $coefficients]} {
        return coefficients
    }
    return [pfb_region $geometry $x $y]
}

# Cell density of each region: cell area over row area, by cell centre
proc pfb_density_report {file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set geometry [pfb_geometry]
    set names {channels middle corridor east}
    foreach name {channels middle corridor east coefficients} {
        set row_area($name) 0.0
        set cell_area($name) 0.0
    }

    # A facing coefficient pair's channel, from its two fences, counts apart
    set coefficients {}
    set fences {}
    foreach region [$block getRegions] {
        if {[regexp {^coef_[0-9]+$} [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[llength $fences] == 2} {
        lassign [lsort -integer -index 1 $fences] low high
        if {[lindex $high 1] - [lindex $low 3] < 200 * $dbu} {
            set coefficients [list [expr {[lindex $low 0] / double($dbu)}] [expr {[lindex $low 1] / double($dbu)}] \
                [expr {[lindex $high 2] / double($dbu)}] [expr {[lindex $high 3] / double($dbu)}]]
            lappend names coefficients
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
        set step 4.8
        for {set x [expr {[$box xMin] / double($dbu)}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + $step}]} {
            set width [expr {min($step, [$box xMax] / double($dbu) - $x)}]
            set region [density_region $geometry $coefficients [expr {$x + $width / 2.0}] $y]
            set row_area($region) [expr {$row_area($region) + $width * $height}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set region [density_region $geometry $coefficients [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set cell_area($region) [expr {$cell_area($region) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set channel [open $file w]
    puts $channel [format "%-12s %12s %12s %8s" region row_um2 cell_um2 density]
    foreach name $names {
        puts $channel [format "%-12s %12.0f %12.0f %7.1f%%" $name $row_area($name) $cell_area($name) \
            [expr {$row_area($name) > 0 ? 100.0 * $cell_area($name) / $row_area($name) : 0.0}]]
    }
    close $channel
    set channel [open $file r]
    puts [read $channel]
    close $channel
}

# Tie cell: a master with a signal output and no signal input
proc pfb_is_tie {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 0 && $outputs == 1}]
}

proc pfb_is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Port reached from a pin through repeaters: "in" walks back to an input
# port, "out" forward to an output port, of those matching pattern; empty if
# there is none
proc pfb_port_of {iterm direction {pattern *}} {
    set frontier [list $iterm]
    for {set step 0} {$step < 50 && [llength $frontier] > 0} {incr step} {
        set reached {}
        foreach term $frontier {
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {($direction eq "in") == ([$bterm getIoType] eq "INPUT") && [string match $pattern [$bterm getName]]} {
                    return $bterm
                }
            }

            # Follow every repeater on the net: an output can feed a port
            # buffer and a hold buffer of the scan chain side by side
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![pfb_is_repeater $inst]} {
                    continue
                }
                if {$direction eq "in" && [$other isOutputSignal]} {
                    lappend reached [$inst findITerm A]
                } elseif {$direction eq "out" && [$other isInputSignal]} {
                    foreach candidate [$inst getITerms] {
                        if {[$candidate isOutputSignal]} {
                            lappend reached $candidate
                        }
                    }
                }
            }
        }
        set frontier [lsearch -all -inline -not -exact $reached NULL]
    }
    return ""
}

# Driver of a net behind repeaters, as {port NAME} or {inst NAME}
proc pfb_net_source {net} {
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![pfb_is_repeater $driver]} {
            return [list inst [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc pfb_source_of {iterm} {
    return [pfb_net_source [$iterm getNet]]
}

# Move cells that do not serve the pass-through out of the corridor strip
# and its pockets, to the nearer side; legalization then finds them rows
proc pfb_clear_corridor {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set geometry [pfb_geometry]
    set boxes [concat [list [dict get $geometry strip]] [dict get $geometry pockets]]
    set moved 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            continue
        }
        if {[pfb_is_repeater $inst] && [pfb_on_pass_data $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set side ""
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] <= round($x0 * $dbu) || [$box xMin] >= round($x1 * $dbu) || [$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} {
                continue
            }
            set side [expr {$x - $x0 < $x1 - $x ? "west" : "east"}]
            break
        }
        if {$side eq ""} {
            continue
        }

        # Step past every box that the cell still overlaps, since a cell
        # moved out of the strip can land in a pocket at the strip's ends
        set left [$box xMin]
        set width [$box dx]
        for {set step 0} {$step <= [llength $boxes]} {incr step} {
            set clear 1
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {$left + $width <= round($x0 * $dbu) || $left >= round($x1 * $dbu) || [$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} {
                    continue
                }
                set clear 0
                if {$side eq "west"} {
                    set left [expr {round(($x0 - 1.0) * $dbu) - $width}]
                } else {
                    set left [expr {round(($x1 + 1.0) * $dbu)}]
                }
            }
            if {$clear} {
                break
            }
        }
        $inst setLocation $left [$box yMin]
        incr moved
    }
    puts "corridor: $moved cells moved out of the corridor"
}

# Repeater on the pass-through data path
proc pfb_on_pass_data {inst} {
    lassign [pfb_source_of [$inst findITerm A]] kind name
    return [expr {($kind eq "port" && [string match pass_in_* $name]) || ($kind eq "inst" && [regexp {^u_pass\.} [string map {\\ ""} $name]])}]
}

# Fence of a load pin: its cell's group, or for a history bank the channel
# fence that its pins face; "none" if there is none
proc pfb_load_group {iterm} {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    if {![[$inst getMaster] isBlock]} {
        return none
    }
    set box [$inst getBBox]
    foreach region [[ord::get_db_block] getRegions] {
        if {![string match channel_* [$region getName]]} {
            continue
        }
        foreach fence [$region getBoundaries] {
            if {[$fence xMin] < [$box xMax] && [$fence xMax] > [$box xMin] \
                && [$fence yMin] <= [$box yMax] && [$fence yMax] >= [$box yMin]} {
                return [$region getName]
            }
        }
    }
    return none
}

# Put tie cells, and repeaters that do not carry the pass-through data, into
# the fence of their loads where all their loads share one; returns the count.
# Repeaters of the pass-through data stay in the corridor between the fences,
# and cells named in keep, a dictionary by cell name, stay where they are.
proc pfb_join_fences {{keep {}}} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $keep [$inst getName]]} {
            continue
        }
        set port_fence [pfb_port_fence $inst]
        if {$port_fence ne ""} {
            $port_fence addInst $inst
            pfb_move_into $inst [lindex [[$port_fence getRegion] getBoundaries] 0] 1
            incr joined
            continue
        }
        if {![pfb_is_tie $inst] && !([pfb_is_repeater $inst] && ![pfb_on_pass_data $inst])} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend groups [pfb_load_group $load]
                }
            }
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                lappend groups none
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "none"} {
            set group [$block findGroup $groups]
            $group addInst $inst
            pfb_move_into $inst [lindex [[$group getRegion] getBoundaries] 0]
            incr joined
        }
    }
    return $joined
}

# Fence of a port buffer: a repeater on a port's net, by the port's name in
# floor_port_fences; empty for any other cell
proc pfb_port_fence {inst} {
    if {![pfb_is_repeater $inst]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach {pattern fence} $::floor_port_fences {
                if {[string match $pattern [$bterm getName]]} {
                    return [[ord::get_db_block] findGroup $fence]
                }
            }
        }
    }
    return ""
}

# Move a cell that lies outside a fence box to the middle of its loads,
# held inside the box, so that legalization does not pull it to the box's
# nearest corner, far from what it drives
proc pfb_move_into {inst fence {stay 0}} {
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
        && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        return
    }
    if {$stay} {
        set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box dx])}]
        set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - [$box dy])}]
        $inst setLocation $x $y
        return
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set pin [$load getBBox]
            set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
            set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return
    }
    set x [expr {round($x / $count - [$box dx] / 2.0)}]
    set y [expr {round($y / $count - [$box dy] / 2.0)}]
    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [$box dx])}]
    set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [$box dy])}]
    $inst setLocation $x $y
}

# Rows along the input pins that a pass-through repeater joins: the port
# fence of the input that drives it, where that fence is a pocket's pin rows;
# empty otherwise
proc pfb_pin_rows_of {inst} {
    lassign [pfb_source_of [$inst findITerm A]] kind name
    if {$kind ne "port"} {
        return ""
    }
    foreach {pattern fence} $::floor_port_fences {
        if {[string match $pattern $name] && [string match *_pins $fence]} {
            return [[ord::get_db_block] findGroup $fence]
        }
    }
    return ""
}

# Put repeaters of the pass-through data into the corridor strip's fence and
# move them inside it; returns the count
proc pfb_fence_pass_repeaters {} {
    set block [ord::get_db_block]
    set group [$block findGroup corridor_repeaters]
    set strip [lindex [[$group getRegion] getBoundaries] 0]
    set repeaters 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [pfb_is_repeater $inst] && [pfb_on_pass_data $inst]} {
            # Repeaters ahead of the input registers join the rows along the
            # input pins, where the floorplan has them
            set rows [pfb_pin_rows_of $inst]
            if {$rows ne ""} {
                $rows addInst $inst
                pfb_move_into $inst [lindex [[$rows getRegion] getBoundaries] 0] 1
                incr repeaters
                continue
            }
            $group addInst $inst
            set box [$inst getBBox]
            set x [expr {min(max([$box xMin], [$strip xMin]), [$strip xMax] - [$box dx])}]
            set y [expr {min(max([$box yMin], [$strip yMin]), [$strip yMax] - [$box dy])}]
            $inst setLocation $x $y
            incr repeaters
        }
    }
    return $repeaters
}

# Worst setup and hold slack and total negative slack at each corner, printed
# and written to a report with the worst paths
proc pfb_slack_report {file} {
    set channel [open $file w]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        foreach {check delay} {setup max hold min} {
            sta::redirect_string_begin
            report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format slack_only
            set text [sta::redirect_string_end]
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value] && ($worst eq "" || $value < $worst)} {
                    set worst $value
                }
            }
            set line [format "slack: %-5s %-4s worst %s ns" $corner $check $worst]
            puts $line
            puts $channel $line
        }
    }
    close $channel
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file
    }
    report_tns -max >> $file
    report_tns -min >> $file
}

proc pfb_check_placement {stage} {
    if {[catch {check_placement -verbose} message]} {
        puts "$stage: check_placement: $message"
        pfb_gate illegal_placement 1
    } else {
        pfb_gate illegal_placement 0
    }
}

# Signal wire length and vias per layer from the detailed routes
proc pfb_wire_report {file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    array set length {}
    set vias 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        foreach shape [pfb_wire_shapes $wire] {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set along [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
            if {![info exists length($layer)]} {
                set length($layer) 0.0
            }
            set length($layer) [expr {$length($layer) + $along}]
        }
    }
    set channel [open $file w]
    set total 0.0
    foreach layer [lsort [array names length]] {
        puts $channel [format "wire %-10s %12.0f um" $layer $length($layer)]
        set total [expr {$total + $length($layer)}]
    }
    puts $channel [format "wire %-10s %12.0f um" total $total]
    puts $channel "vias $vias"
    close $channel
    puts [format "wires: %.0f um of signal wire, %d vias" $total $vias]
}

# Shapes of a net's routed wire
proc pfb_wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while 1 {
        set shape [odb::dbShape]
        if {![$iterator next $shape]} {
            break
        }
        lappend shapes $shape
    }
    return $shapes
}

# Arrival of a clock's rising edge at a pin at the slow corner, midway
# between early and late. Behind an inverter the pin sees it fall.
proc pfb_clock_arrival {iterm {clock core_clk}} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set scene [expr {[info exists ::pfb_arrival_scene] ? $::pfb_arrival_scene : $::place_slow_corner}]
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set number {(-?[0-9]+\.[0-9]+)}
    if {![regexp "\\($clock \\^\\) . \\S+ . \\S+" $text line] \
        || !([regexp "r $number:$number" $line -> early late] || [regexp "f $number:$number" $line -> early late])} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock gate that a register's clock passes last, found back through the
# tree's buffers; empty for a register on the free-running tree
proc pfb_clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::cts_gate_cell} {
            return $inst
        }
        if {![pfb_is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A clock's tree seen from its port: each sink (register or SRAM clock pin)
# with the input pins of the tree's cells above it, from the top down
proc pfb_clock_paths {clock} {
    set block [ord::get_db_block]
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
        dict set sinks [$block findITerm [get_full_name $pin]] 1
    }
    set paths [dict create]
    set pending [list [list [[$block findBTerm $clock] getNet] {}]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net above
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[pfb_is_repeater $inst] || [[$inst getMaster] getName] eq $::cts_gate_cell} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [concat $above [list $iterm]]]
                    }
                }
            } elseif {[dict exists $sinks $iterm]} {
                dict set paths $iterm $above
            }
        }
    }
    return $paths
}

# Pad the early parts of a clock tree, so that no sink arrives more than
# the skew aim before the given latest arrival. Buffers go in front of the
# highest tree cell whose sinks all lack time, as many as that time takes,
# and never so many that its latest sink passes the latest arrival. Sinks
# that still lack time under a cell that cannot wait get a chain of their
# own, which the early registers of one net share. Returns the number of
# buffers.
proc pfb_balance_clock {clock late} {
    set ::pfb_balance_mark $late
    set paths [pfb_clock_paths $clock]
    set time [dict create]
    set first [dict create]
    set last [dict create]
    set above_of [dict create]
    dict for {sink above} $paths {
        dict set time $sink [pfb_sink_time $sink $clock]
        for {set index 0} {$index < [llength $above]} {incr index} {
            set node [lindex $above $index]
            if {![dict exists $first $node] || [dict get $time $sink] < [dict get $time [dict get $first $node]]} {
                dict set first $node $sink
            }
            if {![dict exists $last $node] || [dict get $time $sink] > [dict get $time [dict get $last $node]]} {
                dict set last $node $sink
            }
            dict set above_of $node $index
        }
    }
    set floor [expr {$late - $::cts_skew_aim}]
    puts [format "clock: %s %d sinks, latest %.3f ns at the slow corner, padding up to %.3f ns" \
        $clock [dict size $paths] $late $floor]

    # Tree cells from the top down
    set total 0
    foreach node [lsort -command {apply {{a b} {
        upvar 1 above_of above_of
        expr {[dict get $above_of $a] - [dict get $above_of $b]}
    }}} [dict keys $first]] {
        incr total [pfb_pad_clock_chain $node $clock $floor $late [dict get $first $node] [dict get $last $node]]
    }

    # Early sinks left: each SRAM clock pin alone, registers by net
    set groups [dict create]
    dict for {sink above} $paths {
        if {$floor - [pfb_sink_time $sink $clock] <= $::cts_balance_tolerance} {
            continue
        }
        if {[[[$sink getInst] getMaster] isBlock]} {
            incr total [pfb_pad_clock_chain $sink $clock $floor $late $sink $sink]
        } else {
            dict lappend groups [$sink getNet] $sink
        }
    }
    dict for {net sinks} $groups {
        set sinks [lsort -command {apply {{a b} {
            upvar 1 time time
            expr {[dict get $time $a] < [dict get $time $b] ? -1 : 1}
        }}} $sinks]
        set pins [lmap sink $sinks {sta::find_pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}]
        set pad [insert_buffer -buffer_cell $::cts_pad_cell -load_pins $pins -location [pfb_pin_centre $sinks] \
            -buffer_name clock_pad -net_name clock_pad]
        set pad [[ord::get_db_block] findInst [get_full_name $pad]]
        if {[pfb_sink_time [lindex $sinks end] $clock] > $late + $::cts_balance_tolerance} {
            pfb_remove_pad $pad
            continue
        }
        set_dont_touch [get_cells [$pad getName]]
        incr total [expr {1 + [pfb_pad_clock_chain [$pad findITerm A] $clock $floor $late [lindex $sinks 0] [lindex $sinks end]]}]
    }
    return $total
}

# Latest arrival of a clock's sinks for the balancing. SRAM clock pins that
# lead their own capture registers are left out, since they are timed
# against those.
proc pfb_latest_sink {clock} {
    set late ""
    foreach sink [dict keys [pfb_clock_paths $clock]] {
        if {$::cts_macro_taps eq "branch" && [[[$sink getInst] getMaster] isBlock]} {
            continue
        }
        set time [pfb_sink_time $sink $clock]
        if {$late eq "" || $time > $late} {
            set late $time
        }
    }
    return $late
}

# Arrival of a sink's clock for the balancing: SRAM clock pins count the
# lead later, so that they come that much before the registers. An SRAM clock
# pin on a branch of its own is counted against the mean arrival of its own
# capture registers, so that it is on time, at the balancing's mark, when it
# leads them by the lead.
proc pfb_sink_time {sink clock} {
    set time [pfb_clock_arrival $sink $clock]
    if {[[[$sink getInst] getMaster] isBlock]} {
        set time [expr {$time + $::cts_macro_clock_lead}]
        if {$::cts_macro_taps eq "branch"} {
            set time [expr {$time + $::pfb_balance_mark - [pfb_capture_arrival [$sink getInst] $clock]}]
        }
    }
    return $time
}

# Clock pins of the registers that an SRAM's outputs reach, directly or
# through one buffer or inverter
proc pfb_capture_pins {macro} {
    set name [$macro getName]
    if {[info exists ::pfb_capture_cache($name)]} {
        return $::pfb_capture_cache($name)
    }
    set pins [dict create]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 2 && [llength $nets] > 0} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set inst [$load getInst]
                    if {[[$inst getMaster] isSequential]} {
                        set clock [$inst findITerm CLK]
                        if {$clock ne "NULL"} {
                            dict set pins $clock 1
                        }
                    } elseif {[pfb_is_repeater $inst]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    if {[dict size $pins] == 0} {
        error "no capture register found behind $name"
    }
    set ::pfb_capture_cache($name) [dict keys $pins]
    return $::pfb_capture_cache($name)
}

# Mean clock arrival of an SRAM's capture registers at the slow corner
proc pfb_capture_arrival {macro clock} {
    set total 0.0
    set pins [pfb_capture_pins $macro]
    foreach pin $pins {
        set total [expr {$total + [pfb_clock_arrival $pin $clock]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Before the tree, model the SRAM clock pins' lead on the ideal clock by a
# negative latency at each pin
proc pfb_model_macro_lead {} {
    if {$::cts_macro_taps ne "branch"} {
        return
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [sta::find_pin "[$inst getName]/A_CLK"]
        }
    }
    set_clock_latency [expr {-$::cts_macro_clock_lead}] $pins
    puts [format "lead: %d SRAM clock pins modelled %.3f ns ahead of the ideal clock" [llength $pins] $::cts_macro_clock_lead]
}

# Delay a clock pin by a chain of buffers in front of it, while its
# earliest sink lacks more than the tolerance. Each buffer is timed at the
# sinks, since its delay and the slew that it leaves depend on the pin that
# it drives, and one that takes the latest sink past the latest of all is
# taken out again. Returns the number of buffers.
proc pfb_pad_clock_chain {iterm clock floor late first last} {
    set count 0
    while {$count < $::cts_pad_chain_limit && $floor - [pfb_sink_time $first $clock] > $::cts_balance_tolerance} {
        pfb_pad_clock_pin $iterm
        if {[pfb_sink_time $last $clock] > $late + $::cts_balance_tolerance} {
            pfb_unpad_clock_pin $iterm
            break
        }
        incr count
    }
    return $count
}

# Centre of pins, in microns
proc pfb_pin_centre {iterms} {
    set dbu [[ord::get_db_block] getDefUnits]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Buffer in front of a clock pin, held as placed. A pin of a large input
# gets a stronger buffer, whose delay depends less on the slew that a long
# wire brings it.
proc pfb_pad_clock_pin {iterm} {
    set inst [$iterm getInst]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set cell $::cts_pad_cell
    set port [lindex [get_lib_pins "*/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
    if {[get_property $port capacitance] > $::cts_pad_strong_load} {
        set cell $::cts_pad_strong_cell
    }
    set held [$inst isDoNotTouch]
    if {$held} {
        unset_dont_touch [get_cells [$inst getName]]
    }
    set pad [insert_buffer -buffer_cell $cell -load_pins $pin -location [pfb_pin_centre [list $iterm]] \
        -buffer_name clock_pad -net_name clock_pad]
    set_dont_touch $pad
    if {$held} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Take out the buffer right in front of a clock pin
proc pfb_unpad_clock_pin {iterm} {
    pfb_remove_pad [[[$iterm getNet] getFirstOutput] getInst]
}

# Take out a padding buffer, its loads going back to its input's net
proc pfb_remove_pad {pad} {
    set output [[$pad findITerm X] getNet]
    set input [[$pad findITerm A] getNet]
    $pad setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} {
            continue
        }
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $inst setDoNotTouch $held
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

# Whether every load of a net, followed through repeaters, is an SRAM pin or
# an antenna diode
proc pfb_sram_only {net} {
    if {[info exists ::pfb_sram_only_memo($net)]} {
        return $::pfb_sram_only_memo($net)
    }
    set only 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || $master eq $::route_diode_cell} {
            continue
        }
        if {![pfb_is_repeater $inst]} {
            set only 0
            break
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![pfb_sram_only [$output getNet]]} {
                set only 0
            }
        }
        if {!$only} {
            break
        }
    }
    set ::pfb_sram_only_memo($net) $only
    return $only
}

# SRAM input pins, each with its net, leaving out clock pins and tied inputs
proc pfb_sram_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [pfb_is_tie [$driver getInst]]} {
                continue
            }
            lappend pins $iterm
        }
    }
    return $pins
}

# Before hold repair: give the SRAM pins of a net that also feeds other
# logic a buffer of their own, and hold every net in front of an SRAM input
# that feeds other logic, so that hold delay goes on the SRAMs' own branches
# and never lengthens another path. Returns the held nets.
proc pfb_hold_guard {{split 0}} {
    if {!$::repair_sram_hold_branches} {
        return {}
    }
    array unset ::pfb_sram_only_memo
    if {$split} {
        set branches [dict create]
        foreach iterm [pfb_sram_inputs] {
            if {![pfb_sram_only [$iterm getNet]]} {
                dict lappend branches [$iterm getNet] $iterm
            }
        }
        dict for {net iterms} $branches {
            set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            insert_buffer -buffer_cell $::repair_sram_branch_cell -load_pins $pins -location [pfb_pin_centre $iterms] \
                -buffer_name sram_branch -net_name sram_branch
        }
        puts "hold: [dict size $branches] SRAM input branches split from nets that feed other logic"
        array unset ::pfb_sram_only_memo
    }
    set held [dict create]
    foreach iterm [pfb_sram_inputs] {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            if {![pfb_sram_only $net]} {
                dict set held [$net getName] 1
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![pfb_is_repeater [$driver getInst]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    set names [dict keys $held]
    if {[llength $names] > 0} {
        set_dont_touch [get_nets $names]
    }
    puts "hold: [llength $names] nets in front of SRAM inputs that feed other logic held from hold repair"
    return $names
}

proc pfb_hold_release {names} {
    if {[llength $names] > 0} {
        unset_dont_touch [get_nets $names]
    }
}

# Every sink of a clock with its arrival at the slow corner and the tree's
# cells above it, one line each, for the clock tree record
proc pfb_clock_sinks {clock file} {
    set channel [open $file w]
    puts $channel "# sink master arrival_ns cells_from_the_port"
    dict for {sink above} [pfb_clock_paths $clock] {
        set cells [lmap iterm $above {
            set inst [$iterm getInst]
            format "%s:%s" [$inst getName] [[$inst getMaster] getName]
        }]
        puts $channel [format "%s/%s %s %.4f %s" [[$sink getInst] getName] [[$sink getMTerm] getName] \
            [[[$sink getInst] getMaster] getName] [pfb_clock_arrival $sink $clock] [join $cells ,]]
    }
    close $channel
}

# Extract the routed layout at the kit's nominal rules into a SPEF file,
# with the cuts' sign-off resistance. The layout tool's own extraction reads
# wide wires with less resistance than sign-off's does, so with
# flow_extraction signoff the layout goes as DEF to OpenROAD, which extracts
# it as sign-off does.
proc pfb_extract_nominal {spef} {
    if {$::flow_extraction eq "signoff"} {
        set def [file rootname $spef].def
        set log [file rootname $spef].log
        write_def $def
        set failed [catch {exec env PFB_EXTRACT_DEF=$def PFB_EXTRACT_SPEF=$spef \
            openroad -no_splash -no_init -threads 1 -exit [file join $::pfb_flow_dir extract.tcl] > $log 2>@1} error]
        file delete $def
        if {$failed || ![file exists $spef]} {
            error "extraction of [file tail $def] failed, see $log"
        }
        return
    }
    set tech [ord::get_db_tech]
    set kept {}
    dict for {layer ohms} $::eco_via_resistance {
        set cut [$tech findLayer $layer]
        lappend kept $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    set failed [catch {extract_parasitics -ext_model_file $::eco_rc_rules} error]
    if {!$failed} {
        write_spef $spef
    }
    foreach {cut ohms} $kept {
        $cut setResistance $ohms
    }
    if {$failed} {
        error $error
    }
}
