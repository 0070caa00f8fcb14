# CONTROL flop with its scan enable tied low

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Find the spare flop that drives read_clears
set net [$block findNet u_regs.read_clears]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "fault: no driver of u_regs.read_clears"
}
set flop [[$net getFirstOutput] getInst]
if {![regexp "^$spare_prefix\\d+_\\d+" [$flop getName] cluster]} {
    error "fault: [$flop getName] is not a spare"
}

# Pick the least loaded tie-low net of its cluster
set tie_net "NULL"
foreach inst [$block getInsts] {
    if {![string match ${cluster}_* [$inst getName]] || [[$inst getMaster] getName] ne $spare_tie_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set output [$iterm getNet]
        if {![$iterm isOutputSignal] || $output eq "NULL"} {
            continue
        }
        if {$tie_net eq "NULL" || [llength [$output getITerms]] < [llength [$tie_net getITerms]]} {
            set tie_net $output
        }
    }
}
if {$tie_net eq "NULL"} {
    error "fault: no $spare_tie_cell net in $cluster"
}

# Move SCE off the scan enable tree
set pin [$flop findITerm SCE]
puts "fault: [$flop getName] SCE moves from [[$pin getNet] getName] to [$tie_net getName]"
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $tie_net

write_db $::env(PFB_OUT)/pfb.odb
write_verilog $::env(PFB_OUT)/pfb.v
