# Flow settings of the three-tap derivative pfb_t3

# Macros
set floor_history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set floor_coef_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Outline fixed at the RTL freeze, as the floorplan computed it from the
# frozen netlist: a 1.6:1 die at 52% of 577,211 um2 of cells after the scan
# swap and 496,886 um2 of macros
set floor_die {1844.64 1152.90}

# History channels: each sized for the wires that its pair's cells share with
# the rest of the netlist, which the floorplan counts. Two banks of 8 address,
# 32 read data and 4 control wires and the pair's shared 32-bit write bus make
# about 120.
set floor_channel_wires {}

# Bring the down-converter pins in through the west mouth of the channel of
# H4 and H5 instead of a lane of their own, which leaves the lane's height to
# the channels
set floor_ddc_entry mouth
set floor_ddc_pair {4 5}
set floor_port_fences {ddc_* channel_4_5 pass_in_* pass_north pass_out_* pass_south}

# Clock trees: let a trunk wire run up to 1,400 um without a repeater. The
# core_clk pin lies 180 um further west than on the four-tap block, and the
# branch of the middle column's west half, 1,341 um away, would otherwise get
# a repeater that made its gated registers the latest sinks of the tree.
set cts_trunk_reach 1400.0
