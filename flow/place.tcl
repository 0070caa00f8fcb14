# Placement of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
pfb_hook place

# Give each tie load its own cell, then repair slew, load, fanout and long wires
repair_tie_fanout -separation 1.0
estimate_parasitics -placement
repair_design

# Let tie cells and enable or reset buffers that serve only fenced cells
# into their fence, so that legalization keeps them beside their loads.
# Repeaters of the pass-through data stay in the corridor between the fences.
proc join_fences {} {
    set joined 0
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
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
                    set group [[$load getInst] getGroup]
                    lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
                }
            }
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                lappend groups none
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && $groups ne "none"} {
            [$::block findGroup $groups] addInst $inst
            incr joined
        }
    }
    return $joined
}
while {[set joined [join_fences]] > 0} {
    puts "place: $joined cells joined their loads' fence"
}

# Fence the strip for the pass-through repeaters, so that legalization keeps
# other cells out, and move those that repair left there to its sides
lassign [dict get [pfb_geometry] strip] strip_x0 strip_y0 strip_x1 strip_y1
set region [odb::dbRegion_create $block corridor_repeaters]
odb::dbBox_create $region [expr {round($strip_x0 * $dbu)}] [expr {round($strip_y0 * $dbu)}] \
    [expr {round($strip_x1 * $dbu)}] [expr {round($strip_y1 * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region corridor_repeaters]
set repeaters 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [pfb_is_repeater $inst] && [pfb_on_pass_data $inst]} {
        $group addInst $inst
        set box [$inst getBBox]
        set x [expr {min(max([$box xMin], round($strip_x0 * $dbu)), round($strip_x1 * $dbu) - [$box dx])}]
        set y [expr {min(max([$box yMin], round($strip_y0 * $dbu)), round($strip_y1 * $dbu) - [$box dy])}]
        $inst setLocation $x $y
        incr repeaters
    }
}
puts "place: $repeaters pass-through repeaters fenced into the corridor strip"

# Drop the strip's partial blockage, which the fence now replaces, because
# legalization treats it as solid for the fence's own cells
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
pfb_clear_corridor

detailed_placement
if {[catch {check_placement -verbose} message]} {
    puts "place: check_placement: $message"
    pfb_gate illegal_placement 1
} else {
    pfb_gate illegal_placement 0
}

# Report timing at the slow corner
estimate_parasitics -placement
set report $stage_out/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_wns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "place: worst slack %.3f ns, total negative slack %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_design_area

report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report

# Report the scan enable tree and the regions' densities
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set loads 0
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[pfb_is_repeater $inst]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            incr loads
        }
    }
    set widest [expr {max($widest, $fanout)}]
}
puts "place: scan_en tree of $buffers buffers reaches $loads pins, largest fanout $widest"
pfb_density_report $stage_out/density.rpt

pfb_check_unconstrained
pfb_check_supplies 1
pfb_check_macros
pfb_write
