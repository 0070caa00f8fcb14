# Register off the clock tree

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Clock one output register straight from the core_clk port
set root [[$block findBTerm core_clk] getNet]
set inst ""
foreach candidate [$block getInsts] {
    if {[string match {u_output.chan_valid$*} [$candidate getName]]} {
        set inst $candidate
    }
}
if {$inst eq ""} {
    error "fault: register u_output.chan_valid not found"
}
set pin [$inst findITerm CLK]
puts "fault: [$inst getName] CLK moves from [[$pin getNet] getName] to [$root getName]"
$pin disconnect
$pin connect $root

write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
write_verilog $::env(PFB_OUT)/$::env(PFB_TOP).v
