# Port register distances

source [file join [file dirname [info script]] .. flow open.tcl]

# Register pins that a port's data may end at: flop data and scan data, and
# the enable of a clock gate
set data_pins {D SCD GATE}

# Read the level's reaches
if {![info exists check_port_register_reach] || [llength $check_port_register_reach] == 0
    || [llength $check_port_register_reach] % 2 != 0} {
    puts "check_port_registers: FAIL, level $flow_level sets no pattern and reach pairs in check_port_register_reach"
    exit 1
}
foreach {pattern reach} $check_port_register_reach {
    if {![string is double -strict $reach]} {
        puts "check_port_registers: FAIL, reach '$reach' of $pattern is not a number"
        exit 1
    }
}

puts "check_port_registers: reading $::env(PFB_IN)"
read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Registers that an input port's net reaches through repeaters, and a count
# of the other loads by kind
proc port_loads {net} {
    set registers {}
    set kinds [dict create]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getType] in {CORE_ANTENNACELL CORE_SPACER}} {
                continue
            }
            if {[pfb_is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isBlock]} {
                dict incr kinds "SRAM input"
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                dict incr kinds "clock pin"
            } elseif {![$master isSequential]} {
                dict incr kinds "logic input"
            } elseif {$pin eq "D" && [regexp {(^|\.)stage1_q} [pfb_name $inst]] && ![regexp {^u_pass\.} [pfb_name $inst]]} {
                dict incr kinds "synchronizer input"
            } elseif {$pin in $::data_pins} {
                lappend registers $inst
            } elseif {$pin eq "SCE"} {
                dict incr kinds "scan enable"
            } elseif {[string match *SET* $pin]} {
                dict incr kinds "reset pin"
            } else {
                dict incr kinds "$pin pin"
            }
        }
    }
    return [list [lsort -unique $registers] $kinds]
}

# Register that drives an output port's net through repeaters, or what else
# drives it
proc port_driver {net} {
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list {} "fed through from [$bterm getName]"]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list {} "no driver"]
        }
        set master [$driver getMaster]
        if {[pfb_is_repeater $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[$master isBlock]} {
            return [list {} "SRAM output"]
        } elseif {[$master isSequential]} {
            return [list [list $driver] {}]
        } elseif {[pfb_is_tie $driver]} {
            return [list {} "tie cell"]
        } else {
            return [list {} "logic output"]
        }
    }
    return [list {} "no driver"]
}

# First pattern of check_port_register_reach that matches a port, with its reach
proc reach_rule {name} {
    foreach {pattern reach} $::check_port_register_reach {
        if {[string match $pattern $name]} {
            return [list $pattern $reach]
        }
    }
    return {}
}

# Find each signal port's registers and the farthest one's distance
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [list [$bterm getName] $bterm]
    }
}
puts "check_port_registers: [llength $ports] signal ports"

set failures 0
set measured 0
set lines {}
set groups {}
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name bterm
    set group [regsub {\[[0-9]+\]$} $name {}]
    set direction [string tolower [$bterm getIoType]]
    set net [$bterm getNet]
    if {[lsearch -exact $groups $group] < 0} {
        lappend groups $group
        set group_ports($group) 0
        set group_registered($group) 0
        set group_failures($group) 0
    }
    incr group_ports($group)
    if {[llength [$bterm getBPins]] == 0} {
        puts "check_port_registers: FAIL $group: $name has no pin"
        incr group_failures($group)
        incr failures
        continue
    }
    lassign [centre [$bterm getBBox]] pin_x pin_y

    if {$net eq "NULL"} {
        set registers {}
        set note "no net"
    } elseif {[$net getSigType] eq "CLOCK"} {
        set registers {}
        set note "clock"
    } elseif {$direction eq "input"} {
        lassign [port_loads $net] registers kinds
        set note [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
        if {[dict exists $kinds "clock pin"]} {
            set registers {}
            set note "clock, $note"
        }
    } else {
        lassign [port_driver $net] registers note
    }
    lassign [reach_rule $name] pattern reach

    # A port without a register fails only where a pattern other than * names it
    if {[llength $registers] == 0} {
        if {$note eq ""} {
            set note "no load"
        }
        set verdict ""
        if {$pattern ne "" && $pattern ne "*"} {
            puts "check_port_registers: FAIL $group: $name has no register ($note), though $pattern asks for one"
            set verdict FAIL
            incr failures
            incr group_failures($group)
        }
        lappend lines [format "%-20s %-6s %9.2f %9.2f %9s %7s %-4s no register: %s" $name $direction $pin_x $pin_y - - $verdict $note]
        continue
    }

    set verdict ok
    set farthest -1.0
    foreach inst $registers {
        if {![$inst isPlaced]} {
            puts "check_port_registers: FAIL $group: $name register [pfb_name $inst] is not placed"
            set verdict FAIL
            continue
        }
        lassign [centre [$inst getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $farthest} {
            set farthest $distance
            set register [pfb_name $inst]
        }
    }
    if {$farthest < 0} {
        incr failures
        incr group_failures($group)
        continue
    }
    incr measured
    incr group_registered($group)
    if {$reach eq ""} {
        puts "check_port_registers: FAIL $group: $name matches no pattern of check_port_register_reach"
        set verdict FAIL
    } elseif {$farthest > $reach} {
        puts [format "check_port_registers: FAIL %s: %s register %s %.1f um from its pin, over %.1f um" \
            $group $name $register $farthest $reach]
        set verdict FAIL
    }
    if {$verdict eq "FAIL"} {
        incr failures
        incr group_failures($group)
    }
    if {![info exists group_worst($group)] || $farthest > [lindex $group_worst($group) 0]} {
        set group_worst($group) [list $farthest $name $reach]
    }
    set others ""
    if {[llength $registers] > 1} {
        set others " and [expr {[llength $registers] - 1}] more"
    }
    lappend lines [format "%-20s %-6s %9.2f %9.2f %9.1f %7s %-4s %s%s" \
        $name $direction $pin_x $pin_y $farthest $reach $verdict $register $others]
}

# Write the report: a line a port, then each group's worst
set report $::stage_out/port_registers.rpt
set channel [open $report w]
puts $channel "Port registers of $::env(PFB_IN)"
puts $channel ""
puts $channel [format "%-20s %-6s %9s %9s %9s %7s %-4s %s" port dir pin_x_um pin_y_um dist_um reach ok "farthest register"]
foreach line $lines {
    puts $channel $line
}
puts $channel ""
puts $channel [format "%-14s %5s %10s %9s %7s %6s  %s" group ports registered worst_um reach fails "worst port"]
foreach group $groups {
    if {[info exists group_worst($group)]} {
        lassign $group_worst($group) farthest name reach
        set line [format "%-14s %5d %10d %9.1f %7s %6d  %s" $group $group_ports($group) $group_registered($group) \
            $farthest $reach $group_failures($group) $name]
    } else {
        set line [format "%-14s %5d %10d %9s %7s %6d  %s" $group $group_ports($group) 0 - - $group_failures($group) -]
    }
    puts $channel $line
    puts "check_port_registers: group $line"
}
close $channel
puts "check_port_registers: report in $report"

# Verdict
if {$measured == 0} {
    puts "check_port_registers: FAIL, no port register measured"
    exit 1
}
if {$failures > 0} {
    puts "check_port_registers: FAIL, $failures of [llength $ports] ports failed, $measured measured"
    exit 1
}
puts "check_port_registers: PASS, $measured ports within their reach"
