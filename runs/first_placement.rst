First placement of the full RTL
===============================

This run took the full RTL from a clean build folder through synthesis,
floorplan, scan swap, power grid, global placement with scan stitching, repair
and detailed placement (``make place picture check-floorplan``). It decided the
outline, the corridor position and the pocket placement of the pass-through
banks. The whole flow took 24 s on 8 threads.

.. image:: first_placement.png

Results
-------

Timing is read at the slow corner with ``constraints/pfb_flow.sdc`` (5% derate,
0.21 ns setup uncertainty), ideal clocks and placement parasitics.

==================================  =============================
Figure                              Value
==================================  =============================
Instances after synthesis           30,580 (5,520 flops)
Area after synthesis                1,181,995 um2 (514,217 um2 of cells)
Cells after the scan swap           594,479 um2
Die                                 1,998.72 x 1,247.40 um (1.602:1)
Utilization at the floorplan        52.07%
Utilization after placement         54% (1,309,721 um2)
Channel width                       68.62 um (62.7 um needed)
Scan chains                         82 (reg_clk), 7 x 776 or 777 (core_clk)
``scan_en`` tree                    1,280 buffers, fanout 8 at most
WNS / TNS (setup)                   +0.326 ns / 0 ns
Farthest pass-through flop          83.7 um from its pin
==================================  =============================

The worst path runs in the MAC's sum, from ``u_mac.product_q_q[0][5]`` to
``u_mac.sum_q_q[17]`` (6.254 ns of 6.580 ns). The worst SRAM read path, from
``u_coef.g_bank[0].u_sram.u_macro`` to its capture register ``dout_q[6]``,
has 0.521 ns of slack. The worst paths from ports start at ``test_mode`` and
``scan_en``, whose delay is 40% of the period, with 0.506 ns left.

================  ===========  ==============  =======
Region            Row area     Cell area       Density
================  ===========  ==============  =======
channels          134,991 um2  54,693 um2      40.5%
middle            912,934 um2  382,312 um2     41.9%
corridor          93,950 um2   18,429 um2      19.6%
east              569,145 um2  186,509 um2     32.8%
================  ===========  ==============  =======

Global route
------------

A global route of this placement was tried once outside the flow. With the
router's capacity reduced by 0.3 on Metal2 to Metal5 it ended with 1,556
tracks of overflow on 675 gcell edges (Metal2 424, Metal3 384, Metal4 515,
Metal5 490), and with 0.15 on 178 tracks. All but 10 of the overflowing tracks
lie in the history column. Most of it is at the mouth of the (H2, H3) channel
(y 440 to 500 um), which also takes the 23 down-converter pins, and the rest is
spread along the four channels. The corridor and the east side had none.
Setup after global route read +0.49 ns.

The channels are therefore the next routing risk, as the design review
expected at the channel mouths. The column has 23.5 um of height to spare for
wider channels, and the down-converter pins could enter through a lane of
their own instead of a channel mouth.

Findings
--------

- ``make ci-flow`` fails on two unconstrained endpoints,
  ``u_core_reset.stage1_q/D`` and ``u_reg_reset.stage1_q/D``. The reset ports
  have only a ``set_max_delay -from``, which gives their paths no start, so the
  first flop of each reset synchronizer is not timed. ``signoff run --early``
  passes on the same DEF and notes the two ports as timed by set_max_delay
  alone.
- The module estimate at the floorplan puts 66% of the east region's rows
  under cells and 19% of the middle column's. The corridor cannot move west
  past the coefficient banks. Timing-driven placement spreads the load, and
  the placed densities are 42% and 33%.
- If the cell area after the scan swap falls below about 543,000 um2 (8.6%
  below this run), the history column no longer fits the core height at 52%,
  and the floorplan stops.

Checks
------

``make check-floorplan`` passed every item on this placement. Each item was
seen to fail once on a database and records made wrong on purpose: a turned
history bank, a logic cell moved into the corridor, a TopMetal1 strap over the
corridor, a TopMetal2 shape, a pin moved to another edge, a pass-through pin
moved, a coefficient bank moved into the corridor, a pass-through flop moved
away, signal layers set up to TopMetal1, a floorplan record of 45%, and chain
lists with a flop on the wrong clock, seven chains, a chain ending on
``u_regport.u_ack_sync.stage1_q`` and a flop left out. The CI gates were seen
to fail on a constraint that names a missing port, on two overlapping banks
and on a cell whose VDD pin was disconnected. ``check_withdrawn_macro.sh`` was
seen to fail on a netlist that names the withdrawn macro.

Not done
--------

No clock tree, hold repair, detailed route or sign-off run was made. The
equivalence of the placed netlist to the RTL is not proved (see the
equivalence note in ``tools/README.rst``).
