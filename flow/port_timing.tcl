# Port timing of the block at one corner

source [file join [file dirname [info script]] open.tcl]
set top $::env(PFB_TOP)
set corner $::env(PFB_CORNER)

# Find the kit's libraries of the corner
set kit_corner ""
foreach name $kit_corners {
    if {[file tail $kit_cell_lib($name)] eq "sg13g2_stdcell_$corner.lib"} {
        set kit_corner $name
    }
}
if {$kit_corner eq ""} {
    error "port_timing: no cell library of corner $corner"
}

# Load this corner alone, as sign-off does
read_liberty $kit_cell_lib($kit_corner)
foreach lib $kit_memory_lib($kit_corner) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)
pfb_hook port_timing

# Read the functional constraints. The first session reads them as sign-off
# does, drivers and loads included. The second reads the model's copy without
# drivers and gives each input the slew that its driver gave it in the first,
# so that the ports see ideal edges, as the model's ports do.
set ::clock_tree_built 1
read_sdc $::env(PFB_MODE_SDC)
set_propagated_clock [all_clocks]
set report $stage_out/port_timing_$corner.txt
if {$::env(PFB_PORTS) ni {driven ramp}} {
    error "port_timing: PFB_PORTS is $::env(PFB_PORTS), not driven or ramp"
}
set ramp [expr {$::env(PFB_PORTS) eq "ramp"}]
if {$ramp} {
    set channel [open $report r]
    set driven [read $channel]
    close $channel
    regsub -all -line {^\S+ ramp(_nominal)? .*\n} $driven {} driven
    set ramps 0
    foreach {match name rise fall} [regexp -all -inline -line {^slew (\S+) ([0-9.]+) ([0-9.]+)$} $driven] {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            set_input_transition -rise $rise $port
            set_input_transition -fall $fall $port
            incr ramps
        }
    }
    if {$ramps != [llength [all_inputs]]} {
        error "port_timing: $report gives the slew of $ramps inputs out of [llength [all_inputs]]"
    }
}
# Every driver with a load must have parasitics. The spare cells' outputs
# have no net, and the unused read data of a macro (bits 63:48 of the
# coefficient banks at three taps) drives a net without a load or a wire,
# so both are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers?\M} $annotation -> listed]} {
    error "port_timing: no count of unannotated drivers for $corner"
}
set missing {}
set open 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {{} NULL}} {
            incr open
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            incr unloaded
            continue
        }
    }
    lappend missing $name
}
if {$open + $unloaded + [llength $missing] != $listed} {
    error "port_timing: read [expr {$open + $unloaded + [llength $missing]}] of $listed unannotated drivers for $corner"
}
puts "port_timing: $listed unannotated drivers at $corner, $open of them without a net and $unloaded without a load"
if {[llength $missing] > 0} {
    error "port_timing: the parasitics of $corner leave [llength $missing] drivers unannotated, first [lindex $missing 0]"
}

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Read a clock edge's early and late arrival at a pin
proc edge_arrival {pin clock edge} {
    with_output_to_variable text {report_arrival -digits 7 $pin}
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    set column [expr {$edge eq "rise" ? "r" : "f"}]
    if {![regexp "\\($clock $mark\\)\[^\\n\]*$column (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port_timing: no $edge arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Find the worst path ends from one edge of an input, by kind and clock. The
# figure is the model's: setup or hold at the port's own pin against the
# clock at its port, without uncertainty.
proc input_figures {port edge delay} {
    set worst [dict create]
    set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        set points [get_property $end points]
        set port_arrival [get_property [lindex $points 0] arrival]
        set wire [expr {[get_property [lindex $points 1] arrival] - $port_arrival}]
        set data [expr {[ns [$end data_arrival_time]] - $port_arrival}]
        set library [ns [$end margin]]
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[$end is_path_delay]} {
            if {$delay eq "min"} {
                continue
            }
            set kind bound
            set clock -
            set clock_delay 0.0
            set value [expr {$data + $library}]
            set uncertainty 0.0
            set crpr 0.0
        } elseif {[$end is_output_delay]} {
            set kind through
            set clock [get_name [$end target_clk]]
            set clock_delay 0.0
            set value $data
            set uncertainty 0.0
            set crpr 0.0
        } else {
            set kind check
            set clock [get_name [$end target_clk]]
            set capture [[$end target_clk_path] start_path]
            set clock_delay [expr {[ns [$end target_clk_delay]] - [ns [$capture arrival]]}]
            set crpr [ns [$end check_crpr]]
            set target [ns [$end target_clk_arrival]]
            set required [ns [$end data_required_time]]
            if {$delay eq "max"} {
                set value [expr {$data - $clock_delay + $library}]
                set uncertainty [expr {$target - $library + $crpr - $required}]
            } else {
                set value [expr {$clock_delay - $data + $library}]
                set uncertainty [expr {$required - $target - $library + $crpr}]
            }
        }
        set key [list $kind $clock]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $value $data $clock_delay $library $uncertainty $crpr $wire $slack $endpoint]
        }
    }
    return $worst
}

# Read the clock's arrival at its port pin, after the driver
proc clock_driver {clock} {
    set early ""
    set late ""
    foreach {delay name} {max early min late} {
        foreach end [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100] {
            if {[$end is_check]} {
                set $name [ns [[[$end target_clk_path] start_path] arrival]]
                break
            }
        }
    }
    if {$early eq "" || $late eq ""} {
        error "port_timing: no setup and hold check captured by $clock"
    }
    return [list $early $late]
}

# Write one pass
proc write_pass {channel pass} {
    puts "port_timing: $pass: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        set port [lindex [get_property [get_clocks $clock] sources] 0]
        set period [get_property [get_clocks $clock] period]

        # Read the edge times at the port pin, where the driver's delay is not
        # yet counted
        set rise_time [lindex [edge_arrival $port $clock rise] 0]
        set fall_time [lindex [edge_arrival $port $clock fall] 0]
        if {$rise_time != 0.0} {
            error "port_timing: $clock does not rise at 0"
        }

        # Find the driver's delay at the port pin on each edge. The falling
        # edge reaches no check, so its driver delay is read at the port's
        # nearest load less that load's wire delay on the rising edge.
        lassign [clock_driver $clock] rise_early rise_late
        set wire_early ""
        set wire_most 0.0
        foreach load [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"] {
            lassign [edge_arrival $load $clock rise] load_early load_late
            set wire_most [expr {max($wire_most, $load_late - $rise_late)}]
            if {$wire_early ne "" && $load_early - $rise_early >= $wire_early} {
                continue
            }
            set wire_early [expr {$load_early - $rise_early}]
            set wire_late [expr {$load_late - $rise_late}]
            lassign [edge_arrival $load $clock fall] load_early load_late
            set fall_early [expr {$load_early - $fall_time - $wire_early}]
            set fall_late [expr {$load_late - $fall_time - $wire_late}]
        }
        if {$wire_early eq ""} {
            error "port_timing: clock port $clock drives no pin"
        }

        # An ideal edge has no driver. Its falling edge is not estimated,
        # because the rising edge's wire delay differs from the falling
        # edge's own, by 0.06 ps on the reg_clk port net at fast.
        if {$::ramp} {
            set fall_early 0.0
            set fall_late 0.0
        }
        puts $channel [format "clock %s %s port %s period %.5f fall_time %.5f wire %.5f" $pass $clock \
            [get_full_name $port] $period $fall_time $wire_most]
        puts $channel [format "driver %s %s rise %.5f %.5f" $pass $clock $rise_early $rise_late]
        puts $channel [format "driver %s %s fall %.5f %.5f" $pass $clock $fall_early $fall_late]

        # Take the driver out of the earliest and latest register arrival
        with_output_to_variable text {report_clock_latency -clock $clock -digits 6}
        set found [regexp -all -inline {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text]
        if {[llength $found] != 6} {
            error "port_timing: cannot read the latency of $clock"
        }
        foreach {match early late} $found edge {rise fall} drivers [list [list $rise_early $rise_late] [list $fall_early $fall_late]] {
            puts $channel [format "insertion %s %s %s %.5f %.5f" $pass $clock $edge \
                [expr {$early - [lindex $drivers 0]}] [expr {$late - [lindex $drivers 1]}]]
        }
        dict set ::clock_drivers $clock [list $rise_early $rise_late]
    }

    # Time each input
    foreach port [lsort -command compare_names [all_inputs]] {
        set name [get_full_name $port]
        if {$name in $::clock_ports} {
            continue
        }
        foreach delay {max min} check {setup hold} {
            foreach edge {rise fall} {
                set worst [input_figures $port $edge $delay]
                if {[dict size $worst] == 0} {
                    puts $channel "input $pass $name $check $edge none"
                }
                dict for {key figures} $worst {
                    puts $channel [format "input %s %s %s %s %s %s %.5f %.5f %.5f %.5f %.5f %.5f %.5f %.5f %s" $pass $name $check $edge \
                        {*}$key {*}$figures]
                }
            }
        }
    }

    # Time each output
    foreach port [lsort -command compare_names [all_outputs]] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set arrivals [dict create]
            foreach delay {max min} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
                    if {[$end is_unconstrained]} {
                        continue
                    }
                    set clock [get_name [$end source_clk]]
                    lassign [dict get $::clock_drivers $clock] early late
                    set driver [expr {$delay eq "max" ? $late : $early}]
                    set points [get_property $end points]
                    set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
                    dict set arrivals $clock $delay [list [expr {[get_property $end arrival] - $driver}] $wire]
                }
            }
            if {[dict size $arrivals] == 0} {
                puts $channel "output $pass $name $edge none"
            }
            dict for {clock pair} $arrivals {
                if {![dict exists $pair max] || ![dict exists $pair min]} {
                    error "port_timing: $name has no early or no late path from $clock"
                }
                puts $channel [format "output %s %s %s %s %.5f %.5f %.5f %.5f" $pass $name $edge $clock \
                    {*}[dict get $pair max] {*}[dict get $pair min]]
            }
        }
    }
}

proc compare_names {first second} {
    return [string compare [get_full_name $first] [get_full_name $second]]
}

# Write the port slews and output loads
proc write_ports {channel} {
    foreach port [lsort -command compare_names [all_inputs]] {
        puts $channel [format "slew %s %.5f %.5f" [get_full_name $port] \
            [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
    foreach port [lsort -command compare_names [all_outputs]] {
        set name [get_full_name $port]
        with_output_to_variable text {report_net -digits 6 $name}
        set load {}
        foreach kind {Pin Wire} {
            if {![regexp "$kind capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> low high]} {
                error "port_timing: no [string tolower $kind] capacitance of net $name"
            }
            lappend load [expr {$high eq "" ? $low : max($low, $high)}]
        }
        puts $channel [format "load %s %.6f %.6f" $name {*}$load]
        puts $channel [format "slew %s %.5f %.5f" $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    }
}

# Time the ports with sign-off's derates, then without them, as the model
# writes its delays
set ::clock_drivers [dict create]
set ::clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set channel [open $report.new w]
if {$ramp} {
    puts -nonewline $channel $driven
    write_pass $channel ramp
    unset_timing_derate
    write_pass $channel ramp_nominal
} else {
    puts $channel "corner $corner"
    write_ports $channel
    write_pass $channel signoff
    unset_timing_derate
    write_pass $channel nominal
}
close $channel
file rename -force $report.new $report
puts "port_timing: wrote [file tail $report], [expr {$ramp ? {ports driven by ideal edges} : {ports driven as at sign-off}}]"
