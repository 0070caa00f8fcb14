# Synthesis of the pfb blocks with gatesyn
#
# Run by tools.mk as: gatesyn tools/synth.tcl, with PFB_* in the environment.

set top $::env(PFB_TOP)
set out $::env(PFB_SYNTH_DIR)
source $::env(PFB_KIT)
file mkdir $out

set_thread_count $::env(PFB_THREADS)

# Libraries: cells first for the units, memories last
read_lef -tech $kit_tech_lef
read_liberty $kit_cell_lib(slow)
foreach lib $kit_memory_lib(slow) {
    read_liberty $lib
}

# Scan flops come in after the floorplan, and the platform bars the rest
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL by name and in polarity, for the checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design, with the level's defines (NAME=VALUE words)
set define_options {}
if {[info exists ::env(PFB_DEFINES)]} {
    foreach define $::env(PFB_DEFINES) {
        lappend define_options -define $define
    }
}
read_rtl -top $top {*}$define_options {*}$::env(PFB_RTL)
read_sdc -read_dir /opt/signoff $::env(PFB_SDC)

# Build, with stages for the equivalence check
synthesize -effort $::env(PFB_SYNTH_EFFORT) -stages $out/stages

# Report and write
report_results
report_memories
report_cell_usage
report_checks -path_count 5
write_netlist $out/$top.v
write_register_record $out/registers.txt
