# Port register moved from its pin

read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the flop that drives chan_valid, past the port's buffers
set bterm [$block findBTerm chan_valid]
if {$bterm eq "NULL"} {
    error "fault: port chan_valid not found"
}
set net [$bterm getNet]
set flop ""
for {set step 0} {$step < 20 && $flop eq ""} {incr step} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isSequential]} {
        set flop $driver
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    } else {
        error "fault: chan_valid is driven by [$driver getName], not by a flop"
    }
}
if {$flop eq ""} {
    error "fault: no flop found behind chan_valid"
}

# Move it 600 um west, in the same row
set box [$flop getBBox]
set old_x [$box xMin]
set x [expr {$old_x - 600 * $dbu}]
if {$x < [[$block getCoreArea] xMin]} {
    error "fault: [$flop getName] lies too close to the west edge to move"
}
set status [$flop getPlacementStatus]
$flop setPlacementStatus PLACED
$flop setLocation $x [$box yMin]
$flop setPlacementStatus $status
puts "fault: [$flop getName] moved from x [expr {$old_x / double($dbu)}] to [expr {$x / double($dbu)}] um"

write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
write_verilog $::env(PFB_OUT)/$::env(PFB_TOP).v
