# Floorplan of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set row_site [[$db findMaster sg13g2_inv_1] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

proc to_dbu {value} {
    return [expr {int(round($value * $::dbu / 5.0)) * 5}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc master_area {master} {
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
proc starts_with_any {name prefixes} {
    foreach prefix $prefixes {
        if {[string match $prefix.* $name] || [string match $prefix\\\[* $name]} {
            return 1
        }
    }
    return 0
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
proc port_width {name} {
    set count 0
    foreach bterm [$::block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name](\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
            incr count
        }
    }
    return $count
}
proc ports {args} {
    set list {}
    foreach name $args {
        set width [port_width $name]
        if {$width == 1 && [$::block findBTerm $name] ne "NULL"} {
            lappend list $name
        } else {
            set list [concat $list [bus $name $width]]
        }
    }
    return $list
}

# Measure cell area as it will be after the scan swap
array set scan_twin $scan_flop_pairs
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set pass_area 0.0
set middle_area 0.0
set channel_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set area [master_area $master]
    if {[info exists scan_twin([$master getName])]} {
        set area [master_area [$db findMaster $scan_twin([$master getName])]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
    set name [pfb_name $inst]
    if {[starts_with_any $name $floor_pass_modules]} {
        set pass_area [expr {$pass_area + $area}]
    } elseif {[starts_with_any $name $floor_channel_modules]} {
        set channel_area [expr {$channel_area + $area}]
    } elseif {[starts_with_any $name $floor_middle_modules]} {
        set middle_area [expr {$middle_area + $area}]
    }
}
set east_area [expr {$cell_area - $pass_area - $channel_area - $middle_area}]
puts [format "floorplan: cells after scan swap %.0f um2 (%d flops), macros %.0f um2" $cell_area $flop_count $macro_area]

# Size the outline. Once a level's RTL is frozen its die stands in the
# level's settings, so that the pins and the abstract do not move. Until then
# the die is computed here: 52% utilization of the cells after the scan swap
# and the macros, a die 1.6 times as wide as tall, the margins above, and the
# core rounded to whole rows and sites.
set mx $floor_margin_x
set my $floor_margin_y
if {[llength $floor_die] == 2} {
    lassign $floor_die die_width die_height
    set outline_fixed 1
} else {
    # Solve (aspect x h - 2 mx) x (h - 2 my) = need for the die height h
    set need [expr {($cell_area + $macro_area) / $floor_utilization}]
    set a $floor_aspect
    set b [expr {-2.0 * ($mx + $a * $my)}]
    set c [expr {4.0 * $mx * $my - $need}]
    set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {round(($height - 2.0 * $my) / $row_height)}]
    set die_height [expr {round(($rows * $row_height + 2.0 * $my) * 100.0) / 100.0}]
    set sites [expr {round(($a * $die_height - 2.0 * $mx) / $site_width)}]
    set die_width [expr {round(($sites * $site_width + 2.0 * $mx) * 100.0) / 100.0}]
    set outline_fixed 0
}
set core_width [expr {$die_width - 2.0 * $mx}]
set core_height [expr {$die_height - 2.0 * $my}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$die_width / $die_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: %s die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um = %.0f um2 (%d sites x %d rows), utilization %.2f%%" \
    [expr {$outline_fixed ? "fixed" : "computed"}] $die_width $die_height $aspect $core_width $core_height $core_area \
    [expr {round($core_width / $site_width)}] [expr {round($core_height / $row_height)}] [expr {100.0 * $utilization}]]

# Find the macros by master and bank index
proc find_banks {master_name store} {
    set banks [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {[regexp "^u_$store\\.g_bank\\\[(\[0-9\]+)\\\]\\." [pfb_name $inst] -> index]} {
            dict set banks $index $inst
        }
    }
    return $banks
}
set history [find_banks $floor_history_master history]
set coef [find_banks $floor_coef_master coef]
if {[dict size $history] != 8 || [dict size $coef] != 2} {
    error "floorplan: found [dict size $history] history macros ($floor_history_master) and [dict size $coef] coefficient macros ($floor_coef_master), expected 8 and 2"
}
set history_master [[dict get $history 0] getMaster]
set coef_master [[dict get $coef 0] getMaster]
set history_width [expr {[$history_master getWidth] / double($dbu)}]
set history_height [expr {[$history_master getHeight] / double($dbu)}]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]

# Count the wires that leave a pair's channel: nets of its banks and their
# cells that reach any other cell or a port, tie nets aside. Nets that both
# banks share, such as the write data, count once.
proc channel_pattern {pair} {
    lassign $pair upper lower
    return "^u_history\\.g_bank\\\[($upper|$lower)\\\]\\.u_sram\\."
}
proc channel_net_count {pair} {
    return [wires_leaving [channel_pattern $pair]]
}
proc wires_leaving {pattern} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [pfb_name $inst]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        set outside [expr {[llength [$net getBTerms]] > 0}]
        set tied 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [pfb_is_tie $inst]} {
                set tied 1
            }
            if {![regexp $pattern [pfb_name $inst]]} {
                set outside 1
            }
        }
        incr count [expr {$outside && !$tied}]
    }
    return $count
}

# Derive each channel's least width from its wires on the horizontal layers,
# at the global router's capacity of those layers. The down-converter wires
# take a lane of their own or join the channel whose mouth they enter.
set track_use 0.0
foreach layer $floor_channel_layers {
    set track_use [expr {$track_use + 1.0 - [dict get $route_layer_adjustments $layer]}]
}
set ddc [ports ddc_valid ddc_first ddc_input ddc_i ddc_q]
if {$floor_ddc_entry eq "mouth" && $floor_ddc_pair ni $floor_history_pairs} {
    error "floorplan: the down-converter mouth names pair {$floor_ddc_pair}, which is not among {$floor_history_pairs}"
}
if {$floor_ddc_entry ni {lane mouth}} {
    error "floorplan: down-converter entry $floor_ddc_entry is neither lane nor mouth"
}
set channel_min_sum 0.0
foreach pair $floor_history_pairs {
    set counted [channel_net_count $pair]
    set wires $counted
    if {$floor_channel_wires ne ""} {
        if {$counted > $floor_channel_wires} {
            error "floorplan: the netlist gives banks $pair $counted channel wires, over the $floor_channel_wires of the settings"
        }
        set wires $floor_channel_wires
    }
    if {$floor_ddc_entry eq "mouth" && $pair eq $floor_ddc_pair} {
        incr wires [llength $ddc]
    }
    set need [expr {$wires * $floor_channel_pitch / $track_use}]
    dict set channel_wires $pair $wires
    dict set channel_need $pair $need
    set channel_min_sum [expr {$channel_min_sum + $need}]
    puts [format "floorplan: channel of banks %s: %d wires leave it in the netlist, sized for %d, needs %.1f um" \
        $pair $counted $wires $need]
}
set lane 0.0
if {$floor_ddc_entry eq "lane"} {
    set lane_min [expr {max([llength $ddc] * $floor_channel_pitch / $track_use, [llength $ddc] * $floor_ddc_pin_pitch)}]
    set lane [snap_up $lane_min $row_height]
}
set column_min [expr {8 * $history_height + $channel_min_sum + $lane}]
puts [format "floorplan: column needs 8 x %.2f um of banks, %.1f um of channels and %.2f um of lane, %.1f um of %.1f um" \
    $history_height $channel_min_sum $lane $column_min $core_height]
if {$column_min > $core_height} {
    error [format "floorplan: history column (8 x %.2f um + %.1f um of channels + %.2f um of lane = %.1f um) exceeds the core height %.1f um at %.0f%% utilization; die %.1f x %.1f um" \
        $history_height $channel_min_sum $lane $column_min $core_height [expr {100.0 * $floor_utilization}] $die_width $die_height]
}

# Share the height left over equally among the channels
set spare_height [expr {($core_height - $column_min) / [llength $floor_history_pairs]}]
foreach pair $floor_history_pairs {
    dict set channel_width $pair [snap_down [expr {[dict get $channel_need $pair] + $spare_height}] 0.01]
}
set channel [tcl::mathfunc::min {*}[dict values $channel_width]]
set channel_min [tcl::mathfunc::max {*}[dict values $channel_need]]

# Initialize the die and rows
set core_llx $mx
set core_lly $my
set core_urx [expr {$mx + $core_width}]
set core_ury [expr {$my + $core_height}]
initialize_floorplan -site $flow_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Make tracks on the cell grid (0.48 um across, 0.42 um along the rows)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-3s at %9.2f %9.2f" [pfb_name $inst] [expr {$orient eq "R0" ? "N" : "FS"}] $x $y]
}

# Place the history pairs from the top: upper bank N, lower bank FS, pins
# facing the channel; a lane opens between the backs of the middle pairs
set cursor $core_ury
set channels {}
set lane_after [expr {[llength $floor_history_pairs] / 2 - 1}]
foreach pair $floor_history_pairs {
    lassign $pair upper lower
    set upper_y [expr {$cursor - $history_height}]
    place_macro_at [dict get $history $upper] $core_llx $upper_y R0
    set lower_y [expr {$upper_y - [dict get $channel_width $pair] - $history_height}]
    place_macro_at [dict get $history $lower] $core_llx $lower_y MX
    lappend channels [list $pair [expr {$lower_y + $history_height}] $upper_y]
    set cursor $lower_y
    if {$floor_ddc_entry eq "lane" && [llength $channels] == $lane_after + 1} {
        set ddc_y1 $cursor
        set cursor [expr {$cursor - $lane}]
        set ddc_y0 $cursor
    }
}
set column_east [expr {$core_llx + $history_width}]

# Size the corridor and its pockets
set corridor_width [snap_up [expr {double($floor_corridor_wires) / $floor_corridor_layers * $floor_corridor_pitch / $floor_corridor_track_use}] $site_width]
set bank_area [expr {$pass_area / 2.0}]
set pocket_area [expr {$bank_area / $floor_pocket_density}]
set pocket_width [snap_up [expr {max($corridor_width, $pocket_area / $floor_pocket_reach)}] $site_width]
set pocket_depth [snap_up [expr {$pocket_area / $pocket_width}] $row_height]

# Rows along the pass-through pins, added to each pocket, for the port
# buffers alone
set pass_pin_depth [expr {$floor_pass_pin_rows * $row_height}]
set pocket_depth [expr {$pocket_depth + $pass_pin_depth}]

if {$floor_arrangement ni {row corridor_west}} {
    error "floorplan: arrangement $floor_arrangement is neither row nor corridor_west"
}
if {$floor_arrangement eq "row"} {
    # Place the coefficient banks on the north and south edges, pins facing the MAC
    set coef_x [snap_up [expr {$column_east + $floor_column_gap}] $site_width]
    place_macro_at [dict get $coef 0] $coef_x [expr {$core_ury - $coef_height}] R0
    place_macro_at [dict get $coef 1] $coef_x $core_lly MX
    set coef_east [expr {$coef_x + $coef_width}]
} else {
    # Open the corridor and its pockets beside the history column
    set pocket_x [snap_up [expr {$column_east + $floor_column_gap}] $site_width]
    set pocket_east [expr {$pocket_x + $pocket_width}]
    set corridor_x [snap_up [expr {$pocket_x + ($pocket_width - $corridor_width) / 2.0}] $site_width]
    set corridor_east [expr {$corridor_x + $corridor_width}]

    # Size the channel of the coefficient pair from the wires that leave it
    # through its mouths on the horizontal layers; its two fences hold at
    # least their rows of capture registers
    set coef_pattern {^u_coef\.g_bank\[(0|1)\]\.u_sram\.}
    set coef_wires [wires_leaving $coef_pattern]
    set coef_sized $coef_wires
    if {$floor_coef_channel_wires ne ""} {
        if {$coef_wires > $floor_coef_channel_wires} {
            error "floorplan: the netlist gives the coefficient pair $coef_wires channel wires, over the $floor_coef_channel_wires of the settings"
        }
        set coef_sized $floor_coef_channel_wires
    }
    set coef_need [expr {$coef_sized * $floor_channel_pitch / $track_use}]
    set coef_least [expr {2 * ($floor_coef_fence_rows * $row_height + $floor_macro_halo)}]
    set coef_channel [expr {$floor_macro_halo * 2 + [snap_up [expr {max($coef_need, $coef_least) - 2 * $floor_macro_halo}] $row_height]}]
    puts [format "floorplan: channel of the coefficient pair: %d wires leave it in the netlist, sized for %d, needs %.1f um, %.2f um wide" \
        $coef_wires $coef_sized $coef_need $coef_channel]

    # Place the coefficient pair on the north edge east of the north pocket,
    # pins facing their channel
    # Rows between the north pocket and the pair are fed by neither the
    # column nor the pair: leave room there for the TopMetal1 strap pair that
    # the power grid puts one clearance east of the pocket, and its pitch
    # rounding of one TopMetal1 track
    set strap_room [expr {$pdn_top_clearance + 2 * $pdn_top_width + $pdn_top_spacing + 2.28}]
    set coef_x [snap_up [expr {$pocket_east + $strap_room + $floor_macro_halo}] $site_width]
    set coef_east [expr {$coef_x + $coef_width}]
    if {$coef_east + $floor_macro_halo > $core_urx} {
        error [format "floorplan: coefficient pair from x %.2f to %.2f um does not fit the core, east edge %.2f um" \
            $coef_x $coef_east $core_urx]
    }
    set coef_upper_y [expr {$core_ury - $coef_height}]
    set coef_lower_y [expr {$coef_upper_y - $coef_channel - $coef_height}]
    place_macro_at [dict get $coef 0] $coef_x $coef_upper_y R0
    place_macro_at [dict get $coef 1] $coef_x $coef_lower_y MX
}
puts [format "floorplan: corridor %.2f um wide; pockets %.2f x %.2f um for %.0f um2 of flops each" \
    $corridor_width $pocket_width $pocket_depth $bank_area]

# Place the corridor where the middle column and the east side reach equal density
set macro_boxes {}
foreach inst [concat [dict values $history] [dict values $coef]] {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc free_area {x0 x1 y0 y1} {
    set area [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set h $::floor_macro_halo
        set w [expr {min($x1, $bx1 + $h) - max($x0, $bx0 - $h)}]
        set t [expr {min($y1, $by1 + $h) - max($y0, $by0 - $h)}]
        if {$w > 0 && $t > 0} {
            set area [expr {$area - $w * $t}]
        }
    }
    return $area
}
if {$floor_arrangement eq "row"} {
    set corridor_least [expr {$coef_east + $floor_macro_halo + $site_width + ($pocket_width - $corridor_width) / 2.0}]
    set corridor_x $corridor_least
    for {set x $corridor_least} {$x < $core_urx - $corridor_width - 50.0} {set x [expr {$x + $site_width * 10}]} {
        set middle_density [expr {$middle_area / [free_area $column_east $x $core_lly $core_ury]}]
        set east_density [expr {$east_area / [free_area [expr {$x + $corridor_width}] $core_urx $core_lly $core_ury]}]
        set corridor_x $x
        if {$middle_density <= $east_density} {
            break
        }
    }
    set corridor_x [snap_up $corridor_x $site_width]
    set corridor_east [expr {$corridor_x + $corridor_width}]
    set pocket_x [expr {$corridor_x - ($pocket_width - $corridor_width) / 2.0}]
    set pocket_x [snap_up $pocket_x $site_width]
    set pocket_east [expr {$pocket_x + $pocket_width}]
}
puts [format "floorplan: corridor from x %.2f to %.2f, pockets from %.2f to %.2f" $corridor_x $corridor_east $pocket_x $pocket_east]

# Cut rows under the macros and their halos
cut_rows -halo_width_x $floor_macro_halo -halo_width_y $floor_macro_halo -row_min_width 20

# Widen each SRAM's Metal1 obstruction by a margin. The router keeps a wire
# only the LEF's least Metal1 space (0.18 um) from a macro's obstruction, but
# the SRAMs draw wide Metal1 at their edges, and rule M1.e asks 0.22 um to it.
set metal1 [[$db getTech] findLayer Metal1]
set margin [to_dbu $floor_macro_metal1_margin]
foreach inst [concat [dict values $history] [dict values $coef]] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Keep other logic out of the corridor
set north_pocket [list $pocket_x [expr {$core_ury - $pocket_depth}] $pocket_east $core_ury]
set south_pocket [list $pocket_x $core_lly $pocket_east [expr {$core_lly + $pocket_depth}]]
create_blockage -region [list $corridor_x [expr {$core_lly + $pocket_depth}] $corridor_east [expr {$core_ury - $pocket_depth}]] \
    -max_density [expr {100.0 * $floor_corridor_density}]

# Thin out the logic on both sides of the corridor where the top history
# channel and the coefficient pair's west mouth turn south past the pair
if {$floor_arrangement eq "corridor_west" && $floor_crossing_depth > 0} {
    set crossing_y0 [expr {$coef_lower_y - $floor_crossing_depth}]
    set crossing_y1 [expr {$core_ury - $pocket_depth}]
    foreach {x0 x1} [list [expr {$column_east + $floor_macro_halo}] $corridor_x $corridor_east [expr {$coef_x - $floor_macro_halo}]] {
        create_blockage -region [list $x0 $crossing_y0 $x1 $crossing_y1] -max_density [expr {100.0 * $floor_crossing_density}]
    }
    puts [format "floorplan: crossing beside the corridor from y %.2f to %.2f at %.0f%% density" \
        $crossing_y0 $crossing_y1 [expr {100.0 * $floor_crossing_density}]]
}

# Fence the pass-through banks into their pockets
proc fence {name box pattern} {
    set region [odb::dbRegion_create $::block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp $pattern [pfb_name $inst]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: fence $name holds $count cells"
    return $count
}
if {$floor_pass_pin_rows > 0} {
    lassign $north_pocket x0 y0 x1 y1
    fence pass_north_pins [list $x0 [expr {$y1 - $pass_pin_depth}] $x1 $y1] {^$}
    set north_pocket [list $x0 $y0 $x1 [expr {$y1 - $pass_pin_depth}]]
    lassign $south_pocket x0 y0 x1 y1
    fence pass_south_pins [list $x0 $y0 $x1 [expr {$y0 + $pass_pin_depth}]] {^$}
    set south_pocket [list $x0 [expr {$y0 + $pass_pin_depth}] $x1 $y1]
}
set north_count [fence pass_north $north_pocket {^u_pass\.stage1_}]
set south_count [fence pass_south $south_pocket {^u_pass\.stage2_}]
if {$north_count != $floor_corridor_wires || $south_count != $floor_corridor_wires} {
    error "floorplan: pass-through banks hold $north_count and $south_count flops, expected $floor_corridor_wires each"
}

# Fence each channel for its two banks' capture registers and input drivers,
# so that the placer keeps shared logic out and the channels carry only the
# wires of their own banks
foreach entry $channels {
    lassign $entry pair channel_y0 channel_y1
    lassign $pair upper lower
    set count [fence channel_${upper}_$lower [list $core_llx $channel_y0 $column_east $channel_y1] [channel_pattern $pair]]
    if {$count == 0} {
        error "floorplan: no cells of banks $upper and $lower for their channel"
    }
    if {$floor_ddc_entry eq "mouth" && $pair eq $floor_ddc_pair} {
        set ddc_y0 $channel_y0
        set ddc_y1 $channel_y1
    }
}

# Fence each coefficient bank's capture registers, its capture clock gate and
# its enable gates into rows along the bank's pin edge, across the bank's
# width, so that each read wire runs straight from its pin to its register
if {$floor_coef_fence_rows > 0} {
    set coef_fences {}
    foreach bank [lsort -integer [dict keys $coef]] {
        set box [[dict get $coef $bank] getBBox]
        set macro_y0 [expr {[$box yMin] / double($dbu)}]
        set macro_y1 [expr {[$box yMax] / double($dbu)}]
        set depth [expr {$floor_coef_fence_rows * $row_height}]
        if {$macro_y1 >= $core_ury - 1e-6} {
            set y1 [expr {$core_lly + floor(($macro_y0 - $floor_macro_halo - $core_lly) / $row_height + 1e-6) * $row_height}]
            set y0 [expr {$y1 - $depth}]
        } else {
            set y0 [expr {$core_lly + ceil(($macro_y1 + $floor_macro_halo - $core_lly) / $row_height - 1e-6) * $row_height}]
            set y1 [expr {$y0 + $depth}]
        }
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set count [fence coef_$bank [list $x0 $y0 $x1 $y1] "^u_coef\\.g_bank\\\[$bank\\\]\\.u_sram\\."]
        if {$count == 0} {
            error "floorplan: no capture registers of coefficient bank $bank for its fence"
        }
        puts [format "floorplan: coefficient bank %d capture fence from y %.2f to %.2f" $bank $y0 $y1]
        lappend coef_fences $y0 $y1
    }

    # Keep other logic out of the facing pair's channel between the two
    # fences, whose tracks carry the read wires to the mouths
    if {$floor_arrangement eq "corridor_west"} {
        set middle [lsort -real [lrange $coef_fences 0 3]]
        create_blockage -region [list $x0 [lindex $middle 1] $x1 [lindex $middle 2]] -max_density [expr {100.0 * $floor_corridor_density}]
        puts [format "floorplan: coefficient channel kept for wires from y %.2f to %.2f" [lindex $middle 1] [lindex $middle 2]]
    }
}

while {[set joined [pfb_join_fences]] > 0} {
    puts "floorplan: $joined cells joined their loads' fence"
}

# Give the lane one row on the row grid nearest its middle, and fence it for
# the port buffers of its pins alone. The banks' N-well reaches their back
# edges, so turn the row's VDD edge, the side of the cells' N-well, to the
# farther bank. The row abuts no other row, so the core rows' alternation does
# not bind it.
if {$floor_ddc_entry eq "lane"} {
    set lane_row_y [expr {$core_lly + round((($ddc_y0 + $ddc_y1) / 2.0 - $core_lly) / $row_height - 0.5) * $row_height}]
    set lane_below [expr {$lane_row_y - $ddc_y0}]
    set lane_above [expr {$ddc_y1 - $lane_row_y - $row_height}]
    if {$lane_above >= $lane_below} {
        set lane_orient R0
        set lane_well $lane_above
    } else {
        set lane_orient MX
        set lane_well $lane_below
    }
    if {$lane_well < $floor_lane_well_clearance - 1e-6} {
        error [format "floorplan: lane row VDD edge %.2f um from a bank, needs %.2f um" $lane_well $floor_lane_well_clearance]
    }
    odb::dbRow_create $block lane_row $row_site [to_dbu $core_llx] [to_dbu $lane_row_y] $lane_orient HORIZONTAL \
        [expr {int(($column_east - $core_llx) / $site_width)}] [expr {round($site_width * $dbu)}]
    puts [format "floorplan: lane row at y %.2f, %s, VDD edge %.2f um from a bank" $lane_row_y $lane_orient $lane_well]
    set region [odb::dbRegion_create $block ddc_lane]
    odb::dbBox_create $region [to_dbu $core_llx] [to_dbu $ddc_y0] [to_dbu $column_east] [to_dbu $ddc_y1]
    $region setRegionType EXCLUSIVE
    odb::dbGroup_create $region ddc_lane
}

# Place the pins
proc pin_size {layer} {
    set width [expr {[[[$::db getTech] findLayer $layer] getWidth] / double($::dbu)}]
    return [list $width 1.0]
}
proc place_pin_row {ports edge start pitch} {
    set vertical [expr {$edge eq "north" || $edge eq "south"}]
    set layer [expr {$vertical ? $::floor_pin_layer_vertical : $::floor_pin_layer_horizontal}]
    set size [pin_size $layer]
    if {!$vertical} {
        set size [list [lindex $size 1] [lindex $size 0]]
    }
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list $position [expr {$::die_height - 0.5}]] }
            south { set location [list $position 0.5] }
            west  { set location [list 0.5 $position] }
            east  { set location [list [expr {$::die_width - 0.5}] $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
# Pass-through pins, north and south in one order at the same x, across the pockets
set pass_in [ports pass_in_valid pass_in_side pass_in_data]
set pass_out [ports pass_out_valid pass_out_side pass_out_data]
set pass_pitch [snap_down [expr {$pocket_width / [llength $pass_in]}] 0.48]
set pass_start [snap_up [expr {$pocket_x + ($pocket_width - $pass_pitch * ([llength $pass_in] - 1)) / 2.0}] 0.48]
place_pin_row $pass_in north $pass_start $pass_pitch
place_pin_row $pass_out south $pass_start $pass_pitch

# Down-converter pins in the lane or the channel mouth, on every track
set middle_y [expr {($core_lly + $core_ury) / 2.0}]
set ddc_pitch $floor_ddc_pin_pitch
set ddc_start [snap_up [expr {($ddc_y0 + $ddc_y1) / 2.0 - $ddc_pitch * ([llength $ddc] - 1) / 2.0}] 0.42]
place_pin_row $ddc west $ddc_start $ddc_pitch
puts [format "floorplan: down-converter pins in the %s from y %.2f to %.2f" $floor_ddc_entry $ddc_y0 $ddc_y1]

# Channel pins on the east edge, centred
set chan [ports chan_valid chan_input chan_index chan_i chan_q]
set chan_start [snap_up [expr {$middle_y - $floor_pin_pitch_east * ([llength $chan] - 1) / 2.0}] 0.42]
place_pin_row $chan east $chan_start $floor_pin_pitch_east

# Clock, reset, test and register pins on the south edge, east of the south pocket
set south [ports core_clk core_rst_n test_mode scan_en scan_in scan_out reg_clk reg_rst_n \
    reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata]
set south_start [snap_up [expr {$pocket_east + 20.0}] 0.48]
set south_end [expr {$south_start + $floor_pin_pitch_south * ([llength $south] - 1)}]
if {$south_end > $die_width - $floor_margin_x} {
    error [format "floorplan: the last of %d south pins falls at x %.2f um, off the die's %.2f um less its margin" \
        [llength $south] $south_end $die_width]
}
place_pin_row $south south $south_start $floor_pin_pitch_south

# Fence the registers of the ports that the settings name beside their
# pins, where the placer would pull them towards the logic that they share
array set flop_master $scan_flop_pairs
foreach {plain scan} $scan_flop_pairs {
    set flop_master($scan) $scan
}
proc port_registers {bterm} {
    set found {}
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set input [expr {[$bterm getIoType] eq "INPUT"}]
            if {$input == [$iterm isOutputSignal]} {
                continue
            }
            if {[info exists ::flop_master([[$inst getMaster] getName])]} {
                if {!$input || [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            } elseif {[pfb_is_repeater $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == $input && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}
foreach {patterns name depth} $floor_port_register_fences {
    set registers {}
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [[$bterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$bterm getBBox]
        set x0 [expr {min($x0, [$pin xMin] / double($dbu))}]
        set y0 [expr {min($y0, [$pin yMin] / double($dbu))}]
        set x1 [expr {max($x1, [$pin xMax] / double($dbu))}]
        set y1 [expr {max($y1, [$pin yMax] / double($dbu))}]
        set registers [concat $registers [port_registers $bterm]]
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        error "floorplan: no port registers of $patterns for fence $name"
    }
    set area 0.0
    foreach inst $registers {
        set master [$inst getMaster]
        if {[info exists scan_twin([$master getName])]} {
            set master [$db findMaster $scan_twin([$master getName])]
        }
        set area [expr {$area + [master_area $master]}]
    }
    if {$x1 >= $die_width - 1.0} {
        set box [list [expr {$core_urx - $depth}] [expr {max($core_lly, $y0 - $depth)}] $core_urx [expr {min($core_ury, $y1 + $depth)}]]
    } elseif {$y0 <= 1.0} {
        # Other pins share the south edge: span the group's own pins alone
        set box [list $x0 $core_lly $x1 [expr {$core_lly + $depth}]]
    } elseif {$x0 <= 1.0} {
        # Pins in the lane: hold the registers where the lane leaves the column
        set lane_end [expr {$column_east + $floor_macro_halo}]
        set box [list $lane_end [expr {max($core_lly, $y0 - $depth)}] [expr {$lane_end + $depth}] [expr {min($core_ury, $y1 + $depth)}]]
    } else {
        error "floorplan: port fence $name only on the east, south or west edge"
    }
    lassign $box bx0 by0 bx1 by1
    set room [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    if {$area > 0.5 * $room} {
        error [format "floorplan: port fence %s of %.0f um2 holds %.0f um2 of registers, over half" $name $room $area]
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [to_dbu $bx0] [to_dbu $by0] [to_dbu $bx1] [to_dbu $by1]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers {
        $group addInst $inst
    }
    puts [format "floorplan: fence %s holds %d port registers of %s (%.0f um2) in %.2f x %.2f um at (%.2f, %.2f)" \
        $name [llength $registers] $patterns $area [expr {$bx1 - $bx0}] [expr {$by1 - $by0}] $bx0 $by0]
}

# Every port must now be placed
set unplaced 0
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        puts "floorplan: port [$bterm getName] has no place"
        incr unplaced
    }
}
pfb_gate unplaced_ports $unplaced

# Stop on a pin off the die, over a macro, or over a fence other than its
# own port fence: a pin there has no room for its buffer and wire
proc own_fence {name} {
    foreach {pattern fence} $::floor_port_fences {
        if {[string match $pattern $name]} {
            return $fence
        }
    }
    return ""
}
set reach [to_dbu 20.0]
set die [$block getDieArea]
set blocked {}
foreach bterm [$block getBTerms] {
    set pin [$bterm getBBox]
    set name [$bterm getName]
    if {[$pin xMin] < [$die xMin] || [$pin xMax] > [$die xMax] || [$pin yMin] < [$die yMin] || [$pin yMax] > [$die yMax]} {
        lappend blocked "$name off the die"
        continue
    }
    set x0 [expr {max([$die xMin], [$pin xMin] - $reach)}]
    set x1 [expr {min([$die xMax], [$pin xMax] + $reach)}]
    set y0 [expr {max([$die yMin], [$pin yMin] - $reach)}]
    set y1 [expr {min([$die yMax], [$pin yMax] + $reach)}]
    set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin] \
            && (($cx > [$box xMin] && $cx < [$box xMax]) || ($cy > [$box yMin] && $cy < [$box yMax]))} {
            lappend blocked "$name over [pfb_name $inst]"
        }
    }
    foreach region [$block getRegions] {
        if {[$region getName] eq [own_fence $name]} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin] \
                && (($cx > [$box xMin] && $cx < [$box xMax]) || ($cy > [$box yMin] && $cy < [$box yMax]))} {
                lappend blocked "$name over fence [$region getName]"
            }
        }
    }
}
foreach entry [lrange $blocked 0 9] {
    puts "floorplan: pin $entry"
}
if {[llength $blocked] > 0} {
    error "floorplan: [llength $blocked] pins off the die, over a macro or over another fence"
}

# Report the regions' estimated densities
if {$floor_arrangement eq "row"} {
    set regions [list \
        channels $channel_area [expr {[tcl::mathop::+ {*}[dict values $channel_width]] * $history_width}] \
        middle $middle_area [free_area $column_east $corridor_x $core_lly $core_ury] \
        corridor $pass_area [expr {2 * $pocket_width * $pocket_depth}] \
        east $east_area [free_area $corridor_east $core_urx $core_lly $core_ury]]
} else {
    set strip_area [expr {$corridor_width * ($core_height - 2 * $pocket_depth) + 2 * $pocket_width * $pocket_depth}]
    set coef_rows [expr {$coef_width * ($coef_channel - 2 * $floor_macro_halo)}]
    set regions [list \
        channels $channel_area [expr {[tcl::mathop::+ {*}[dict values $channel_width]] * $history_width}] \
        corridor $pass_area [expr {2 * $pocket_width * $pocket_depth}] \
        logic [expr {$middle_area + $east_area}] \
            [expr {[free_area $column_east $core_urx $core_lly $core_ury] - $strip_area - $coef_rows}]]
}
puts "floorplan: region estimate (cells after scan swap)"
foreach {name area room} $regions {
    puts [format "floorplan:   %-9s %10.0f um2 of cells in %10.0f um2, density %.1f%%" $name $area $room [expr {100.0 * $area / $room}]]
}

# Record the floorplan for the later stages and the checks
set record [open $stage_out/floorplan.rpt w]
foreach name {outline_fixed die_width die_height aspect core_llx core_lly core_urx core_ury cell_area macro_area utilization \
    column_min channel channel_min lane ddc_y0 ddc_y1 corridor_x corridor_east pocket_x pocket_east pocket_depth pass_start pass_pitch} {
    puts $record [format "%s %.4f" $name [set $name]]
}
foreach pair $floor_history_pairs {
    puts $record [format "channel_%s %.4f %d" [join $pair _] [dict get $channel_width $pair] [dict get $channel_wires $pair]]
}
close $record

pfb_check_macros
pfb_check_unconstrained
pfb_hook floorplan
pfb_write
