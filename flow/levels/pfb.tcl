# Flow settings of the four-tap block pfb

# Macros
set floor_history_master RM_IHPSG13_1P_256x48_c2_bm_bist
set floor_coef_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Outline fixed at the RTL freeze of release 1.0, kept by every release since
set floor_die {1997.76 1247.40}

# Release 2.0 at 6.25 ns: the SRAM reads do not close by themselves (the
# specification, section Speed grade). Each coefficient bank's capture
# registers are held in two rows along its pin edge, and the ten SRAM clock
# pins join the trunk's branches and lead their own capture registers by
# 0.3 ns, which their inputs' spare setup pays.
set floor_coef_fence_rows 2
set cts_macro_taps branch
set cts_macro_clock_lead 0.3

# Clock gates, their buffers and the SRAM clock pins take the trunk ahead of
# the branch buffers. On release 2.0's first pass the gated FFT delay-line
# registers of the middle set the tree's latest sink, to which every free
# root was padded (the specification, section Speed grade).
set cts_gate_taps ahead
set repair_sram_hold_branches 1

# Port registers: the farthest distance from the pin, by the first pattern
# that matches a port. The down-converter pins enter through the lane across
# the 596 um history column, so their registers may lie that much farther
# away. Scan chains begin at the south end of their strips and shift at
# 25 MHz, so a scan input may run the die's width to its first flop. Every
# port that a pattern other than * matches must have a register.
set check_port_register_reach {ddc_* 850.0 chan_* 250.0 pass_* 250.0 scan_in* 1650.0 * 250.0}
