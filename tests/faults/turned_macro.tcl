# Turned history bank

read_db $::env(PFB_IN)
set block [ord::get_db_block]

# Mirror the upper bank of the top pair, so that its pins face north
set inst [$block findInst {u_history.g_bank[6].u_sram.g_macro.u_macro}]
if {$inst eq "NULL"} {
    error "fault: history bank 6 not found"
}
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
puts "fault: bank 6 was [$inst getOrient] at $x $y to [$box xMax] [$box yMax]"
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation $x $y
$inst setPlacementStatus $status
set box [$inst getBBox]
puts "fault: bank 6 is now [$inst getOrient] at [$box xMin] [$box yMin] to [$box xMax] [$box yMax]"

write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
write_verilog $::env(PFB_OUT)/$::env(PFB_TOP).v
