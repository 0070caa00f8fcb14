# Flow settings of both levels

# Level: its own settings follow at the end
if {![info exists ::env(PFB_LEVEL)]} {
    error "settings: PFB_LEVEL names no level (pfb or pfb_t3)"
}
set flow_level $::env(PFB_LEVEL)

# Set-up
set flow_threads $::env(PFB_THREADS)
set flow_site CoreSite
set flow_signal_layers Metal1-Metal5
set flow_clock_layers Metal3-Metal5
set flow_supply_nets {VDD VSS}

# Floorplan: outline margins, the utilization of cells and macros at the
# floorplan and the die's width over its height, which size a level's outline
# until its RTL freeze and sized the fixed one
set floor_utilization 0.52
set floor_aspect 1.6
set floor_margin_x 9.60
set floor_margin_y 11.34

# Floorplan: history column, pairs from the top, upper bank first
set floor_history_pairs {{6 7} {4 5} {2 3} {0 1}}
set floor_macro_halo 3.78
set floor_column_gap 9.60
set floor_macro_metal1_margin 0.1

# Floorplan: channel widths from the wires that leave each channel east on
# Metal3 and Metal5 (0.42 um pitch), two banks of 8 address, 48 data in,
# 48 data out and 4 control wires each. The floorplan stops if the netlist
# gives a pair more wires than this. Empty takes each pair's count from the
# netlist.
set floor_channel_wires [expr {2 * (8 + 48 + 48 + 4)}]
set floor_channel_pitch 0.42
set floor_channel_layers {Metal3 Metal5}

# Floorplan: down-converter pins, in a lane of their own between the backs of
# the pairs above and below the middle (lane), or in the west mouth of the
# channel of floor_ddc_pair (mouth); one pin on each track
set floor_ddc_entry lane
set floor_ddc_pair {}
set floor_ddc_pin_pitch 0.42

# Floorplan: least distance from the lane row's VDD edge to a bank, 1.8 um of
# P-well (rule NW.b1) and the 0.39 um by which the cells' N-well overhangs
# their VDD edge
set floor_lane_well_clearance 2.19

# Global routing capacity left for detailed routing, per layer
set route_layer_adjustments {Metal1 0.0 Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}

# Floorplan: pass-through corridor from 131 wires on Metal2 and Metal4
# (0.48 um pitch), half of the tracks kept for vias and repeater pins
set floor_corridor_wires 131
set floor_corridor_pitch 0.48
set floor_corridor_layers 2
set floor_corridor_track_use 0.5
set floor_corridor_density 0.10
set floor_pocket_density 0.60
set floor_pocket_reach 85.0
set floor_pass_pin_rows 0
set floor_pass_modules {u_pass}

# Floorplan: module groups of the regions, by instance name prefix
set floor_middle_modules {u_input u_history u_coef u_mac u_fft.u_stage1 u_fft.u_stage2}
set floor_channel_modules {u_history.g_bank}

# Floorplan: rows of a fence along each coefficient bank's pin edge for its
# capture registers; 0 leaves them to the middle column's placement
set floor_coef_fence_rows 0

# Floorplan: fences that hold the buffers of a group of ports
set floor_port_fences {ddc_* ddc_lane pass_in_* pass_north pass_out_* pass_south}

# Floorplan: fences that hold the registers of a group of ports beside their
# pins, as pattern, fence name and depth into the core in um
set floor_port_register_fences {}

# Floorplan: macro arrangement. In a row, the coefficient banks lie on the
# north and south edges beside the history column and the corridor east of
# them; with corridor_west the corridor lies beside the column and the
# coefficient banks face each other on the north edge east of it.
set floor_arrangement row

# Floorplan, corridor_west: wires that the coefficient pair's channel is
# sized for (empty takes the netlist's count), and the depth below the pair
# and density of the partial blockages beside the corridor where the top
# channels' wires turn south (depth 0 leaves them out)
set floor_coef_channel_wires {}
set floor_crossing_depth 0.0
set floor_crossing_density 0.30

# Floorplan: pins
set floor_pin_layer_vertical Metal2
set floor_pin_layer_horizontal Metal3
set floor_pin_pitch_east 1.68
set floor_pin_pitch_south 1.92

# Scan
set scan_chains 8
set scan_flop_pairs {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_test_clock reg_clk
set scan_order_file scan_chains.txt
set scan_band_height 15.12

# Power grid
set pdn_rail_width 0.44
set pdn_top_width 3.0
set pdn_top_spacing 4.0
set pdn_top_clearance 6.0
set pdn_top_clearance_east ""
# Most via cuts across a TopMetal1 strap where it meets a Metal1 rail; all
# that fit where empty
set pdn_top_via_columns ""
set pdn_top_pitch_max 200.0
set pdn_macro_strap_width 2.0
set pdn_macro_strap_pitch 20.0

# Spare cells: one cluster in each tile of a grid over the rows east of the
# history column, tiles at most spare_pitch on a side. The tiehi of a cluster
# is left open as a logic 1 for an ECO, and every input is tied low.
set spare_prefix spare_
set spare_mix {
    sg13g2_sdfrbpq_1 1
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_2 2
    sg13g2_mux2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
    sg13g2_tiehi 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_pitch 280.0
set spare_block_rows 3
set spare_reach 270.0

# Placement; with place_routability, global placement also spreads the cells
# of congested gcells
set place_density 0.60
set place_routability 0

# Buffers of the timing-driven global placement's own repair are kept below
# this overflow (empty leaves the placer's default)
set place_keep_resize {}
set place_slow_corner slow
set place_channel_buffer sg13g2_buf_4

# Clock trees
set cts_corners {slow fast}
set cts_cluster_size 8
set cts_root_cell sg13g2_buf_16
set cts_trunk_cell sg13g2_buf_16
set cts_trunk_reach 1250.0
# Width and spacing of the trunk's wires, as a multiple of each layer's own;
# the layer's own where empty
set cts_trunk_width ""
set cts_gate_cell sg13g2_slgcp_1
set cts_gate_buffer_cell sg13g2_buf_8

# The inverter at the pin and the branch drivers beside it make one pair on
# every path. An inverter drives the long trunk wires faster than a buffer
# of the same size.
set cts_drive_cell sg13g2_inv_16

# Bound the tree builder's own skew tightly
set cts_max_skew 0.05

# Balancing pads every early part of a tree up to the skew aim before its
# latest sink, on the global routes. The aim leaves half of the 0.20 ns skew
# target, because the clock check's estimate, made without the kit's
# extraction rules, reads a 1.9 mm trunk wire 0.06 ns slower than the
# flow's own estimate, and a pad behind such a wire slower again. Pads in
# front of an input of more than 10 fF are stronger, so that their delay
# depends less on the slew that they receive.
set cts_skew_aim 0.10
set cts_pad_cell sg13g2_buf_2
set cts_pad_strong_cell sg13g2_buf_4
set cts_pad_strong_load 0.010
set cts_pad_chain_limit 12
set cts_balance_tolerance 0.02
set cts_balance_rounds 3
# One root for the middle column's registers, or one a quarter of it
set cts_middle_whole 0
set route_balance_rounds 3
# (the route stage's balance rounds on the global routes, as the tree stage's)

# SRAM clock pins are balanced as if they came 0.03 ns later than they do,
# so that they lead the registers a little, which the history read path
# affords and the SRAM input hold gains from
set cts_macro_clock_lead 0.03

# Where the SRAM clock pins join the tree: with their region's registers
# (region), or on their part's trunk branch a level ahead of the registers'
# roots (branch), each then padded on its own wire until it leads the mean
# arrival of its own capture registers by cts_macro_clock_lead
set cts_macro_taps region

# Where clock gates and their buffers join the trunk: on their part's branch
# buffer with the registers' roots (branch), or on the wire that feeds that
# buffer, a level ahead of the roots (ahead)
set cts_gate_taps branch

# Clock regions east of the corridor: the north and south halves (empty), or
# a grid of columns and rows, each with its own root
set cts_east_tiles {}
set cts_hold_margin 0.1

# Hold repair in front of SRAM inputs: with 1, the SRAM pins of a net that
# also feeds other logic get a buffer of their own before the first hold
# repair, and nets that feed other logic are held from every hold repair, so
# that delay cells go on each macro's own branch
set repair_sram_hold_branches 0
set repair_sram_branch_cell sg13g2_buf_1

# Setup repair keeps back 0.1 ns for the slow corner's maximum wire RC, which
# the sign-off extraction takes about 11% above the estimates' nominal values
set repair_setup_margin 0.1

# Routing
set route_diode_cell sg13g2_antennanp
set route_diode_reach 20.0
set route_antenna_margin 10
set route_fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# ECO: timing as sign-off extracts it. The kit's rules are nominal, the cuts
# take the technology LEF's resistance in place of the estimates' 2 ohm, and
# the maximum and minimum RC are 1.12 and 0.88 times the nominal capacitance.
set eco_rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_cap_scale {slow 1.12 typ 1.0 fast 0.88}
# Extraction of routed layouts by the layout tool itself (layout), or by
# OpenROAD as sign-off extracts (signoff)
set flow_extraction layout
set eco_corners {slow typ fast}
set eco_modes {func shift}
set eco_rounds 2

# Time each ECO round on its own extraction. Without it a round after the
# first is timed on the extraction before the ECO, as the releases of
# pfb_t3 and pfb up to release 3.0's first cut were.
set eco_retime_rounds 0

# ECO aims: sign-off must read at least 30 ps of setup and 80 ps of hold. On
# the tree of release 1.2 this stage's slack read up to 28 ps of setup and
# 16 ps of hold above sign-off's, so each aim keeps that back as well.
set eco_setup_aim 0.06
set eco_hold_aim 0.10

# ECO clock balance on the extraction: the register span that a round
# resizes the tree's pads to, none where empty; the stronger and weaker
# cells that a pad may take, and the most pads resized a round. Hold pads: a
# delay cell in front of each pin that hold repair left under the hold aim,
# where the pin's worst setup slack has the room given; none where the cell
# is empty.
set eco_clock_span_aim ""
set eco_clock_pad_cells {sg13g2_buf_8 sg13g2_buf_16}
set eco_clock_slow_pad_cells {sg13g2_buf_1 sg13g2_buf_2}
set eco_clock_resize_limit 8
set eco_hold_pad_cell ""
set eco_hold_pad_setup_room 1.0

# Floorplan checks
set check_utilization_tolerance 0.01
set check_aspect_tolerance 0.005
set check_pass_reach 100.0
set check_pass_reach_tolerance 0.15
set check_south_ports {reg_* core_clk core_rst_n reg_clk reg_rst_n test_mode scan_en scan_in* scan_out*}

# Clock checks: registers and SRAM clock pins within 3% of the period or
# 500 ps of the mean arrival, the sign-off limit for a block with macros,
# and a fanout of 8 at most
set check_clock_spread_pct 3.0
set check_clock_spread 0.5
set check_max_fanout 8

# Skew and insertion targets of the core clock tree at the slow corner,
# derived in the floorplan document
array set check_clock_skew_target {core_clk 0.20}
array set check_clock_insertion_target {core_clk 1.3}

# Parasitics of the clock check on a routed database: estimated (the global
# routes) or extracted (the kit's rules, as the ECO stage extracts)
set check_clock_parasitics estimated

# SRAM clock lead: the designed lead, up to the balancing aim above it, each
# way widened by the difference between the flow's estimates and extraction
set check_lead_tolerance 0.05
set check_reg_tree_reach 250.0

# Level settings: top, macro masters, outline
source [file join [file dirname [info script]] levels $flow_level.tcl]
