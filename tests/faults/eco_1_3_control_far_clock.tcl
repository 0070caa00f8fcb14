# CONTROL flop clocked from a far leaf

source [file join [file dirname [info script]] .. .. flow open.tcl]

read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the spare flop that drives read_clears
set net [$block findNet u_regs.read_clears]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "fault: no driver of u_regs.read_clears"
}
set flop [[$net getFirstOutput] getInst]
set pin [$flop findITerm CLK]
lassign [pfb_pin_centre [list $pin]] x y

# Take the farthest ungated core_clk leaf that has room for one more sink
# within the limit of seven, so that only the distance is wrong
set far "NULL"
set far_distance 0.0
set seen [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set leaf [$clock getNet]
    if {[dict exists $seen [$leaf getName]] || $leaf eq [$pin getNet]} {
        continue
    }
    dict set seen [$leaf getName] 1
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [pfb_net_source $leaf] ne [list port core_clk]} {
        continue
    }
    set sinks 0
    foreach iterm [$leaf getITerms] {
        incr sinks [$iterm isInputSignal]
    }
    lassign [pfb_pin_centre [list $driver]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$sinks <= 6 && $distance > $far_distance} {
        set far $leaf
        set far_distance $distance
    }
}
if {$far eq "NULL"} {
    error "fault: no core_clk leaf with room"
}

# Move the clock pin
puts [format "fault: %s CLK moves from %s to %s, %.0f um away" [$flop getName] [[$pin getNet] getName] [$far getName] $far_distance]
$far setDoNotTouch 0
$pin disconnect
$pin connect $far

write_db $::env(PFB_OUT)/pfb.odb
write_verilog $::env(PFB_OUT)/pfb.v
