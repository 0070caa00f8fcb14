# Port connection check of the RTL
#
# Run by Yosys (yosys -c) on the RTL in PFB_RTL, with the kit lists in
# PFB_KIT. Fails on any wire that is read but driven by nothing, such as an
# input port of an instance that its parent leaves unconnected.

source $::env(PFB_KIT)

# Read the cells and the two memories as black boxes
yosys read_liberty -lib $kit_cell_lib(typ)
foreach lib $kit_memory_lib(typ) {
    if {[regexp {RM_IHPSG13_1P_(256x48|256x32|64x64)_c2_bm_bist_} [file tail $lib]]} {
        yosys read_liberty -lib $lib
    }
}

# Elaborate the RTL and check every wire
set top $::env(PFB_TOP)
set defines [lmap define $::env(PFB_DEFINES) {string cat -D $define}]
yosys read_slang {*}$defines {*}$::env(PFB_RTL) --top $top
yosys hierarchy -top $top
yosys proc
if {[catch {yosys check -assert} message]} {
    puts "check_connections: FAIL $message"
    exit 1
}
puts "check_connections: PASS every wire of the RTL has a driver"
