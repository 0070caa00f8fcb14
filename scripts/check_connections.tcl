# Port connection check of the pfb RTL
#
# Run by Yosys (yosys -c) on the RTL in PFB_RTL, with the kit lists in
# PFB_KIT. Fails on any wire that is read but driven by nothing, such as an
# input port of an instance that its parent leaves unconnected.

source $::env(PFB_KIT)

# Read the cells and the two memories as black boxes
yosys read_liberty -lib $kit_cell_lib(typ)
foreach lib $kit_memory_lib(typ) {
    if {[regexp {RM_IHPSG13_1P_(256x48|64x64)_c2_bm_bist_} [file tail $lib]]} {
        yosys read_liberty -lib $lib
    }
}

# Elaborate the RTL and check every wire
yosys read_slang {*}$::env(PFB_RTL) --top pfb
yosys hierarchy -top pfb
yosys proc
if {[catch {yosys check -assert} message]} {
    puts "check_connections: FAIL $message"
    exit 1
}
puts "check_connections: PASS every wire of the RTL has a driver"
