# Post-route ECO of the pfb block

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
set top $::env(PFB_TOP)
read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set eco_setup_options {}
set eco_hold_options {}
pfb_hook eco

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

# Extract as sign-off does and read one SPEF a corner, each with the
# corner's capacitance scale as its unit. The cuts get their sign-off
# resistance for the extraction only, so that the database keeps its own.
define_process_corner -ext_model_index 0 nominal
proc eco_extract {name} {
    set nominal $::stage_out/${name}_nominal.spef
    pfb_extract_nominal $nominal
    foreach corner $::eco_corners {
        set file $::stage_out/${name}_$corner.spef
        set source [open $nominal r]
        set target [open $file w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
                set line "*C_UNIT [dict get $::eco_cap_scale $corner] PF"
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
            error "eco: no *C_UNIT 1 PF line in $nominal"
        }
        read_spef -name [eco_spef_name $corner $name] $file
        file delete $file
    }
    file delete $nominal
    set ::eco_extraction $name
    if {$::eco_retime_rounds && [info exists ::eco_scenes]} {
        eco_scenes
        set_mode [lindex $::eco_modes 0]
    }
}

# Define a scene for each mode and corner on the latest extraction. A SPEF
# read again under a name that a scene already times leaves that scene on
# the parasitics it had, so each extraction takes a name of its own and the
# scenes are defined again.
proc eco_spef_name {corner extraction} {
    return [expr {$::eco_retime_rounds ? "${corner}_$extraction" : $corner}]
}
proc eco_scenes {} {
    foreach mode $::eco_modes {
        foreach corner $::eco_corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::libraries($corner) \
                -spef [eco_spef_name $corner $::eco_extraction]
        }
    }
    set ::eco_scenes 1
}
eco_extract before

# Time each scene with propagated clocks
foreach mode $eco_modes {
    set_mode $mode
}
eco_scenes
set unmatched 0
foreach mode $eco_modes {
    set_mode $mode
    sta::redirect_string_begin
    set failed [catch {read_sdc [file join [file dirname $::env(PFB_SDC)] pfb_$mode.sdc]} error]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error $error
    }
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing|matches no|no objects} $line]} {
            incr unmatched
        }
    }
    set_propagated_clock [all_clocks]
}
pfb_gate sdc_unmatched_objects $unmatched
set_mode [lindex $eco_modes 0]
pfb_hook constraints

# Measure worst slack, total negative slack and endpoints under the aim for
# setup and hold, and broken slew, capacitance and fanout limits, of every scene
proc eco_timing {} {
    set figures {}
    foreach mode $::eco_modes {
        foreach corner $::eco_corners {
            set scene ${mode}_$corner
            foreach {check delay aim} [list setup max $::eco_setup_aim hold min $::eco_hold_aim] {
                sta::redirect_string_begin
                report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format slack_only -digits 3
                set text [sta::redirect_string_end]
                set worst ""
                foreach line [split $text \n] {
                    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value] && ($worst eq "" || $value < $worst)} {
                        set worst $value
                    }
                }
                if {$worst eq ""} {
                    error "eco: no $check slack in scene $scene"
                }
                sta::redirect_string_begin
                report_checks -path_delay $delay -scenes $scene -slack_max $aim -group_path_count 1000000 \
                    -endpoint_path_count 1 -format end -digits 3 -no_line_splits
                set text [sta::redirect_string_end]
                set slacks {}
                foreach line [split $text \n] {
                    if {[regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]
                        && $slack < $aim && (![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint])} {
                        dict set slacks $endpoint $slack
                    }
                }
                set total 0.0
                dict for {endpoint slack} $slacks {
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                dict set figures $scene ${check}_worst $worst
                dict set figures $scene ${check}_total $total
                dict set figures $scene ${check}_misses [dict size $slacks]
                dict set figures $scene ${check}_endpoints $slacks
            }
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene
            set text [sta::redirect_string_end]
            foreach kind {slew capacitance fanout} {
                dict set figures $scene $kind 0
            }
            set kind ""
            foreach line [split $text \n] {
                if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
                    set kind $name
                } elseif {$kind ne "" && [regexp {\(VIOLATED\)\s*$} $line]} {
                    dict set figures $scene $kind [expr {[dict get $figures $scene $kind] + 1}]
                }
            }
        }
    }
    return $figures
}

# Count the misses of every scene: setup, hold and broken limits
proc eco_misses {figures {kinds {setup_misses hold_misses slew capacitance fanout}}} {
    set count 0
    dict for {scene values} $figures {
        foreach kind $kinds {
            incr count [dict get $values $kind]
        }
    }
    return $count
}

# Format a timing table and print it
proc eco_table {title figures} {
    set lines [list $title "" [format "%-6s %-5s %8s %9s %7s %8s %9s %7s %5s %5s %6s" \
        mode corner setup_ns tns_ns misses hold_ns tns_ns misses slew cap fanout]]
    dict for {scene values} $figures {
        lassign [split $scene _] mode corner
        lappend lines [format "%-6s %-5s %8.3f %9.3f %7d %8.3f %9.3f %7d %5d %5d %6d" $mode $corner \
            [dict get $values setup_worst] [dict get $values setup_total] [dict get $values setup_misses] \
            [dict get $values hold_worst] [dict get $values hold_total] [dict get $values hold_misses] \
            [dict get $values slew] [dict get $values capacitance] [dict get $values fanout]]
    }
    lappend lines ""
    dict for {scene values} $figures {
        foreach check {setup hold} {
            set endpoints [lsort -stride 2 -index 1 -real [dict get $values ${check}_endpoints]]
            foreach {endpoint slack} [lrange $endpoints 0 19] {
                lappend lines [format "%-12s %-5s %8.3f %s" $scene $check $slack $endpoint]
            }
        }
    }
    lappend lines ""
    foreach line $lines {
        puts "eco: $line"
    }
    return [join $lines \n]
}

# List the cells by name with master and place, fill cells left out
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::route_fill_cells} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Tell whether a cell has the master and place it has in a list of eco_cells
proc eco_unchanged {inst cells} {
    set name [$inst getName]
    return [expr {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
}

# Earliest and latest clock arrival of the core clock's registers on the
# extraction at the slow corner of the first mode, the SRAM clock pins left
# out where they lead their capture registers
proc eco_clock_span {} {
    set kept [info exists ::pfb_arrival_scene]
    set ::pfb_arrival_scene [lindex $::eco_modes 0]_slow
    set times {}
    foreach sink [dict keys [pfb_clock_paths core_clk]] {
        if {$::cts_macro_taps eq "branch" && [[[$sink getInst] getMaster] isBlock]} {
            continue
        }
        lappend times [pfb_clock_arrival $sink core_clk]
    }
    if {!$kept} {
        unset ::pfb_arrival_scene
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc eco_span_over {} {
    if {$::eco_clock_span_aim eq ""} {
        return 0
    }
    lassign [eco_clock_span] early late
    return [expr {$late - $early > $::eco_clock_span_aim + $::cts_balance_tolerance}]
}

# Balance the core clock on the extraction by the size of the tree's pads
# alone. A new size keeps the nets, so the extraction still holds for the
# timing that judges it; a new pad would split a net, which has no extracted
# wire until it is routed, and chains of new pads were timed too early and
# overshot. While the register span exceeds its aim, each step tries every
# balance pad on the latest register's path with the stronger cells of
# eco_clock_pad_cells, and every balance pad on the earliest register's path
# with the weaker cells of eco_clock_slow_pad_cells, and keeps the one size
# that narrows the span most, by at least 2 ps, without a later latest
# register. Returns the pads resized, each as "name old new".
proc eco_clock_registers {} {
    set times [dict create]
    dict for {sink above} [pfb_clock_paths core_clk] {
        if {$::cts_macro_taps eq "branch" && [[[$sink getInst] getMaster] isBlock]} {
            continue
        }
        dict set times $sink [list [pfb_clock_arrival $sink core_clk] $above]
    }
    return $times
}

proc eco_clock_extremes {times} {
    set early ""
    set late ""
    dict for {sink entry} $times {
        set time [lindex $entry 0]
        if {$late eq "" || $time > [lindex $late 0]} {
            set late [list $time $sink]
        }
        if {$early eq "" || $time < [lindex $early 0]} {
            set early [list $time $sink]
        }
    }
    return [list $early $late]
}

# Mean register arrival and each SRAM clock pin's lead on its capture
# registers, for the clock check's insertion target and lead window
proc eco_clock_limits {times} {
    set total 0.0
    dict for {sink entry} $times {
        set total [expr {$total + [lindex $entry 0]}]
    }
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set captures [lmap pin [pfb_capture_pins $inst] {lindex [dict get $times $pin] 0}]
        set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
        lappend leads [expr {$mean - [pfb_clock_arrival [$inst findITerm A_CLK] core_clk]}]
    }
    return [list [expr {$total / [dict size $times]}] $leads]
}

# Whether a trial keeps the mean under its target and each lead in its
# window, or leaves no limit worse than it was
proc eco_clock_within {limits before} {
    lassign $limits mean leads
    lassign $before old_mean old_leads
    set target $::check_clock_insertion_target(core_clk)
    if {$mean > $target + 1e-4 && $mean > $old_mean + 1e-4} {
        return 0
    }
    set low [expr {$::cts_macro_clock_lead - $::check_lead_tolerance}]
    set high [expr {$::cts_macro_clock_lead + $::cts_skew_aim + $::check_lead_tolerance}]
    foreach lead $leads old $old_leads {
        if {($lead < $low - 1e-4 && $lead < $old - 1e-4) || ($lead > $high + 1e-4 && $lead > $old + 1e-4)} {
            return 0
        }
    }
    return 1
}

proc eco_clock_resize {} {
    set resized {}
    for {set step 0} {$step < $::eco_clock_resize_limit} {incr step} {
        set times [eco_clock_registers]
        lassign [eco_clock_extremes $times] early late
        set span [expr {[lindex $late 0] - [lindex $early 0]}]
        if {$span <= $::eco_clock_span_aim} {
            break
        }
        set trials {}
        foreach {end cells} [list $late $::eco_clock_pad_cells $early $::eco_clock_slow_pad_cells] {
            foreach node [lindex [dict get $times [lindex $end 1]] 1] {
                if {[string match clock_pad* [[$node getInst] getName]]} {
                    foreach cell $cells {
                        lappend trials [list [$node getInst] $cell]
                    }
                }
            }
        }
        set best ""
        set best_span [expr {$span - 0.002}]
        set limits [eco_clock_limits $times]
        foreach trial $trials {
            lassign $trial pad cell
            set name [$pad getName]
            set first [[$pad getMaster] getName]
            if {$cell eq $first} {
                continue
            }
            unset_dont_touch [get_cells $name]
            replace_cell [get_cells $name] $cell
            set new_times [eco_clock_registers]
            lassign [eco_clock_extremes $new_times] new_early new_late
            set within [eco_clock_within [eco_clock_limits $new_times] $limits]
            replace_cell [get_cells $name] $first
            set_dont_touch [get_cells $name]
            set new_span [expr {[lindex $new_late 0] - [lindex $new_early 0]}]
            puts [format "eco: clock trial %s %s: span %.4f, latest %.4f, limits %s" \
                $name $cell $new_span [lindex $new_late 0] [expr {$within ? "kept" : "broken"}]]
            if {[lindex $new_late 0] > [lindex $late 0] + 1e-4 || !$within} {
                continue
            }
            if {$new_span < $best_span} {
                set best [list $pad $first $cell]
                set best_span $new_span
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best pad first cell
        set name [$pad getName]
        unset_dont_touch [get_cells $name]
        replace_cell [get_cells $name] $cell
        set_dont_touch [get_cells $name]
        puts [format "eco: clock pad %s from %s to %s: register span %.4f to %.4f ns" $name $first $cell $span $best_span]
        lappend resized "$name $first $cell"
    }
    return $resized
}

proc eco_clock_balance {} {
    set ::pfb_arrival_scene [lindex $::eco_modes 0]_slow
    set ::eco_resized [concat $::eco_resized [eco_clock_resize]]
    unset ::pfb_arrival_scene
    return 0
}

# Worst slack of each endpoint under an aim over every scene, by check
proc eco_endpoints {delay aim} {
    set slacks [dict create]
    foreach mode $::eco_modes {
        foreach corner $::eco_corners {
            sta::redirect_string_begin
            report_checks -path_delay $delay -scenes ${mode}_$corner -slack_max $aim -group_path_count 1000000 \
                -endpoint_path_count 1 -format end -digits 3 -no_line_splits
            set text [sta::redirect_string_end]
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s.*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> endpoint slack]
                    && $slack < $aim && (![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint])} {
                    dict set slacks $endpoint $slack
                }
            }
        }
    }
    return $slacks
}

# Put a delay cell in front of each cell pin that hold repair left under the
# hold aim, where the pin's worst setup slack has the room; returns the pins
proc eco_hold_pads {} {
    if {$::eco_hold_pad_cell eq ""} {
        return {}
    }
    set padded {}
    set setup [eco_endpoints max $::eco_hold_pad_setup_room]
    dict for {endpoint slack} [eco_endpoints min $::eco_hold_aim] {
        set pin [sta::find_pin $endpoint]
        if {$pin eq "" || [dict exists $setup $endpoint]} {
            puts "eco: hold at $endpoint ($slack ns) left: [expr {$pin eq "" ? "a port" : "no setup room"}]"
            continue
        }
        insert_buffer -buffer_cell $::eco_hold_pad_cell -load_pins [list $pin] \
            -location [pfb_pin_centre [list [sta::sta_to_db_pin $pin]]] \
            -buffer_name hold_pad -net_name hold_pad
        lappend padded "$endpoint $slack"
    }
    return $padded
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

# Time the routed layout
set report [list "ECO of $top" "" "Input: $::env(PFB_IN)" \
    "Aims: setup slack $eco_setup_aim ns, hold slack $eco_hold_aim ns, no broken slew, capacitance or fanout limit" ""]
set figures [eco_timing]
lappend report [eco_table "Timing before the ECO" $figures]
if {$eco_clock_span_aim ne ""} {
    lassign [eco_clock_span] early late
    lappend report [format "Core clock registers on the extraction before the ECO: %.4f to %.4f ns, span %.4f ns (aim %.3f)" \
        $early $late [expr {$late - $early}] $eco_clock_span_aim] ""
}

# Record the cells, the wires and the pin that each diode guards, which is
# the nearest SRAM input on its net, else the nearest cell input
set cells_before [eco_cells]
set wires_before [eco_wires]
set diode_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $route_diode_cell} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set nearest ""
    foreach kind {block cell} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master getName] eq $route_diode_cell
                || [$master isBlock] != ($kind eq "block")} {
                continue
            }
            set pin [$iterm getBBox]
            set distance [expr {abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $iterm
                set best $distance
            }
        }
        if {$nearest ne ""} {
            break
        }
    }
    if {$nearest ne ""} {
        lappend diode_pins $inst $nearest
    }
}

set round 0
set diodes_moved {}
set hold_padded {}
set eco_resized {}
while {$round < $eco_rounds && ([eco_misses $figures] > 0 || [eco_span_over])} {
    incr round
    puts "eco: round $round"

    # Repair within an incremental routing session
    remove_fillers
    global_route -start_incremental
    set placed [eco_cells]
    if {[eco_span_over]} {
        set pads [eco_clock_balance]
        puts "eco: clock balance on the extraction resized [llength $eco_resized] pads"
        lappend report "Round $round: clock balance on the extraction resized [llength $eco_resized] pads ([join $eco_resized {, }])" ""
        set eco_resized {}
    }
    if {[eco_misses $figures {slew capacitance fanout}] > 0} {
        repair_design
    }
    if {[eco_misses $figures setup_misses] > 0} {
        repair_timing -setup -setup_margin $eco_setup_aim {*}$eco_setup_options
    }
    if {[eco_misses $figures hold_misses] > 0} {
        set held [pfb_hold_guard]
        repair_timing -hold -hold_margin $eco_hold_aim {*}$eco_hold_options
        pfb_hold_release $held
        foreach item [eco_hold_pads] {
            lappend hold_padded "round $round: $item"
        }
    }

    # Keep each diode on the net of the pin it guards. Hold buffers in front
    # of an SRAM pin take the pin onto a new net and leave the diode behind.
    foreach {diode pin} $diode_pins {
        set net [$pin getNet]
        set terminal [$diode findITerm A]
        if {$net eq "NULL" || $net eq [$terminal getNet]} {
            continue
        }
        $terminal disconnect
        $terminal connect $net
        set box [$pin getBBox]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend diodes_moved "[$diode getName] to [$net getName]"
    }

    # Give new cells their fences, and leave the others where they stand
    while {[pfb_join_fences $placed] > 0} {}
    pfb_fence_pass_repeaters

    # Legalize new, resized and moved cells around the others
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $inst $placed]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    pfb_check_placement eco

    # Take the wires off the nets whose cells changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        if {[eco_unchanged $inst $placed]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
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

    # Time the new layout as sign-off does
    eco_extract round$round
    set figures [eco_timing]
    lappend report [eco_table "Timing after round $round" $figures]
    if {$eco_clock_span_aim ne ""} {
        lassign [eco_clock_span] early late
        lappend report [format "Core clock registers on the extraction after round %d: %.4f to %.4f ns, span %.4f ns" \
            $round $early $late [expr {$late - $early}]] ""
    }
}
foreach item $hold_padded {
    lappend report "Delay cell in front of $item ns after hold repair"
}

# List the changes against the routed layout
if {[eco_misses $figures] > 0} {
    lappend report "Misses remain after $round rounds: [eco_misses $figures] endpoints and limits." ""
    puts "eco: misses remain after $round rounds"
}
if {$round == 0} {
    lappend report "Nothing to fix: every scene meets the aims, so no cell or wire was changed."
    puts "eco: nothing to fix"
} else {
    set cells_after [eco_cells]
    set wires_after [eco_wires]
    set added {}
    set removed {}
    set resized {}
    set moved {}
    dict for {name cell} $cells_after {
        lassign $cell master x y
        if {![dict exists $cells_before $name]} {
            lappend added [format "added   %-44s %-22s at %.2f %.2f um" $name $master \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            continue
        }
        lassign [dict get $cells_before $name] old_master old_x old_y
        if {$old_master ne $master} {
            lappend resized [format "resized %-44s %s to %s" $name $old_master $master]
        }
        if {$old_x != $x || $old_y != $y} {
            lappend moved [format "moved   %-44s by %.2f %.2f um" $name \
                [expr {($x - $old_x) / double($dbu)}] [expr {($y - $old_y) / double($dbu)}]]
        }
    }
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend removed "removed $name [lindex $cell 0]"
        }
    }
    set rerouted {}
    dict for {name shapes} $wires_after {
        if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shapes} {
            lappend rerouted "routed  $name"
        }
    }
    set rounds [expr {$round == 1 ? "one round" : "$round rounds"}]
    puts "eco: changes in $rounds: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
        [llength $removed] removed, [llength $diodes_moved] diodes moved, [llength $rerouted] nets routed anew"
    lappend report "Changes in $rounds" "" \
        [format "%-36s %6d" "cells added" [llength $added]] \
        [format "%-36s %6d" "cells resized" [llength $resized]] \
        [format "%-36s %6d" "cells moved" [llength $moved]] \
        [format "%-36s %6d" "cells removed" [llength $removed]] \
        [format "%-36s %6d" "diodes moved to the net of their pin" [llength $diodes_moved]] \
        [format "%-36s %6d" "nets routed anew" [llength $rerouted]] ""
    foreach line [concat $added $resized $moved $removed] {
        lappend report $line
    }
    foreach line $diodes_moved {
        lappend report "diode   $line"
    }
    foreach line $rerouted {
        lappend report $line
    }
}
set channel [open $stage_out/eco.rpt w]
puts $channel [join $report \n]
close $channel

# Record what is left and check the layout
pfb_gate setup_misses [eco_misses $figures setup_misses]
pfb_gate hold_misses [eco_misses $figures hold_misses]
pfb_gate limit_misses [eco_misses $figures {slew capacitance fanout}]
pfb_slack_report $stage_out/timing.rpt
report_design_area
pfb_wire_report $stage_out/wires.rpt
pfb_check_unconstrained
pfb_check_supplies 1
pfb_check_macros
pfb_write
