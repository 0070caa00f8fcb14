# Final views of the pfb block

source [file join [file dirname [info script]] open.tcl]
source $::env(PFB_KIT)
read_db $::env(PFB_IN)
set top $::env(PFB_TOP)
file mkdir $stage_out

# Write the routed layout and its netlist for LVS, with every cell
write_def $stage_out/$top.def
write_verilog -include_pwr_gnd $stage_out/${top}_power.v

# Write the netlist for simulation and timing without the physical-only cells:
# fill, decap, well taps, end caps and any cell that has no signal pin. Antenna
# diodes stay, because the parasitics name their nets and their pins load them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} \
            || [string match ENDCAP* [$master getType]] || $signal_pins == 0} {
            lappend physical [$master getName]
        }
    }
}
set physical [lsort -unique $physical]
puts "finish: [llength $physical] physical-only masters left out of $top.v: $physical"
write_verilog -remove_cells $physical $stage_out/$top.v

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

# Write the pin order: each signal pin's edge, layer and centre in microns,
# edge by edge and along each edge from west to east or south to north
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set gaps [list \
                north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
                east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
            set along [expr {$edge in {north south} ? $x : $y}]
            lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
        }
    }
}
set channel [open $stage_out/pins.txt w]
puts $channel "# pin edge layer x_um y_um"
foreach edge {north east south west} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name layer x y
        puts $channel [format "%s %s %s %.3f %.3f" $name $edge $layer $x $y]
    }
}
close $channel
puts "finish: wrote $stage_out/$top.def, its netlists and the order of [llength $pins] pins"
