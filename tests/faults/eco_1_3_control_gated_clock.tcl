# CONTROL flop clocked from a gated leaf

source [file join [file dirname [info script]] .. .. flow open.tcl]

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Find the spare flop that drives read_clears
set net [$block findNet u_regs.read_clears]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "fault: no driver of u_regs.read_clears"
}
set flop [[$net getFirstOutput] getInst]
set pin [$flop findITerm CLK]
lassign [pfb_pin_centre [list $pin]] x y

# Take the nearest leaf behind a clock gate that has room for one more sink
set near "NULL"
set near_distance 0.0
set seen [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set leaf [$clock getNet]
    if {[dict exists $seen [$leaf getName]]} {
        continue
    }
    dict set seen [$leaf getName] 1
    set gate [pfb_clock_gate_of $clock]
    if {$gate eq ""} {
        continue
    }
    set sinks 0
    foreach iterm [$leaf getITerms] {
        incr sinks [$iterm isInputSignal]
    }
    lassign [pfb_pin_centre [list [$leaf getFirstOutput]]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$sinks <= 6 && ($near eq "NULL" || $distance < $near_distance)} {
        set near $leaf
        set near_distance $distance
        set near_gate [$gate getName]
    }
}
if {$near eq "NULL"} {
    error "fault: no gated leaf with room"
}

# Move the clock pin
puts [format "fault: %s CLK moves from %s to %s behind %s, %.0f um away" [$flop getName] [[$pin getNet] getName] \
    [$near getName] $near_gate $near_distance]
$near setDoNotTouch 0
$pin disconnect
$pin connect $near

write_db $::env(PFB_OUT)/pfb.odb
write_verilog $::env(PFB_OUT)/pfb.v
