# Placement of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)
pfb_model_macro_lead

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $flow_signal_layers -clock $flow_clock_layers
pfb_hook place

# Give each channel its own driver on nets that reach several channels, such
# as the history write data, so that each such wire enters a channel once
# through its mouth and no tree runs from channel to channel along the die edge
set split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [dict create]
    set skip 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[pfb_is_tie [$iterm getInst]]} {
                set skip 1
            }
            continue
        }
        if {[regexp {^(A_)?CLK$} [[$iterm getMTerm] getName]]} {
            set skip 1
        }
        set group [pfb_load_group $iterm]
        if {[string match channel_* $group]} {
            dict lappend loads $group $iterm
        }
    }
    if {$skip || [dict size $loads] < 2} {
        continue
    }
    dict for {group iterms} $loads {
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        set fence [lindex [[[$block findGroup $group] getRegion] getBoundaries] 0]
        set x [expr {$x / [llength $iterms]}]
        set y [expr {([$fence yMin] + [$fence yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $place_channel_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name channel_driver -net_name channel_net
        incr split
    }
}
puts "place: $split channel drivers on nets shared between channels"

# Put a buffer at every port
buffer_ports -inputs -outputs

# Give each tie load its own cell, then repair slew, load, fanout and long wires
repair_tie_fanout -separation 1.0
estimate_parasitics -placement
repair_design

# Let tie cells and buffers that serve only fenced cells or a bank into
# their fence, so that legalization keeps them beside their loads
while {[set joined [pfb_join_fences]] > 0} {
    puts "place: $joined cells joined their loads' fence"
}

# Fence the strip for the pass-through repeaters, so that legalization keeps
# other cells out, and move those that repair left there to its sides
lassign [dict get [pfb_geometry] strip] strip_x0 strip_y0 strip_x1 strip_y1
set region [odb::dbRegion_create $block corridor_repeaters]
odb::dbBox_create $region [expr {round($strip_x0 * $dbu)}] [expr {round($strip_y0 * $dbu)}] \
    [expr {round($strip_x1 * $dbu)}] [expr {round($strip_y1 * $dbu)}]
$region setRegionType EXCLUSIVE
odb::dbGroup_create $region corridor_repeaters
set repeaters [pfb_fence_pass_repeaters]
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
