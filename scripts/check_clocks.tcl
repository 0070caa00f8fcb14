# Clock tree and scan enable check of the pfb block
#
# Run by the layout tool on the database in PFB_IN, after the clock tree.

source [file join [file dirname [info script]] .. flow open.tcl]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "check_clocks: ok   $name: $detail"
    } else {
        puts "check_clocks: FAIL $name: $detail"
        incr ::failures
    }
}

# Run one check; one that cannot run fails
proc check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        verdict $name 0 "could not run: $message"
    }
}

set ::clock_tree_built 1
pfb_open $::env(PFB_IN) $cts_corners
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Parasitics: on a routed database of a level that asks for it, the routed
# wires extracted with the kit's rules and the sign-off's cut resistances,
# one SPEF a corner scaled by the corner's capacitance factor, as the ECO
# stage extracts them; else the global routes' or the placement's estimates
proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}
set parasitics estimated
if {$check_clock_parasitics eq "extracted" && [routed]} {
    set parasitics extract
    pfb_hook extract
    define_process_corner -ext_model_index 0 nominal
    set nominal $stage_out/clocks_nominal.spef
    set refused [catch {pfb_extract_nominal $nominal} message]
}
if {$parasitics eq "extract" && $refused} {
    # A layout that the extraction refuses fails; the other items are then
    # read on the estimates, so that they still say what they find
    verdict parasitics 0 "extraction refused ([lindex [split $message \n] 0]), the items below read the estimates"
    set parasitics estimated
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
    }
} elseif {$parasitics eq "extract"} {
    foreach corner $cts_corners {
        set file $stage_out/clocks_$corner.spef
        set source [open $nominal r]
        set text [read $source]
        close $source
        if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT [dict get $eco_cap_scale $corner] PF" text]} {
            error "check_clocks: no *C_UNIT 1 PF line in $nominal"
        }
        set target [open $file w]
        puts -nonewline $target $text
        close $target
        read_spef -corner $corner $file
        file delete $file
    }
    file delete $nominal
    set parasitics extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}
puts "check_clocks: parasitics $parasitics"
read_sdc $::env(PFB_SDC)
set_propagated_clock [all_clocks]

# Arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Sort the spares by use. A spare is in use once an input leaves the tie
# cells or an output has a load, and then counts as a register and a scan
# flop like any other.
proc spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![pfb_is_tie [$driver getInst]]} {
                return 1
            }
        } elseif {[$mterm getIoType] eq "OUTPUT" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 1
        }
    }
    return 0
}
set spares_in_use [dict create]
set spares_unused [dict create]
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie_cell} {
        continue
    }
    if {[spare_in_use $inst]} {
        dict set spares_in_use [$inst getName] $inst
    } else {
        dict set spares_unused [$inst getName] $inst
    }
}
set spare_flops_in_use {}
dict for {name inst} $spares_in_use {
    if {[[$inst getMaster] getName] in [dict values $scan_flop_pairs]} {
        lappend spare_flops_in_use $inst
    }
}
puts "check_clocks: [dict size $spares_in_use] spare cells in use, [llength $spare_flops_in_use] of them flops"

# Insertion delay and skew of each clock at each corner
set report [open $stage_out/clocks.rpt w]
puts $report "Clock arrivals on $parasitics parasitics of $::env(PFB_IN)"
puts $report [format "%-8s %-5s %8s %8s %8s %8s %8s  %s" clock corner sinks min_ns mean_ns max_ns skew_ns "macros min..max ns"]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set period [get_property [get_clocks $clock] period]
    foreach corner $cts_corners {
        check "insertion_${clock}_$corner" {
            set registers {}
            set macros {}
            set missing 0
            # Leave out unused spares
            set pins {}
            set spares 0
            foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
                regsub {/[^/]+$} [get_full_name $pin] "" name
                if {[dict exists $spares_unused $name]} {
                    continue
                }
                incr spares [dict exists $spares_in_use $name]
                lappend pins $pin
            }
            set macro_pins {}
            set macro_insts {}
            foreach inst [$block getInsts] {
                set clock_pin [$inst findITerm A_CLK]
                if {[[$inst getMaster] isBlock] && $clock_pin ne "NULL" \
                    && [pfb_net_source [$clock_pin getNet]] eq [list port $clock]} {
                    set pin [sta::find_pin "[$inst getName]/A_CLK"]
                    lappend macro_insts $inst
                    dict set macro_pins [get_full_name $pin] 1
                    if {$pin ni $pins} {
                        lappend pins $pin
                    }
                }
            }
            foreach pin $pins {
                set time [arrival $pin $clock $corner]
                if {$time eq ""} {
                    incr missing
                } elseif {[dict exists $macro_pins [get_full_name $pin]]} {
                    lappend macros $time
                } else {
                    lappend registers $time
                }
            }

            # Clock gates' clock pins, reported apart: each gate is fed a
            # level ahead of its registers, by the delay of the gate and its
            # buffer
            set gates {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne $cts_gate_cell} {
                    continue
                }
                set clock_pin [$inst findITerm CLK]
                if {[pfb_net_source [$clock_pin getNet]] ne [list port $clock]} {
                    continue
                }
                set pin [sta::find_pin "[$inst getName]/CLK"]
                if {$pin in $pins} {
                    continue
                }
                set time [arrival $pin $clock $corner]
                if {$time eq ""} {
                    incr missing
                } else {
                    lappend gates $time
                }
            }
            set low [tcl::mathfunc::min {*}$registers]
            set high [tcl::mathfunc::max {*}$registers]
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set macro_text "-"
            set macro_far 0.0
            if {[llength $macros] > 0} {
                set macro_text [format "%.3f..%.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
                foreach time $macros {
                    set macro_far [expr {max($macro_far, abs($time - $mean))}]
                }
            }
            puts $report [format "%-8s %-5s %8d %8.3f %8.3f %8.3f %8.3f  %s" $clock $corner [llength $registers] \
                $low $mean $high [expr {$high - $low}] $macro_text]
            set far [expr {max($high - $mean, $mean - $low)}]
            set limit [expr {max($check_clock_spread_pct / 100.0 * $period, $check_clock_spread)}]
            verdict "insertion_${clock}_$corner" [expr {$missing == 0 && $far <= $limit && $macro_far <= $limit}] \
                [format "mean %.3f ns, registers within %.3f ns of it, SRAMs within %.3f ns (up to %.3f), %d pins untimed, %d spare flops counted" \
                    $mean $far $macro_far $limit $missing $spares]
            if {$corner eq $place_slow_corner && [info exists check_clock_skew_target($clock)]} {
                if {$cts_macro_taps eq "branch"} {
                    set pins $registers
                    set what "registers"
                    if {[llength $gates] > 0} {
                        puts $report [format "gates    %-5s %d clock gate pins at %.3f..%.3f ns" $corner [llength $gates] \
                            [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
                    }
                } else {
                    set pins [concat $registers $macros]
                    set what "registers and SRAM clock pins"
                }
                set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
                verdict "skew_target_$clock" [expr {$spread <= $check_clock_skew_target($clock)}] \
                    [format "%s span %.3f ns (target %.3f)" $what $spread $check_clock_skew_target($clock)]
            }

            # SRAM clock pins that lead their capture registers: each lead
            # against the mean arrival of its own capture registers
            if {$corner eq $place_slow_corner && $cts_macro_taps eq "branch" && [llength $macros] > 0} {
                set leads {}
                foreach inst $macro_insts {
                    set pin_time [arrival [sta::find_pin "[$inst getName]/A_CLK"] $clock $corner]
                    set captures {}
                    foreach capture [pfb_capture_pins $inst] {
                        lappend captures [arrival [sta::find_pin "[[$capture getInst] getName]/CLK"] $clock $corner]
                    }
                    set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
                    set lead [expr {$capture_mean - $pin_time}]
                    lappend leads $lead
                    puts $report [format "lead     %-5s %s clock %.3f ns, %d capture registers at %.3f..%.3f (mean %.3f), lead %.3f ns" \
                        $corner [$inst getName] $pin_time [llength $captures] [tcl::mathfunc::min {*}$captures] \
                        [tcl::mathfunc::max {*}$captures] $capture_mean $lead]
                }
                set least [tcl::mathfunc::min {*}$leads]
                set most [tcl::mathfunc::max {*}$leads]
                set low_bound [expr {$cts_macro_clock_lead - $check_lead_tolerance}]
                set high_bound [expr {$cts_macro_clock_lead + $cts_skew_aim + $check_lead_tolerance}]
                verdict "sram_lead_$clock" [expr {$least >= $low_bound && $most <= $high_bound}] \
                    [format "%d SRAM clock pins lead their capture registers by %.3f..%.3f ns (spread %.3f, window %.3f..%.3f)" \
                        [llength $leads] $least $most [expr {$most - $least}] $low_bound $high_bound]
            }
            if {$corner eq $place_slow_corner && [info exists check_clock_insertion_target($clock)]} {
                verdict "insertion_target_$clock" [expr {$mean <= $check_clock_insertion_target($clock)}] \
                    [format "registers' mean arrival %.3f ns at the slow corner (target %.3f)" $mean $check_clock_insertion_target($clock)]
            }
        }
    }
}

# Hold delay cells in front of SRAM inputs may feed SRAM pins alone (a pair
# of history banks shares its write data), since a delay on a stem that also
# feeds other logic lengthens those paths too. Antenna diodes do not count.
check sram_hold_branches {
    set in_front 0
    set shared {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]] || ![pfb_is_repeater $inst]} {
            continue
        }
        set macros [dict create]
        set others 0
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set target [$load getInst]
                if {[[$target getMaster] isBlock]} {
                    dict set macros [$target getName] 1
                } elseif {[[$target getMaster] getName] eq $route_diode_cell} {
                    continue
                } elseif {[pfb_is_repeater $target]} {
                    foreach output [$target getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } else {
                    incr others
                }
            }
        }
        if {[dict size $macros] == 0} {
            continue
        }
        incr in_front
        if {$others > 0} {
            lappend shared [$inst getName]
        }
    }
    set required [expr {$repair_sram_hold_branches ? "" : ", not required at this level"}]
    verdict sram_hold_branches [expr {!$repair_sram_hold_branches || [llength $shared] == 0}] \
        "$in_front hold cells in front of SRAM inputs, [llength $shared] of them also feed other logic ([lrange $shared 0 4])$required"
}

# Each spare flop in use on an ungated leaf of its clock that had at most
# seven other sinks, so that the leaf stays within the fanout limit of 8
check spare_clocks {
    set leaf_sinks 7
    set strays {}
    foreach inst $spare_flops_in_use {
        set pin [$inst findITerm CLK]
        set leaf [$pin getNet]
        set source [pfb_source_of $pin]
        set sinks 0
        foreach iterm [$leaf getITerms] {
            incr sinks [$iterm isInputSignal]
        }
        set clock [lindex $source 1]
        set time ""
        if {[lindex $source 0] eq "port" && $clock in [lmap item [all_clocks] {get_name $item}]} {
            set time [arrival [sta::find_pin "[$inst getName]/CLK"] $clock $place_slow_corner]
        }
        puts $report [format "spare flop %s on %s, %d sinks, clock from %s, arrival %s ns at the slow corner" \
            [$inst getName] [$leaf getName] $sinks $source [expr {$time eq "" ? "-" : [format %.3f $time]}]]
        if {$time eq "" || $sinks - 1 > $leaf_sinks} {
            lappend strays [$inst getName]
        }
    }
    verdict spare_clocks [expr {[llength $strays] == 0}] \
        "[llength $strays] of [llength $spare_flops_in_use] spare flops in use off an ungated clock leaf of up to $leaf_sinks other sinks ([lrange $strays 0 4])"
}
close $report

# Keep each core clock sink's arrival for the clock tree record
pfb_clock_sinks core_clk $stage_out/clock_sinks_[file tail [file dirname $::env(PFB_IN)]].txt

# Every clock net within the fanout limit, and driven by a tree
check clock_fanout {
    set worst 0
    set widest ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|core_clk|reg_clk)} [$net getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $worst} {
            set worst $loads
            set widest [$net getName]
        }
    }
    verdict clock_fanout [expr {$worst <= $check_max_fanout}] "largest clock net fanout $worst ($widest), limit $check_max_fanout"
}

# Each history bank's capture registers clocked from leaf buffers in its
# channel, one register for each read data bit of the level's history macro.
# Tie cells that repair names after a register are not registers.
check capture_leaves {
    set master [[ord::get_db] findMaster $floor_history_master]
    if {$master eq "NULL"} {
        error "no master $floor_history_master"
    }
    set width 0
    foreach mterm [$master getMTerms] {
        incr width [string match {A_DOUT\[*\]} [$mterm getName]]
    }
    set outside {}
    set counted 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_history\.g_bank\[([0-9]+)\]\.u_sram\.dout_q} [pfb_name $inst]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        incr counted
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set group [$inst getGroup]
        if {$driver eq "" || $group eq "NULL" || ![pfb_is_repeater $driver] || [$driver getGroup] ne $group} {
            lappend outside [pfb_name $inst]
        }
    }
    verdict capture_leaves [expr {$width > 0 && $counted == 8 * $width && [llength $outside] == 0}] \
        "$counted capture registers of 8 x $width, [llength $outside] without a leaf buffer in their channel [lrange $outside 0 2]"
}

# The reg_clk tree stays near the south edge
check reg_clk_tree {
    set reach 0.0
    set buffers 0
    set nets [list [[$block findBTerm reg_clk] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![pfb_is_repeater $inst]} {
                continue
            }
            incr buffers
            set reach [expr {max($reach, [[$inst getBBox] yMax] / double($dbu))}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    verdict reg_clk_tree [expr {$buffers > 0 && $reach <= $check_reg_tree_reach}] \
        [format "%d buffers, highest at y %.1f um (up to %.1f)" $buffers $reach $check_reg_tree_reach]
}

# scan_en reaches every scan flop through a buffer tree
check scan_enable_tree {
    set nets [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    set loads 0
    set widest 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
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
            } elseif {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] getName] in [dict values $scan_flop_pairs]} {
                incr loads
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    # Count the scan flops but the unused spares, whose scan enable is tied off
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $scan_flop_pairs] && ![dict exists $spares_unused [$inst getName]]} {
            incr flops
        }
    }
    verdict scan_enable_tree [expr {$buffers > 0 && $loads == $flops && $widest <= $check_max_fanout}] \
        "$buffers buffers reach $loads of $flops scan flops, largest fanout $widest"
}

if {$failures > 0} {
    puts "check_clocks: FAIL ($failures)"
    exit 1
}
puts "check_clocks: PASS"
