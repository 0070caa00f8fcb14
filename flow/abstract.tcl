# Abstract and parasitics of the block

source [file join [file dirname [info script]] open.tcl]
read_db $::env(PFB_IN)
set top $::env(PFB_TOP)
pfb_hook abstract

# Write the pins with their antenna figures and the supply straps. The
# obstructions written with them cover the pins, so they are replaced below.
write_abstract_lef -bloat_occupied_layers $stage_out/$top.lef.new

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]

# Read each routing layer's width, and its spacing to a wide shape by
# parallel run length, from the technology LEF
set channel [open $kit_tech_lef r]
set tech_text [read $channel]
close $channel
foreach {match name body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\s} $tech_text] {
    if {![regexp -line {^\s*TYPE\s+ROUTING\s*;} $body] || ![regexp -line {^\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        continue
    }
    set layer_width($name) [expr {round($width * $dbu)}]
    set layer_runs($name) {}
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);} $body -> table]} {
        set table [regexp -all -inline {\S+} $table]
        set rows [lsearch -all $table WIDTH]
        set widest [lrange $table [expr {[lindex $rows end] + 2}] end]
        foreach length [lrange $table 0 [expr {[lindex $rows 0] - 1}]] spacing $widest {
            lappend layer_runs($name) [expr {round($length * $dbu)}] [expr {round($spacing * $dbu)}]
        }
    } elseif {[regexp -line {^\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        set layer_runs($name) [list 0 [expr {round($spacing * $dbu)}]]
    }
}

# Open a window at each signal pin, from the die edge to the pin's inner side
# and wider than the pin along the edge by an access margin. The margin is the
# spacing that the layer asks of a wide shape over a run as long as the window
# is deep, plus half of what the pin lacks of the layer's width, so that a
# wire of the chip centred on the pin clears the obstruction (0.24 um on
# Metal2 and Metal3 for the 1 um deep pins). Pins closer than twice the margin
# share a window, because an obstruction between them would block the tracks
# that they sit on.
set window_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![info exists layer_runs($layer)] || $layer_runs($layer) eq ""} {
                error "abstract: no width or spacing of $layer in $kit_tech_lef"
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set gaps [list [expr {$x0 - [$die xMin]}] west [expr {[$die xMax] - $x1}] east \
                [expr {$y0 - [$die yMin]}] south [expr {[$die yMax] - $y1}] north]
            set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
            switch $edge {
                west {set x0 [$die xMin]}
                east {set x1 [$die xMax]}
                south {set y0 [$die yMin]}
                north {set y1 [$die yMax]}
            }
            if {$edge in {west east}} {
                lassign [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] depth along
            } else {
                lassign [list [expr {$y1 - $y0}] [expr {$x1 - $x0}]] depth along
            }
            foreach {length value} $layer_runs($layer) {
                if {$length <= $depth} {
                    set spacing $value
                }
            }
            set margin [expr {$spacing + max(0, $layer_width($layer) - $along) / 2.0}]
            set margin [expr {int(ceil($margin / $grid)) * $grid}]
            if {$edge in {west east}} {
                set y0 [expr {max([$die yMin], $y0 - $margin)}]
                set y1 [expr {min([$die yMax], $y1 + $margin)}]
            } else {
                set x0 [expr {max([$die xMin], $x0 - $margin)}]
                set x1 [expr {min([$die xMax], $x1 + $margin)}]
            }
            if {$layer ni $window_layers} {
                lappend window_layers $layer
            }
            lappend window_boxes($layer) [list $x0 $y0 $x1 $y1]
            lappend pin_sets($layer) [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend margins($layer) $margin
        }
    }
}

proc in_window {layer x0 y0 x1 y1} {
    foreach window $::window_boxes($layer) {
        lassign $window a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc near_edge {x0 y0 x1 y1} {
    set die $::die
    return [expr {$x0 < [$die xMin] + $::reach || $x1 > [$die xMax] - $::reach \
        || $y0 < [$die yMin] + $::reach || $y1 > [$die yMax] - $::reach}]
}

# Find the wiring that reaches into a window outside its pin, such as a jog
# of the pin's own net, which the obstruction must keep covering
set reach 0
foreach layer $window_layers {
    foreach window $window_boxes($layer) {
        lassign $window x0 y0 x1 y1
        set reach [expr {max($reach, min($x1 - [$die xMin], [$die xMax] - $x0, $y1 - [$die yMin], [$die yMax] - $y0))}]
    }
}
set wiring_in_windows 0
foreach net [$block getNets] {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
        foreach shape [pfb_wire_shapes [$net getWire]] {
            if {![near_edge [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                continue
            }
            if {![$shape isVia]} {
                lappend boxes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend boxes [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[near_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    lappend boxes [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach {layer x0 y0 x1 y1} $boxes {
        if {$layer in $window_layers && [in_window $layer $x0 $y0 $x1 $y1]} {
            lappend wiring_sets($layer) [odb::newSetFromRect $x0 $y0 $x1 $y1]
            incr wiring_in_windows
        }
    }
}
puts "abstract: $wiring_in_windows wiring shapes overlap pin windows"

# Stop on a cell in a window, whose metal the abstract would not show
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach layer $window_layers {
        if {[in_window $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "abstract: instance [$inst getName] lies in a pin window on $layer"
        }
    }
}

proc lef_microns {value} {
    return [string trimright [string trimright [format "%.6f" [expr {$value / double($::dbu)}]] 0] .]
}

# Obstruct each signal layer over the whole outline except the windows, with
# the wiring found in them kept covered and every pin left open. TopMetal1
# gets no obstruction, because the block draws nothing there but the straps,
# which are its supply pins. Nothing is written on TopMetal2, the chip's layer.
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign [lmap layer [split $flow_signal_layers -] {[$tech findLayer $layer] getRoutingLevel}] bottom_level top_level
set obstructions "  OBS\n"
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $bottom_level || $level > $top_level} {
        continue
    }
    set name [$layer getName]
    set open [odb::orSets {}]
    set line [format "abstract: %-7s" $name]
    if {$name in $window_layers} {
        set open [odb::orSets [lmap window $window_boxes($name) {odb::newSetFromRect {*}$window}]]
        if {[info exists wiring_sets($name)]} {
            set open [odb::subtractSet $open [odb::orSets $wiring_sets($name)]]
        }
        set open [odb::orSet $open [odb::orSets $pin_sets($name)]]
        set margin_range [lmap margin [lsort -integer -unique $margins($name)] {lef_microns $margin}]
        append line [format " %d pins, access margin %s um," [llength $pin_sets($name)] [join $margin_range " to "]]
    }
    set rectangles [lmap rectangle [odb::getRectangles [odb::subtractSet $outline $open]] {
        list [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax]
    }]
    append obstructions "    LAYER $name ;\n"
    foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
        append obstructions "      RECT [join [lmap value $rectangle {lef_microns $value}]] ;\n"
    }
    puts "$line obstruction of [llength $rectangles] rectangles"
}
append obstructions "  END\n"

# Put the obstructions in place of those written with the pins
set channel [open $stage_out/$top.lef.new r]
set text [read $channel]
close $channel
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $top\n" $text]
if {$start < 0 || $end < $start || [string first "\n  OBS\n" $text [expr {$start + 1}]] >= 0} {
    error "abstract: no single obstruction block in $stage_out/$top.lef.new"
}
set text "[string range $text 0 $start]$obstructions[string range $text [expr {$end + 1}] end]"
if {[regexp {\n\s*LAYER\s+TopMetal2\s*;} $text]} {
    error "abstract: $top.lef has a shape on TopMetal2"
}
set channel [open $stage_out/$top.lef.new w]
puts -nonewline $channel $text
close $channel
file rename -force $stage_out/$top.lef.new $stage_out/$top.lef

# Give each via layer the resistance of the technology LEF. The database
# holds the flow's estimates, which put 2 ohm on a cut that the LEF gives 20.
set channel [open $kit_tech_lef r]
set cut ""
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut $layer
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        puts "abstract: $cut $ohms ohm a cut"
    } elseif {[regexp {^END\s} $line]} {
        set cut ""
    }
}
close $channel

# Extract with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $stage_out/nominal.spef

# Write one SPEF a corner. The kit's rules are nominal only. Sign-off takes
# the maximum and minimum RC as 1.12 and 0.88 times the nominal capacitance
# (the spread of the kit's other rule sets), so each file differs from the
# nominal one in its capacitance unit alone.
set rc_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
foreach corner $::env(PFB_CORNERS) {
    if {![dict exists $rc_scale $corner]} {
        error "abstract: no capacitance scale for corner $corner"
    }
    set source [open $stage_out/nominal.spef r]
    set target [open $stage_out/${top}_$corner.spef.new w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
            set line "*C_UNIT [dict get $rc_scale $corner] PF"
            set scaled 1
        }
        puts $target $line
        if {$scaled} {
            break
        }
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
        error "abstract: no *C_UNIT 1 PF line in $stage_out/nominal.spef"
    }
    file rename -force $stage_out/${top}_$corner.spef.new $stage_out/${top}_$corner.spef
    puts "abstract: wrote ${top}_$corner.spef, capacitance unit [dict get $rc_scale $corner] pF"
}
file delete $stage_out/nominal.spef
