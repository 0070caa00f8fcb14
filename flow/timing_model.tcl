# Timing model of the block at one corner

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
    error "timing_model: no cell library of corner $corner"
}

# Load this corner alone, so that no other corner's delays can reach the
# model
read_liberty $kit_cell_lib($kit_corner)
foreach lib $kit_memory_lib($kit_corner) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)
pfb_hook timing_model

# Read the functional constraints without port drivers, which the model
# would otherwise count into every arc from a clock port
set ::clock_tree_built 1
read_sdc $::env(PFB_MODEL_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write the model
set model $stage_out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.new

# Find the inputs that the constraints bound by a delay without clock latency,
# which are the resets. The model times them as setup checks against the
# clock and counts the capture clock's insertion, which makes their arcs
# looser than that bound by the insertion. Each such input must reach one
# register.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set bounded [dict create]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set free [lmap end $ends {expr {[$end is_path_delay] && [$end target_clk_delay] == 0.0}}]
    if {[llength $ends] == 0 || 0 in $free} {
        continue
    }
    if {[llength $ends] != 1} {
        error "timing_model: $name reaches [llength $ends] registers under a bound without clock latency"
    }
    dict set bounded $name [get_full_name [get_property [lindex $ends 0] endpoint]]
}

# Read the table templates of the model
set channel [open $model.new r]
set lines [split [read $channel] \n]
close $channel
set templates [dict create]
set template ""
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
        set variable ""
    } elseif {$template eq ""} {
    } elseif {[regexp {^\s*\}} $line]} {
        set template ""
    } elseif {[regexp {^\s*variable_1 : (\S+);} $line -> variable]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index] && $variable eq "related_pin_transition"} {
        dict set templates $template [split $index ,]
    }
}

# Measure the capture clock's insertion at a clock edge slew
proc capture_insertion {port clock_port slew} {
    if {![dict exists $::insertions $port $slew]} {
        set_input_transition $slew [get_ports $clock_port]
        set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        dict set ::insertions $port $slew [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
    }
    return [dict get $::insertions $port $slew]
}
set insertions [dict create]

# Add the capture clock's insertion back into the setup tables of those
# inputs, row by row of the clock edge slew, so that the arcs meet the bound.
# Drop the writer's comment lines, since the integration guide gives the
# model's conventions.
set pin ""
set patched 0
set table ""
set output {}
foreach line $lines {
    if {[regexp {^\s*/\*.*\*/\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set kind ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    } elseif {[dict exists $bounded $pin] && $kind eq "setup_rising" \
              && [regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge table]} {
        if {![dict exists $templates $table]} {
            error "timing_model: the setup table of $pin is not indexed by the clock edge slew"
        }
        set row 0
        incr patched
    } elseif {$table ne "" && [regexp {^(.*")([^"]+)(".*)$} $line -> head values tail]} {
        set slew [lindex [dict get $templates $table] $row]
        set insertion [capture_insertion $pin $related $slew]
        set values [join [lmap value [split $values ,] {format %.5f [expr {$value + $insertion}]}] ,]
        set line "$head$values$tail"
        incr row
        if {[string match "*);" $tail]} {
            if {$row != [llength [dict get $templates $table]]} {
                error "timing_model: the setup table of $pin does not match its index"
            }
            set table ""
        }
    }
    lappend output $line
}
if {$patched != 2 * [dict size $bounded]} {
    error "timing_model: patched $patched setup tables of [dict size $bounded] bounded inputs"
}
dict for {name endpoint} $bounded {
    puts "timing_model: setup of $name to $endpoint counts from the clock edge at its port"
}

# Clock to output: the writer's late arcs (those without an sdf_cond) read
# a constant 1.06 ps over its early ones at every table point of an output
# whose earliest and latest arrivals the timer gives as equal without
# derates, which left pass_out_data arcs of the derivative's layout with
# less than 1 ps of the view check's tolerance to spare. Write each late
# table again as its early table plus the timer's own spread between the
# latest and the earliest arrival at that output, without derates, from an
# ideal clock edge with the constraints' load.
set templates [dict create]
set pin ""
set inside ""
set tables [dict create]
set number 0
foreach line $output {
    if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
        set inside $template
    } elseif {$inside ne "" && [regexp {^\s*index_([12])\("([^"]*)"\);} $line -> axis values]} {
        dict set templates $inside $axis $values
    } elseif {$inside ne "" && [regexp {^\s*\}} $line]} {
        set inside ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set kind ""
        set early 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set kind ""
        set early 0
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    } elseif {[regexp {^\s*sdf_cond : } $line]} {
        set early 1
    } elseif {$kind eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\((\S+)\)} $line -> edge template]} {
        if {[dict exists $tables $pin $related $edge $early]} {
            error "timing_model: $pin has two [expr {$early ? "early" : "late"}] $edge tables from $related"
        }
        dict set tables $pin $related $edge $early [list $template [expr {$number + 1}]]
    }
    incr number
}
if {[dict size $tables] == 0} {
    error "timing_model: no clock-to-output table found"
}

# Read a table's rows from its first line on
proc table_rows {start} {
    set rows {}
    set at $start
    while 1 {
        set line [lindex $::output $at]
        if {![regexp {"([^"]*)"} $line -> row]} {
            error "timing_model: no table row at line [expr {$at + 1}]"
        }
        lappend rows [split $row ,]
        if {[regexp {"\);\s*$} $line]} {
            return $rows
        }
        incr at
    }
}

unset_timing_derate
set clock_of [dict create]
foreach clock [all_clocks] {
    dict set clock_of [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
}
set rewritten 0
set spreads {}
dict for {name by_clock} $tables {
    dict for {related by_edge} $by_clock {
        dict for {edge pair} $by_edge {
            if {![dict exists $pair 0] || ![dict exists $pair 1]} {
                error "timing_model: $name lacks an early or a late $edge table from $related"
            }
            lassign [dict get $pair 1] early_template early_start
            lassign [dict get $pair 0] late_template late_start
            if {[dict get $templates $early_template] ne [dict get $templates $late_template]} {
                error "timing_model: the early and late $edge tables of $name have different indexes"
            }
            set arrival [dict create]
            foreach delay {max min} {
                foreach end [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
                    if {![$end is_unconstrained] && [get_name [$end source_clk]] eq [dict get $clock_of $related]} {
                        dict set arrival $delay [get_property $end arrival]
                    }
                }
            }
            if {[dict size $arrival] != 2} {
                error "timing_model: no early or no late path from $related to $edge of $name"
            }
            set spread [expr {[dict get $arrival max] - [dict get $arrival min]}]
            lappend spreads $spread
            set early_rows [table_rows $early_start]
            set late_rows [table_rows $late_start]
            if {[llength $early_rows] != [llength $late_rows]} {
                error "timing_model: the early and late $edge tables of $name differ in shape"
            }
            set indent [lindex [regexp -inline {^\s*} [lindex $output $late_start]] 0]
            set count [llength $early_rows]
            for {set row 0} {$row < $count} {incr row} {
                set values [join [lmap value [lindex $early_rows $row] {format %.5f [expr {$value + $spread}]}] ,]
                set text [expr {$row == 0 ? "${indent}values(\"$values\"" : "$indent\"$values\""}]
                append text [expr {$row == $count - 1 ? ");" : ",\\"}]
                lset output [expr {$late_start + $row}] $text
            }
            incr rewritten
        }
    }
}
puts [format "timing_model: %d late clock-to-output tables written from the early ones, spread %.5f to %.5f ns" \
    $rewritten [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]

set channel [open $model.new w]
puts -nonewline $channel [join $output \n]
close $channel
file rename -force $model.new $model
puts "timing_model: wrote ${top}_$corner.lib"
