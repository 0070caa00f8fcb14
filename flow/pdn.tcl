# Power grid of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]

# Connect cell and macro supply pins; the array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the corridor from the pass-through fences
set corridor_west 1e9
set corridor_east -1e9
foreach region [$block getRegions] {
    if {![string match pass_* [$region getName]]} {
        continue
    }
    foreach box [$region getBoundaries] {
        set corridor_west [expr {min($corridor_west, [$box xMin] / double($dbu))}]
        set corridor_east [expr {max($corridor_east, [$box xMax] / double($dbu))}]
    }
}
if {$corridor_east < $corridor_west} {
    error "pdn: no pass-through fence found"
}

# Choose the TopMetal1 pitch so that one gap between strap pairs holds the
# corridor and its pockets; the rails there are fed from both sides
set pair_width [expr {2 * $pdn_top_width + $pdn_top_spacing}]
set gap [expr {$corridor_east - $corridor_west + 2 * $pdn_top_clearance}]
set top_pitch [expr {ceil(($gap + $pair_width) / 2.28) * 2.28}]

set pair_start [expr {$corridor_west - $pdn_top_clearance - $pair_width - $core_llx}]

# Stand the pair east of the corridor against its pockets instead, where its
# via stacks would otherwise fill the tracks beside the coefficient pair. Its
# VDD strap's west edge keeps the clearance given from the pockets, and the
# pair west of them, one pitch on the TopMetal1 tracks away, at least the
# usual clearance. Strap positions are centres.
if {$pdn_top_clearance_east ne ""} {
    set east_centre [expr {$corridor_east + $pdn_top_clearance_east + $pdn_top_width / 2.0 - $core_llx}]
    set top_pitch [expr {floor(($east_centre - $pair_start) / 2.28) * 2.28}]
    set pair_start [expr {$east_centre - $top_pitch}]
}
if {$top_pitch > $pdn_top_pitch_max} {
    error [format "pdn: TopMetal1 pitch %.2f um over %.2f um" $top_pitch $pdn_top_pitch_max]
}
set top_offset [expr {$pair_start - floor($pair_start / $top_pitch) * $top_pitch}]
puts [format "pdn: TopMetal1 pairs of %.2f um straps every %.2f um from offset %.2f um; corridor %.2f to %.2f um" \
    $pdn_top_width $top_pitch $top_offset $corridor_west $corridor_east]

# Core grid: Metal1 rails, TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top_width -spacing $pdn_top_spacing \
    -pitch $top_pitch -offset $top_offset
set via_limit [expr {$pdn_top_via_columns eq "" ? {} : [list -max_columns $pdn_top_via_columns]}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$via_limit

# Macro grids: Metal5 straps across each SRAM over its Metal4 supply pins
set sram_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
        lappend sram_masters $master
    }
}
define_pdn_grid -macro -name sram -cells $sram_masters -grid_over_boundary -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_macro_strap_width -pitch $pdn_macro_strap_pitch \
    -offset [expr {$pdn_macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

pfb_check_supplies
pfb_check_macros
pfb_hook pdn
pfb_write
