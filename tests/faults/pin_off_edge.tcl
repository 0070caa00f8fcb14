# Port pin on the wrong edge

read_db $::env(PFB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# Move ddc_valid from the west edge to the east edge at the same height
set bterm [$block findBTerm ddc_valid]
if {$bterm eq "NULL"} {
    error "fault: port ddc_valid not found"
}
set box [$bterm getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set x [expr {([$die xMax] - 1) / double($dbu)}]
place_pin -pin_name ddc_valid -layer Metal3 -location [list $x $y] -force_to_die_boundary
set box [$bterm getBBox]
puts "fault: ddc_valid now spans x [$box xMin] to [$box xMax], die ends at [$die xMax]"

write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
write_verilog $::env(PFB_OUT)/$::env(PFB_TOP).v
