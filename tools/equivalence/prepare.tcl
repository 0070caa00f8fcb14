# Equivalence job and reference

lassign $argv netlist folder
set top $::env(PFB_TOP)
set here [file dirname [file normalize [info script]]]
source $::env(PFB_KIT)

proc note {text} {
    puts "equivalence: $text"
}

# Start from an empty folder. eqcheck wants its inputs one folder below the
# folder that it runs in, on a path without symbolic links.
if {[file type $folder] ne "directory" || [file normalize $folder] ne $folder} {
    error "equivalence: $folder is not a real folder"
}
file delete -force {*}[glob -nocomplain -directory $folder *]
file mkdir $folder/in

# Copy the netlist with scan_out turned into a wire
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> span]} {
    error "equivalence: no module $top in $netlist"
}
set ports [lmap port [split [string range $text {*}$span] ,] {string trim $port}]
if {"scan_out" ni $ports} {
    error "equivalence: $netlist has no port scan_out"
}
set text [string replace $text {*}$span [join [lsearch -all -inline -exact -not $ports scan_out] ", "]]
if {[regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $text {wire\1 scan_out;} text] != 1} {
    error "equivalence: no declaration of scan_out in $netlist"
}
set channel [open $folder/in/$top.v w]
puts -nonewline $channel $text
close $channel
note "netlist $netlist, scan_out taken off"

# Libraries: the cells and the memories that the netlist holds
set libraries [list $kit_cell_lib(slow)]
foreach memory $kit_memories library $kit_memory_lib(slow) {
    if {[regexp "\\m$memory\\M" $text]} {
        lappend libraries $library
        note "memory $memory"
    }
}

# Stages of the synthesis that wrote the netlist, as hints
file copy $::env(PFB_EQ_STAGES) $folder/in/stages

# Reference from the RTL, without scan_out
set command [list gatesyn ref --top $top -o $folder/in/ref.v --findings $folder/in/ref.findings --remove-port scan_out]
foreach library $libraries {
    lappend command --lib $library
}
foreach define $::env(PFB_EQ_DEFINES) {
    lappend command -D $define
}
if {[catch {exec {*}$command {*}$::env(PFB_RTL) > $folder/ref.log 2>@1} message]} {
    puts [exec tail -20 $folder/ref.log]
    error "equivalence: the reference was not written"
}

# Show the findings other than names in use
set channel [open $folder/in/ref.findings r]
foreach line [split [read $channel] \n] {
    if {$line ne "" && [lindex [split $line] 0] ni {wire memory module file box}} {
        note "finding: $line"
    }
}
close $channel

# Job from the template
set channel [open $here/job.yaml r]
set job [read $channel]
close $channel
set job [string map [list \
    @TOP@ $top \
    @LIBERTY@ [join [lmap library $libraries {string cat ' $library '}] ", "] \
    @REGISTERS@ $::env(PFB_EQ_REGISTERS) \
    @THREADS@ $::env(PFB_EQ_THREADS) \
    @WALL_S@ $::env(PFB_EQ_WALL_S)] $job]
if {[regexp {@[A-Z_]+@} $job field]} {
    error "equivalence: $field is not filled in"
}
set channel [open $folder/job.yaml w]
puts -nonewline $channel $job
close $channel
note "job $folder/job.yaml, registers $::env(PFB_EQ_REGISTERS), $::env(PFB_EQ_THREADS) threads, $::env(PFB_EQ_WALL_S) s"
