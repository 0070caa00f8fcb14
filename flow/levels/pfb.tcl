# Flow settings of the four-tap block pfb

# Macros
set floor_history_master RM_IHPSG13_1P_256x48_c2_bm_bist
set floor_coef_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Outline of release 3.0 in at most 2.00 mm2. The history column sets the
# height, and the die takes the width that is left.
set floor_die {1603.20 1247.40}
set floor_aspect 1.2852
set floor_utilization 0.6598

# Corridor and pockets beside the history column, the coefficient banks a
# facing pair on the north edge east of the north pocket, so that the south
# edge east of the south pocket is free for the south pins
set floor_arrangement corridor_west

# Pass-through port buffers in rows of their own along the pins. On release
# 3.0's first pass the registers filled the pockets' rows next to the pins;
# hold repair after the tree turned 127 of the 131 north input buffers into
# delay cells, and legalization pushed them below the registers, so that
# each bit's wire ran from the pin past its register and back. The route
# stage's global route overflowed there by 37 tracks (the north pocket at
# y 1,166 to 1,195 um, 108%); pockets 30 rows deep at 45% density instead
# read 61. Six rows along each pocket's pins hold its port buffers and the
# hold buffers ahead of the input registers, all 131 north cells as delay
# cells at half the rows' length; the route stage's global route then read
# no overflow.
set floor_pass_pin_rows 6

# Port registers held by their pins. The placer pulled the channel outputs'
# registers about 1,000 um from their pins in release 2.0, and on the first
# placement in this outline the register port's and the down-converter's
# registers 600 to 1,000 um.
set floor_port_register_fences {
    chan_* chan_registers 40.0
    {reg_req reg_addr* reg_write reg_wdata* reg_ack reg_rdata*} reg_registers 80.0
    {ddc_*} ddc_registers 40.0
}
set floor_port_fences {ddc_* ddc_lane pass_in_* pass_north_pins pass_out_* pass_south_pins chan_* chan_registers
    reg_req reg_registers reg_addr* reg_registers reg_write reg_registers reg_wdata* reg_registers
    reg_ack reg_registers reg_rdata* reg_registers}

# Coefficient pair's channel sized as the history channels are, for each
# bank's 6 address, 64 data in, 64 data out and 4 control wires
set floor_coef_channel_wires [expr {2 * (6 + 64 + 64 + 4)}]

# The top history channel's wires and the coefficient pair's west mouth
# turn south beside the corridor and overflowed the global routes there on
# every trial. Keep the logic on both sides of the corridor thin from the
# north pocket to 300 um below the pair.
set floor_crossing_depth 300.0
set floor_crossing_density 0.10

# Strap pair east of the corridor against the north and south pockets. On
# release 3.0's first cut it stood 4.3 um from the coefficient pair's west
# edge, and its via stacks took the tracks where the pair's wires turn south
# beside bank 1: the route stage's global route read 2 tracks of overflow
# there. Moved against the pockets, the pair's via stacks still took tracks
# in other saturated gcells of its column (2 tracks, Metal4). Five cuts
# across each strap instead of seven leave about one more vertical track
# under it on Metal2 and Metal4; four cuts read 1.95% of drop on VSS at the
# typical corner against the limit of 2%, five 1.58%.
set pdn_top_clearance_east 1.0
set pdn_top_via_columns 5

# Global routing keeps back 15% of Metal4 and Metal5 instead of 30%, as
# this kit has routed at size; Metal2 and Metal3 carry the cells' pins
set route_layer_adjustments {Metal1 0.0 Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Spare grid of 5 x 5 tiles over the 987.52 um east of the column
set spare_pitch 246.0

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

# Release 3.0: the logic east of the corridor spans 864 x 1,225 um. As two
# halves, each root's tree reached 1.53 ns and spread the registers over
# 0.26 ns. A root for each of 4 columns by 3 rows of tiles keeps the trees
# short (3 x 3 and 3 x 4 tiles left less margin).
set cts_east_tiles {4 3}

# The middle column between the history column and the corridor is 60 um
# wide, and its registers are the down-converter's port registers, whose
# fence lies across the column's middle at half height. In quarters they
# took two roots, the trunk's ninth load over the fanout limit of 8; they
# take one.
set cts_middle_whole 1

# Port registers: the farthest distance from the pin, by the first pattern
# that matches a port. The down-converter pins enter through the lane across
# the 596 um history column, so their registers may lie that much farther
# away. Scan chains begin at the south end of their strips and shift at
# 25 MHz, so a scan input may run the die's width to its first flop. Every
# port that a pattern other than * matches must have a register.
set check_port_register_reach {ddc_* 850.0 chan_* 250.0 pass_* 250.0 scan_in* 1650.0 * 250.0}

# Placement. The logic fills about 61% of its rows at global placement, so
# routability-driven spreading is used. Buffers that the placer's own repair
# adds to a fence's nets while it runs stop it (see the tool notes), so none
# is kept; the placement stage repairs the design after it.
set place_routability 1
set place_keep_resize 0

# Clock balance on the extraction. On release 3.0's first pass the register
# span read 0.171 ns on the clock check's estimates and 0.222 ns at sign-off:
# the estimates that the tree's balance reads (the kit's extraction rules on
# the global routes) put the registers 52 to 94 ps earlier than the
# extraction at the slow corner, and the branch to the north-east tiles
# 112 to 124 ps earlier, so that the balance padded that branch's trunk
# (a strong pad between its drive and its repeater) and left it the latest
# on the extraction. The route stage no longer balances, since its pads land
# on that branch too. The ECO stage balances on its extraction by the sizes
# of the tree's pads alone: while the span exceeds its aim, it gives a pad on
# the latest register's path a stronger cell, or one on the earliest
# register's path a weaker cell, whichever narrows the span most without a
# later latest register. New pads were tried there and overshot, because a
# split net has no extracted wire until it is routed. The clock check reads
# the extraction of the routed layout.
set route_balance_rounds 0
set eco_clock_span_aim 0.17
set eco_rounds 3

# Release 3.0's first cut timed its ECO rounds after the first on the route
# stage's extraction: its last round read +0.101 ns of hold at the fast
# corner where its own layout, extracted afresh, reads +0.087 ns, as sign-off
# did (u_fft.u_twiddle2.real_high_q[14] SCD).
set eco_retime_rounds 1

# Trunk wires at twice the width and spacing. The trunk's nets ran up to
# 2.0 mm at the least width of Metal4 and Metal5, and the branch to the
# coefficient banks' capture gates took 0.28 ns through its pad, most of it
# in the wire before the pad.
set cts_trunk_width 2

# The trunk's wide wires read up to 1.5 times the resistance at sign-off
# that the layout tool's extraction gives them, 0.7 to 0.9 times the
# capacitance. On the first layout with them the ECO stage read +0.103 ns of
# hold at the fast corner and a mean register arrival of 1.298 ns, where
# sign-off read +0.078 and 1.308 ns, so the ECO stage and the clock check
# extract as sign-off does.
set flow_extraction signoff

set check_clock_parasitics extracted

# Hold repair left one scan input 1 ps under the hold aim in both rounds of
# the first pass (u_mac.out_i[15] SCD, +0.099 ns at the fast corner): a pin
# that repair leaves under the aim gets a delay cell in front of it
set eco_hold_pad_cell sg13g2_dlygate4sd1_1
