# Scan chain with a flop left out

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Feed the scan input of a flop of chain 3 from the flop two places before
# it, which leaves the flop between them out of the chain
set order [open $::env(PFB_ORDER) r]
set members {}
foreach line [split [read $order] \n] {
    if {[llength $line] == 3 && [lindex $line 0] == 3} {
        lappend members [lindex $line 2]
    }
}
close $order
set skipped [$block findInst [lindex $members 4]]
set target [$block findInst [lindex $members 5]]
if {$skipped eq "NULL" || $target eq "NULL"} {
    error "fault: flops 4 and 5 of chain 3 not found"
}
set source_net [[$skipped findITerm SCD] getNet]
set pin [$target findITerm SCD]
puts "fault: [$target getName] SCD moves from [[$pin getNet] getName] to [$source_net getName]"
$pin disconnect
$pin connect $source_net

write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
write_verilog $::env(PFB_OUT)/$::env(PFB_TOP).v
