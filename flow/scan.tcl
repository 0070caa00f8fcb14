# Scan flop swap of the pfb block

source [file join [file dirname [info script]] open.tcl]
pfb_open $::env(PFB_IN)

set db [ord::get_db]
set block [ord::get_db_block]
array set scan_twin $scan_flop_pairs

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap each flop for its scan twin by hand, because the tool's own swap
# crashes on this kit once a power grid exists
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_master [$db findMaster $scan_twin($master_name)]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {[$inst isPlaced]} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
        $scan_inst setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Every flop must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
    if {[info exists scan_twin([[$inst getMaster] getName])]} {
        incr plain
    }
}
pfb_gate plain_flops $plain

pfb_hook scan
pfb_write
