# CONTROL flop reset straight from the core_rst_n port

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Find the spare flop that drives read_clears
set net [$block findNet u_regs.read_clears]
if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "fault: no driver of u_regs.read_clears"
}
set flop [[$net getFirstOutput] getInst]

# Move its reset ahead of the synchronizer and the test mode bypass
set port_net [[$block findBTerm core_rst_n] getNet]
set pin [$flop findITerm RESET_B]
puts "fault: [$flop getName] RESET_B moves from [[$pin getNet] getName] to [$port_net getName]"
$port_net setDoNotTouch 0
$pin disconnect
$pin connect $port_net

write_db $::env(PFB_OUT)/pfb.odb
write_verilog $::env(PFB_OUT)/pfb.v
