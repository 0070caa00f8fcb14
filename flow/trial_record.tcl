# Port paths and power of a placed trial

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN) [list $place_slow_corner]
pfb_model_macro_lead

set block [ord::get_db_block]
set out $::env(PFB_OUT)
file mkdir $out
estimate_parasitics -placement

# Worst setup and hold slack of each port group, by bus name
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    regsub {\[[0-9]+\]$} [$bterm getName] {} group
    dict lappend groups $group [$bterm getName]
}
set channel [open $out/port_paths.txt w]
puts $channel [format "# %-18s %-6s %5s %10s %10s  %s" group dir ports setup_ns hold_ns worst_setup_path]
foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    set bterm [$block findBTerm [lindex $names 0]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set ports [get_ports $names]
    set side [expr {$input ? "-from" : "-to"}]
    set setup [lindex [find_timing_paths -path_delay max $side $ports -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min $side $ports -group_path_count 1] 0]
    set setup_slack [expr {$setup ne "" ? [format %.4f [get_property $setup slack]] : "none"}]
    set hold_slack [expr {$hold ne "" ? [format %.4f [get_property $hold slack]] : "none"}]
    set through ""
    if {$setup ne ""} {
        set through "[get_full_name [get_property $setup startpoint]] -> [get_full_name [get_property $setup endpoint]]"
    }
    puts $channel [format "  %-18s %-6s %5d %10s %10s  %s" $group [expr {$input ? "in" : "out"}] [llength $names] \
        $setup_slack $hold_slack $through]
}
close $channel

# Power on the placement's wire estimates, at the constraints' default
# activity, for comparing trials with each other only
sta::redirect_file_begin $out/power.rpt
report_power
sta::redirect_file_end
puts "trial_record: written to $out"
