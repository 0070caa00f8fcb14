# Kit set-up for the pfb block
#
# Usage: tclsh flow/setup.tcl OUTPUT.tcl
# Writes the kit's file lists as Tcl variables. The memory list comes from
# the kit's SRAM library, less the withdrawn macros.

set output [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Corners: standard-cell and SRAM Liberty names
set corners {
    slow slow_1p08V_125C slow_1p08V_125C
    typ  typ_1p20V_25C   typ_1p20V_25C
    fast fast_1p32V_m40C fast_1p32V_m55C
}

# Read the withdrawn names from the check that forbids them
set check [file join [file dirname [info script]] .. scripts check_withdrawn_macro.sh]
set withdrawn [split [string trim [exec $check --names]] \n]
if {[llength $withdrawn] == 0} {
    error "setup: no withdrawn macro names from $check"
}

# Collect every SRAM that has all its views
set memories {}
foreach lef [lsort [glob -directory $sram_library/lef *.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name in $withdrawn} {
        puts "setup: $name removed from the memory list"
        continue
    }
    set complete 1
    foreach view [list gds/$name.gds verilog/$name.v] {
        if {![file exists $sram_library/$view]} { set complete 0 }
    }
    foreach {corner cell_corner sram_corner} $corners {
        if {![file exists $sram_library/lib/${name}_$sram_corner.lib]} { set complete 0 }
    }
    if {$complete} {
        lappend memories $name
    } else {
        puts "setup: $name skipped, views incomplete"
    }
}
puts "setup: [llength $memories] memories"

# Write the lists
set text "# Written by flow/setup.tcl\n"
append text [list set kit_platform $platform] \n
append text [list set kit_tech_lef $platform/lef/sg13g2_tech.lef] \n
append text [list set kit_cell_lef $platform/lef/sg13g2_stdcell.lef] \n
append text [list set kit_cell_gds $platform/gds/sg13g2_stdcell.gds] \n
append text [list set kit_cell_verilog $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v] \n
append text [list set kit_rc_rules $platform/rcx_patterns.rules] \n
append text [list set kit_set_rc $platform/setRC.tcl] \n
append text [list set kit_memories $memories] \n
set corner_names {}
foreach {corner cell_corner sram_corner} $corners { lappend corner_names $corner }
append text [list set kit_corners $corner_names] \n
set lefs {}
set gds {}
set models {}
foreach name $memories {
    lappend lefs $sram_library/lef/$name.lef
    lappend gds $sram_library/gds/$name.gds
    lappend models $sram_library/verilog/$name.v
}
append text [list set kit_memory_lef $lefs] \n
append text [list set kit_memory_gds $gds] \n
append text [list set kit_memory_verilog $models] \n
foreach {corner cell_corner sram_corner} $corners {
    set libs {}
    foreach name $memories {
        lappend libs $sram_library/lib/${name}_$sram_corner.lib
    }
    append text [list set kit_cell_lib($corner) $platform/lib/sg13g2_stdcell_$cell_corner.lib] \n
    append text [list set kit_memory_lib($corner) $libs] \n
}

# Keep the old file, and its date, when nothing changed
set old ""
if {[file exists $output]} {
    set channel [open $output r]
    set old [read $channel]
    close $channel
}
if {$old ne $text} {
    file mkdir [file dirname $output]
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
    puts "setup: wrote $output"
} else {
    puts "setup: $output unchanged"
}
