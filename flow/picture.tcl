# Shapes of a layout for its picture

source $::env(PFB_KIT)
read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PFB_SHAPES) w]

proc box_line {kind box} {
    puts $::out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Write die, macros, cells by group (no fill), blockages, fences, top straps and pins
box_line die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        box_line macro [$inst getBBox]
    } elseif {[$inst getGroup] ne "NULL"} {
        box_line fenced [$inst getBBox]
    } elseif {[$master getType] eq "CORE" || [string match CORE* [$master getType]]} {
        box_line cell [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    box_line blockage [$blockage getBBox]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        box_line fence $box
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                box_line strap $box
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
                box_line pin $box
            }
        }
    }
}

# Mark the cells that a list names, each line a kind and a cell name, and
# draw the wires of the nets that it names on lines of kind net
if {[info exists ::env(PFB_MARK)]} {
    set marks [open $::env(PFB_MARK) r]
    foreach line [split [read $marks] \n] {
        if {[llength $line] != 2} {
            continue
        }
        if {[lindex $line 0] eq "net"} {
            set net [$block findNet [lindex $line 1]]
            if {$net eq "NULL"} {
                error "picture: no net [lindex $line 1] to draw"
            }
            if {[$net getWire] ne "NULL"} {
                set iterator [odb::dbWireShapeItr]
                $iterator begin [$net getWire]
                while 1 {
                    set shape [odb::dbShape]
                    if {![$iterator next $shape]} {
                        break
                    }
                    if {![$shape isVia]} {
                        box_line wire $shape
                    }
                }
            }
            continue
        }
        set inst [$block findInst [lindex $line 1]]
        if {$inst eq "NULL"} {
            error "picture: no cell [lindex $line 1] to mark"
        }
        box_line [lindex $line 0] [$inst getBBox]
    }
    close $marks
}
close $out
