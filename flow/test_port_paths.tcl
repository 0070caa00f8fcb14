# Worst paths from scan_en and test_mode in scan shift at one corner, on a
# routed layout with the given parasitics: for each port and each check
# (setup, hold; recovery and removal count with them), the worst path as the
# timer reports it, and one summary line each, which the make target gathers.

source [file join [file dirname [info script]] open.tcl]
set corner $::env(PFB_CORNER)

# Find the kit's libraries of the corner and load that corner alone
set kit_corner ""
foreach name $kit_corners {
    if {[file tail $kit_cell_lib($name)] eq "sg13g2_stdcell_$corner.lib"} {
        set kit_corner $name
    }
}
if {$kit_corner eq ""} {
    error "test_port_paths: no cell library of corner $corner"
}
read_liberty $kit_cell_lib($kit_corner)
foreach lib $kit_memory_lib($kit_corner) {
    read_liberty $lib
}
read_db $::env(PFB_IN)
read_spef $::env(PFB_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PFB_MODE_SDC)
set_propagated_clock [all_clocks]

set summary [open $stage_out/test_ports_$corner.txt w]
puts $summary "# port corner check slack_ns endpoint paths_timed"
set report $stage_out/test_ports_$corner.rpt
file delete $report
foreach port {scan_en test_mode} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            close $summary
            error "test_port_paths: no $check path from $port at $corner"
        }
        set worst [lindex $paths 0]
        puts $summary [format "%s %s %s %+.3f %s %d" $port $corner $check [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]] [llength $paths]]
        report_checks -from [get_ports $port] -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} \
            -digits 3 >> $report
    }
}
close $summary
puts "test_port_paths: wrote $stage_out/test_ports_$corner.txt"
