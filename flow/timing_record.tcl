# Timing record of a layout stage at the slow corner: every setup endpoint
# of the core clock with its slack, the worst paths, each SRAM's read path
# and input paths, and the clock arrivals of the SRAMs and their capture
# registers. scripts/timing_record.py summarizes it.

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN) [list $place_slow_corner]

set block [ord::get_db_block]
set out $::env(PFB_OUT)
file mkdir $out

# Timing on wires estimated from the placement: ideal clocks with the
# modelled SRAM lead before the tree, propagated clocks after it. With
# PFB_SPEF, the routed layout's extracted parasitics stand in for the
# estimates, read with the sign-off's functional constraints.
set stage $::env(PFB_RECORD_STAGE)
if {$stage in {global_place place}} {
    if {![info exists ::env(PFB_RECORD_NO_LEAD)]} {
        pfb_model_macro_lead
    }
} else {
    set ::clock_tree_built 1
    read_sdc $::env(PFB_SDC)
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PFB_SPEF)]} {
    read_spef $::env(PFB_SPEF)
} else {
    estimate_parasitics -placement
}

# Every setup endpoint of the core clock, worst path to each
set channel [open $out/endpoints.txt w]
puts $channel "# endpoint slack_ns startpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "core_clk"} {
        continue
    }
    puts $channel [format "%s %.4f %s" [get_full_name $end] [get_property $path slack] [get_full_name $start]]
}
close $channel

# The 20 worst paths
set report $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -path_group core_clk \
    -fields {slew capacitance fanout} -digits 3 > $report

# Each SRAM: its worst read path, from the clock pin through the read data
# to the capture registers, and its worst input path
set channel [open $out/sram_paths.txt w]
puts $channel "# macro read_slack_ns read_endpoint input_slack_ns input_endpoint"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set read [find_timing_paths -path_delay max -from [get_pins $name/A_CLK] -group_path_count 1]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set input [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
    puts $channel [format "%s %.4f %s %.4f %s" $name \
        [get_property $read slack] [get_full_name [get_property $read endpoint]] \
        [get_property $input slack] [get_full_name [get_property $input endpoint]]]
    report_checks -path_delay max -from [get_pins $name/A_CLK] -group_path_count 1 \
        -fields {slew capacitance} -digits 3 >> $out/sram_read_paths.rpt
}
close $channel

# Paths that the speed grade watches: each clock gate's enable, and the
# register file's read data
set channel [open $out/watch.txt w]
puts $channel "# group endpoint slack_ns startpoint"
set enables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cts_gate_cell} {
        lappend enables [get_pins "[get_full_name [get_cells [$inst getName]]]/GATE"]
    }
}
foreach path [find_timing_paths -path_delay max -to $enables -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $channel [format "gate_enable %s %.4f %s" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
set read_data [get_pins -of_objects [get_cells -hierarchical u_regs.read_data*] -filter "name == D"]
foreach path [find_timing_paths -path_delay max -to $read_data -group_path_count 1 -endpoint_path_count 1] {
    puts $channel [format "register_read %s %.4f %s" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $channel

# Clock arrival of each SRAM clock pin against the mean of its capture
# registers, after the tree
if {$stage ni {global_place place}} {
    set channel [open $out/sram_lead.txt w]
    puts $channel "# macro clock_pin_ns capture_mean_ns lead_ns"
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [pfb_clock_arrival [$inst findITerm A_CLK]]
        set capture [pfb_capture_arrival $inst core_clk]
        puts $channel [format "%s %.4f %.4f %.4f" [$inst getName] $pin $capture [expr {$capture - $pin}]]
    }
    close $channel
    pfb_clock_sinks core_clk $out/clock_sinks.txt
}
puts "timing_record: $stage written to $out"
