# Clock trees of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN) $cts_corners

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set geometry [pfb_geometry]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
set cts_tool_options {}
pfb_hook cts
estimate_parasitics -placement

# Region of a core clock load: a history channel by its fence, otherwise a
# tile of the middle column, the east side or a corridor pocket by place
proc clock_region {iterm} {
    global geometry dbu cts_middle_split_x cts_split_y cts_east_tiles
    set group [pfb_load_group $iterm]
    if {[string match channel_* $group]} {
        return $group
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set half [expr {$y >= $cts_split_y ? "north" : "south"}]
    set region [pfb_region $geometry $x $y]
    if {$region eq "middle" && $::cts_middle_whole} {
        return middle
    }
    if {$region eq "middle"} {
        return "middle_[expr {$x < $cts_middle_split_x ? "west" : "east"}]_$half"
    }
    if {$region eq "east" && [llength $cts_east_tiles] == 2} {
        lassign $cts_east_tiles columns rows
        lassign [dict get $geometry strip] x0 y0 x1 y1
        lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
        set column [expr {min($columns - 1, int(($x - $x1) / (($core_x1 - $x1) / $columns)))}]
        set row [expr {min($rows - 1, int(($y - $core_y0) / (($core_y1 - $core_y0) / $rows)))}]
        return "east_${column}_$row"
    }
    return ${region}_$half
}

proc is_clock_gate {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::cts_gate_cell}]
}

# Split pins into groups of 8 at most, halving each group across its longer
# side
proc split_pins {iterms} {
    if {[llength $iterms] <= $::cts_cluster_size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -real -index [expr {$wide ? 1 : 2}] $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]]] [split_pins [lrange $sorted $half end]]]
}

# Buffer in front of loads of the core clock's net
proc clock_buffer {cell name iterms {place {}}} {
    global block
    if {$place eq ""} {
        set place [pfb_pin_centre $iterms]
    }
    set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell $cell -net core_clk -load_pins $pins \
        -location $place -buffer_name $name -net_name $name]
    return [$block findInst [get_full_name $buffer]]
}

# Inverter in front of loads of one net. The resizer inserts buffers only,
# so the inverter is wired in the database.
proc clock_inverter {cell name iterms place} {
    global block dbu
    set net [[lindex $iterms 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Split the core clock's sinks at the middle of the core and of the middle
# column, so that each tile's root serves one side of the design
set core [dict get $geometry core]
set cts_split_y [expr {([lindex $core 1] + [lindex $core 3]) / 2.0}]
set cts_middle_split_x [expr {([dict get $geometry column_east] + [lindex [dict get $geometry strip] 0]) / 2.0}]
set clock_net [$block findNet core_clk]

# Move each clock gate of the core clock to the centre of the registers that
# it clocks, so that the branch behind its weak output starts in the middle
# of its loads. A centre in the corridor strip moves to the strip's nearer
# side.
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || ![is_clock_gate $iterm]} {
        continue
    }
    set inst [$iterm getInst]
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
            lappend loads $load
        }
    }
    lassign [pfb_pin_centre $loads] x y
    if {[pfb_region $geometry $x $y] eq "corridor"} {
        lassign [dict get $geometry strip] x0 y0 x1 y1
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - 5.0 : $x1 + 5.0}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Sort the core clock's loads by region
set regions [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
        dict lappend regions [clock_region $iterm] $iterm
    }
}

# Give each region a root buffer at the centre of its registers and SRAM
# clock pins, and each group of up to 8 of its clock gates a buffer of its
# own. The gates are then fed one level earlier than the registers, which
# makes up for the gate's own delay. The loads of a region of 8 or fewer
# hang on its branch.
set taps [dict create]
set roots {}
set tree_nets {}
foreach region [lsort [dict keys $regions]] {
    set iterms [dict get $regions $region]
    set part [lindex [split $region _] 0]

    # SRAM clock pins that lead their registers join the part's branch
    if {$cts_macro_taps eq "branch"} {
        set registers {}
        foreach iterm $iterms {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict lappend taps $part $iterm
                puts [format "cts: %-28s SRAM clock pin on the %s branch" [[$iterm getInst] getName] $part]
            } else {
                lappend registers $iterm
            }
        }
        set iterms $registers
        if {[llength $iterms] == 0} {
            continue
        }
    }
    if {[llength $iterms] <= $cts_cluster_size} {
        dict lappend taps $part {*}$iterms
        continue
    }
    set gates {}
    set others {}
    foreach iterm $iterms {
        if {[is_clock_gate $iterm]} {
            lappend gates $iterm
        } else {
            lappend others $iterm
        }
    }
    set groups [list root_$region $others]
    set index 0
    foreach group [split_pins $gates] {
        lappend groups gates_${region}_[incr index] $group
    }
    foreach {name loads} $groups {
        if {[llength $loads] == 0} {
            continue
        }
        set inst [clock_buffer $cts_root_cell clock_$name $loads]
        lappend roots $inst
        lappend tree_nets [[[$inst findITerm X] getNet] getName]
        dict lappend taps $part [$inst findITerm A]
        puts [format "cts: %-28s %5d loads at (%.1f, %.1f)" $name [llength $loads] {*}[pfb_pin_centre $loads]]
    }
}

# Build the trunk. Each part of the floorplan gets a branch buffer at the
# centre of its roots, in groups of 8 at most, and each branch an inverter
# at the pin that drives its long wire. An inverter at the pin drives those.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {max([$pin_box yMax] / double($dbu), [lindex $core 1]) + 5.0}]
set trunk {}
set drivers {}
foreach part [lsort [dict keys $taps]] {
    set index 0
    foreach group [split_pins [dict get $taps $part]] {
        set name ${part}_[incr index]

        # With the gates ahead, clock gates, their buffers and SRAM clock
        # pins skip the branch buffer and take the wire that feeds it. A
        # gated register has two more cells above it than a free one, and
        # would otherwise set the insertion that every free root is padded up
        # to.
        set ahead {}
        set behind {}
        foreach iterm $group {
            set inst [$iterm getInst]
            if {$cts_gate_taps eq "ahead" && ([[$inst getMaster] isBlock] || [is_clock_gate $iterm] \
                || [string match clock_gates_* [$inst getName]])} {
                lappend ahead $iterm
            } else {
                lappend behind $iterm
            }
        }
        if {[llength $behind] > 0} {
            set branch [clock_buffer $cts_trunk_cell clock_branch_$name $behind]
            lappend trunk $branch
            lappend ahead [$branch findITerm A]
        }

        # Split a wire longer than the trunk reach with repeaters at even
        # steps. The delay of a longer wire, and of a pad at its end, depends
        # too much on how the wire is estimated.
        lassign [pfb_pin_centre $ahead] x y
        set steps [expr {int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / $cts_trunk_reach))}]
        set loads $ahead
        for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
            set place [list [expr {$pin_x + ($x - $pin_x) * $step / $steps}] [expr {$pin_y + ($y - $pin_y) * $step / $steps}]]
            set repeater [clock_buffer $cts_trunk_cell clock_repeater_${name}_$step $loads $place]
            lappend trunk $repeater
            set loads [list [$repeater findITerm A]]
        }
        set driver [clock_inverter $cts_drive_cell clock_drive_$name $loads [list $pin_x $pin_y]]
        lappend trunk $driver
        lappend drivers [$driver findITerm A]
        puts [format "cts: branch %-21s %5d taps at (%.1f, %.1f)" $name [llength $group] {*}[pfb_pin_centre $group]]
    }
}
lappend trunk [clock_inverter $cts_drive_cell clock_trunk $drivers [list $pin_x $pin_y]]
set_dont_touch [lmap inst $trunk {get_cells [$inst getName]}]
global_connect

# Route the trunk's long wires wide, so that their resistance does not set
# the arrival of the farthest branches
if {$cts_trunk_width ne ""} {
    create_ndr -name clock_trunk -width *$cts_trunk_width -spacing *$cts_trunk_width
    foreach inst $trunk {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                assign_ndr -ndr clock_trunk -net [[$iterm getNet] getName]
            }
        }
    }
}

# Give every clock gate of both clocks a buffer beside it, so that the
# gate's weak output drives one small load and the tree behind it starts
# from a strong driver
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cts_gate_cell} {
        continue
    }
    set box [$inst getBBox]
    set place [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $cts_gate_buffer_cell -net [[[$inst findITerm GCLK] getNet] getName] \
        -location $place -buffer_name clock_gated -net_name clock_gated]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend roots $buffer
    lappend gated_nets [[[$buffer findITerm X] getNet] getName]
}
puts "cts: [llength $gated_nets] nets behind clock gates"

# Build the tree below each root and each gate, and the register port's
# clock tree, at the slow corner. IHP's fanout limit of 8 binds clock nets
# too. The tree builder holds the roots' own nets to it only when the
# design sets it, so it is set here.
set_max_fanout $cts_cluster_size [current_design]
clock_tree_synthesis -clk_nets [concat $tree_nets $gated_nets reg_clk] \
    -sink_clustering_size $cts_cluster_size {*}$cts_tool_options
set_dont_touch [lmap inst $roots {get_cells [$inst getName]}]

# Read the constraints again, so that the port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(PFB_SDC)
set_propagated_clock [all_clocks]

# Balance the trees on global routes. Estimates from the placement take the
# long trunk wires at more than twice the delay that the routes give. The
# latest sink of the first routes stays the mark for every round.
while {[pfb_join_fences] > 0} {}
detailed_placement
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
set marks [dict create]
foreach clock {core_clk reg_clk} {
    dict set marks $clock [pfb_latest_sink $clock]
}

# Record the core clock's tree on its first routes, before any pad
pfb_clock_sinks core_clk $stage_out/clock_first_routes.txt
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
    global_route -start_incremental
    set pads 0
    dict for {clock late} $marks {
        incr pads [pfb_balance_clock $clock $late]
    }
    while {[pfb_join_fences] > 0} {}
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "cts: balancing round $round added $pads clock buffers"
    if {$pads == 0} {
        break
    }
}

# Repair setup, then hold at both corners, on the global routes. Setup
# repair leaves the tree as built. The SRAM inputs need a hold margin,
# because their hold times grow with the clock slew at the macro.
global_route -start_incremental
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
set held [pfb_hold_guard 1]
repair_timing -hold -hold_margin $cts_hold_margin
pfb_hold_release $held

# Give new cells their fences, then legalize
while {[set joined [pfb_join_fences]] > 0} {
    puts "cts: $joined cells joined their loads' fence"
}
puts "cts: [pfb_fence_pass_repeaters] pass-through repeaters fenced into the corridor strip"
detailed_placement
global_route -end_incremental
pfb_check_placement cts

# Report timing and the trees at each corner
estimate_parasitics -global_routing
pfb_slack_report $stage_out/timing.rpt
foreach corner $cts_corners {
    report_clock_latency -scenes $corner -digits 3 >> $stage_out/timing.rpt
    report_clock_skew -scenes $corner -digits 3 >> $stage_out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_out/timing.rpt
report_design_area

pfb_check_unconstrained
pfb_check_supplies 1
pfb_check_macros
pfb_write
