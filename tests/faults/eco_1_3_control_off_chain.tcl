# CONTROL flop left off its scan chain

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Find the spare flop that drives read_clears
set net [$block findNet u_regs.read_clears]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "fault: no driver of u_regs.read_clears"
}
set flop [[$net getFirstOutput] getInst]
set name [$flop getName]

# Find its neighbours in the chain order
set order [open $::env(PFB_ORDER) r]
set lines {}
foreach line [split [read $order] \n] {
    if {[llength $line] == 3} {
        lappend lines $line
    }
}
close $order
set index [lsearch -exact -index 2 $lines $name]
if {$index < 1 || $index >= [llength $lines] - 1} {
    error "fault: $name is not inside a chain of $::env(PFB_ORDER)"
}
lassign [lindex $lines $index] chain
lassign [lindex $lines [expr {$index - 1}]] before_chain _ before
lassign [lindex $lines [expr {$index + 1}]] after_chain _ after
if {$before_chain != $chain || $after_chain != $chain} {
    error "fault: $name starts or ends chain $chain"
}

# Feed the next flop's scan input from the flop before, which takes the
# CONTROL flop out of the chain
set source_net [[[$block findInst $before] findITerm Q] getNet]
set pin [[$block findInst $after] findITerm SCD]
puts "fault: $name leaves chain $chain, $after SCD moves from [[$pin getNet] getName] to [$source_net getName]"
$pin disconnect
$pin connect $source_net

# Write the order without it, for the checks that read the damaged order
set channel [open $::env(PFB_OUT)/scan_chains.txt w]
set counts {}
foreach line [lreplace $lines $index $index] {
    lassign $line number _ member
    dict incr counts $number
    puts $channel "$number [expr {[dict get $counts $number] - 1}] $member"
}
close $channel

write_db $::env(PFB_OUT)/pfb.odb
write_verilog $::env(PFB_OUT)/pfb.v
