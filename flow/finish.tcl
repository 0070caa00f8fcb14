# Final views of the pfb block

source [file join [file dirname [info script]] open.tcl]
source $::env(PFB_KIT)
read_db $::env(PFB_IN)
set top $::env(PFB_TOP)
file mkdir $stage_out

# Write the routed layout and its netlists
write_def $stage_out/$top.def
write_verilog $stage_out/$top.v
write_verilog -include_pwr_gnd $stage_out/${top}_power.v

# List the LEF and GDS views for the stream-out, of the SRAMs in use only
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend used [[$inst getMaster] getName]
    }
}
set channel [open $stage_out/views.txt w]
puts $channel "lef $kit_tech_lef"
puts $channel "lef $kit_cell_lef"
puts $channel "gds $kit_cell_gds"
foreach name $kit_memories lef $kit_memory_lef gds $kit_memory_gds {
    if {$name in $used} {
        puts $channel "lef $lef"
        puts $channel "gds $gds"
    }
}
puts $channel "map $kit_platform/sg13g2.map"
puts $channel "lyt $kit_platform/sg13g2.lyt"
close $channel
puts "finish: wrote $stage_out/$top.def and its netlists"
