# Routing of the pfb block

source [file join [file dirname [info script]] open.tcl]
set ::clock_tree_built 1
pfb_open $::env(PFB_IN) $cts_corners

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
pfb_hook route

# Guard the SRAM pins with diodes. The macros' abstracts carry no antenna
# values, so a long net into or out of a macro can break the rule in the GDS
# while the router's own check passes. A second pass after repair guards the
# pins that have no diode on their net within reach, because the repair gave
# them new nets.
set diode_master [$db findMaster $route_diode_cell]
set diodes 0
proc place_macro_diodes {{uncovered_only 0}} {
    global block diode_master diodes
    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set guarded {}
            set driver ""
            set near {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
                if {[[$other getInst] getMaster] eq $diode_master} {
                    lappend near [[$other getInst] getLocation]
                }
            }
            if {[$iterm isInputSignal]} {
                if {$driver ne "" && [pfb_is_tie $driver]} {
                    continue
                }
                lappend guarded $iterm
            } else {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
                        lappend guarded $other
                    }
                }
            }
            foreach pin $guarded {
                set box [$pin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set covered 0
                foreach place [expr {$uncovered_only ? $near : {}}] {
                    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $::route_diode_reach * [$block getDefUnits]} {
                        set covered 1
                    }
                }
                if {$covered} {
                    continue
                }
                set diode [odb::dbInst_create $block $diode_master "macro_diode_[incr diodes]"]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                set group [pfb_load_group $pin]
                if {$group ne "none"} {
                    [$block findGroup $group] addInst $diode
                }
                incr placed
            }
        }
    }
    return $placed
}
puts "route: [place_macro_diodes] diodes at the SRAM pins"
global_connect
detailed_placement
pfb_check_placement route

# Route globally, with capacity kept back on each layer for detailed routing
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_out/congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(PFB_SDC)
set_propagated_clock [all_clocks]
pfb_slack_report $stage_out/global_route.rpt

# Balance the trees again on the global routes, up to the latest sink of
# each clock as the routes give it
set marks [dict create]
foreach clock {core_clk reg_clk} {
    dict set marks $clock [pfb_latest_sink $clock]
}
for {set round 1} {$round <= $route_balance_rounds} {incr round} {
    global_route -start_incremental
    set pads 0
    dict for {clock late} $marks {
        incr pads [pfb_balance_clock $clock $late]
    }
    while {[pfb_join_fences] > 0} {}
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "route: balancing round $round added $pads clock buffers"
    if {$pads == 0} {
        break
    }
}

# Repair what the routes broke, within an incremental session
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
set held [pfb_hold_guard]
repair_timing -hold -hold_margin $cts_hold_margin
pfb_hold_release $held
puts "route: [place_macro_diodes 1] diodes at SRAM pins that repair gave new nets"
global_connect
while {[pfb_join_fences] > 0} {}
pfb_fence_pass_repeaters
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
pfb_slack_report $stage_out/repaired.rpt

# Repair antennas on the global routes
repair_antennas $route_diode_cell -ratio_margin $route_antenna_margin
while {[pfb_join_fences] > 0} {}
detailed_placement
pfb_check_placement route

# Fill the rows before detailed routing, with plain fill cells
filler_placement $route_fill_cells
global_connect

# Route in detail
detailed_route -output_drc $stage_out/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set violations 0
if {[file exists $stage_out/drc.rpt]} {
    set channel [open $stage_out/drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
pfb_gate router_violations $violations
pfb_gate antenna_violations [check_antennas -report_file $stage_out/antenna.rpt]

# Report timing on the routes, area and wire length
estimate_parasitics -global_routing
pfb_slack_report $stage_out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_out/timing.rpt
report_design_area
pfb_wire_report $stage_out/wires.rpt

pfb_check_unconstrained
pfb_check_supplies 1
pfb_check_macros
pfb_write
