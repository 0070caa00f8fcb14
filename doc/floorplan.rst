Turret-PFB floorplan
====================

The block is a 1.6:1 rectangle. The eight history banks stand in a column
against the west edge, in four facing pairs with a channel between the banks of
each pair. The two coefficient banks lie on the north and south edges east of
the column, and the middle column between them holds the input stage, the bank
logic, the MAC and the first two FFT stages. A north-south corridor free of
macros carries the 131-bit pass-through bus. East of it are the later FFT
stages, the twiddle multipliers, the output stage and the registers.

.. code-block:: text

   +-----------+------------------------+--+--------+------------------+
   | H6 N      | C0 N, pins south       |  | north  |                  |
   |  channel  +------------------------+  | pocket |                  |
   | H7 FS     |                        |  +--+--+--+                  |
   | H4 N      |  input, bank logic,    |     |c |                     |
   |  channel  |  MAC, FFT stages 1-2   |     |o |  FFT stages 3-6,    | chan_*
   | H5 FS     |                        |     |r |  twiddles, output,  |
   | H2 N      |                        |     |r |  registers          |
   ddc_* channel                        |     |i |                     |
   | H3 FS     |                        |     |d |                     |
   | H0 N      |                        |     |o |                     |
   |  channel  +------------------------+  +--+r-+--+                  |
   | H1 FS     | C1 FS, pins north      |  | south  |                  |
   +-----------+------------------------+--+ pocket-+------------------+
                                              pass_out_*, reg_*, clocks

Every figure below is printed by ``flow/floorplan.tcl`` and ``flow/pdn.tcl``
from the synthesized netlist, so they follow the design when it changes. The
values given are those of the run recorded in the first placement record. You
change a target or a margin in ``flow/settings.tcl``, and ``make floorplan``
then redoes the floorplan and every stage after it.

Outline
-------

The core is sized so that the cells, taken with their scan flops, and the
macros fill 52% of it at the floorplan. The die is then 1.6 times as wide as
tall, with margins of 9.60 um at the sides and 11.34 um at the top and bottom
(20 sites and 3 rows), and the core is rounded to whole rows and sites.

========================================  ==================
Figure                                    Value
========================================  ==================
Cell area after the scan swap             594,479 um2
Macro area (8 x 70,850 + 2 x 50,489)      667,777 um2
Core area for 52%                         2,427,415 um2
Die                                       1,998.72 x 1,247.40 um (1.602:1)
Core                                      1,979.52 x 1,224.72 um
Utilization at the floorplan              52.07%
========================================  ==================

The scan swap replaces each of the 5,520 flops by its scan twin (49.0 to
63.5 um2 for ``sg13g2_dfrbpq_1``), which adds about 80,000 um2 to the
synthesized cell area.

History column
--------------

Each history bank (``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x 118.78 um)
has all its signal pins on one long edge. In each pair the upper bank is placed
N and the lower bank FS, so both pin edges face the channel between them, and
the channel opens east towards the MAC. The pairs are, from the top, (H6, H7),
(H4, H5), (H2, H3) and (H0, H1). The backs of two neighbouring pairs touch,
because no pins lie there.

The width of a channel follows from the wires that leave it east. Each bank
needs 8 address, 48 write data, 48 read data and 4 control wires, so a channel
carries 216 wires, and the one that also takes the down-converter pins carries
239. These run on Metal3 and Metal5 at 0.42 um pitch. Metal5 is free in the
channels, because the grid puts Metal5 straps over the macros only, and
80% of the tracks of each layer are counted as usable.

=========================================  =============
Figure                                     Value
=========================================  =============
Least channel width (239 x 0.42 / 1.6)     62.7 um
Column height needed (8 x 118.78 + 4 ch)   1,201.2 um
Core height                                1,224.72 um
Channel width used                         68.62 um
=========================================  =============

The floorplan script stops with these figures if the column does not fit the
core height, since the outline is not to be changed to make it fit. This
happens if the cell area after the scan swap falls below about 543,000 um2.

The capture registers, address and data drivers and hold buffers of each bank
are placed in its channel. The down-converter pins enter the west edge in the
mouth of the (H2, H3) channel, the one nearest the middle of the core.

Coefficient banks
-----------------

The coefficient banks (``RM_IHPSG13_1P_64x64_c2_bm_bist``, 784.48 x 64.36 um)
lie 9.6 um east of the column, C0 against the north edge in N (pins south) and
C1 against the south edge in FS (pins north). Both pin edges face the MAC
between them.

Pass-through corridor
---------------------

The corridor is placed directly east of the coefficient banks, after the
second FFT stage. It runs from the north edge to the south edge and holds no
macro, so the bus needs no Metal5 over a macro.

================================================  ====================
Figure                                            Value
================================================  ====================
Corridor width (131 / 2 layers x 0.48 / 0.5)      62.88 um
Corridor                                          x 1,454.88 to 1,517.76 um
Register bank area (131 x 63.5 um2)               8,319 um2
Pocket (bank at 60%, 85 um reach)                 163.20 x 86.94 um
Pockets                                           x 1,404.96 to 1,568.16 um
Pass-through pin pitch (Metal2)                   0.96 um from x 1,424.16 um
================================================  ====================

The 131 wires run on Metal2 and Metal4 at 0.48 um pitch, and half of the
tracks are kept for vias and repeater pins. The ends of the corridor widen
into pockets, which are fences for ``u_pass/stage1_*`` (north) and
``u_pass/stage2_*`` (south). The ``pass_in_*`` and ``pass_out_*`` pins are
placed in the same order at the same x positions across the pockets. Before
the first global placement each bank is placed in 9 columns of up to 15 rows,
in pin order, so that each bit runs straight down the corridor. Its farthest
flop lies 83.7 um from its pin.

A partial placement blockage (10%) keeps other logic out of the corridor
during global placement. After repair, the corridor becomes a fence for the
pass-through repeaters, because the legalizer treats a partial blockage as
solid for fenced cells. Logic that crosses the corridor runs on Metal3 and
Metal5, which the bus does not use.

Region densities
----------------

At the floorplan the script estimates each region's density from the modules
that belong there. The placed figures count cells by their centre and divide by
the row area of the region.

=========  ===========  ==========  ==================  ==============
Region     Row area     Estimate    Placed cell area    Placed density
=========  ===========  ==========  ==================  ==============
channels   134,991 um2  15.0%       54,693 um2          40.5%
middle     912,934 um2  18.6%       382,312 um2         41.9%
corridor   93,950 um2   58.6%       18,429 um2          19.6%
east       569,145 um2  65.9%       186,509 um2         32.8%
=========  ===========  ==========  ==================  ==============

Note that the modules east of the corridor need more area than those of the
middle column, whose delay lines take less area than first estimated, so the
estimate puts 66% in the east. The corridor cannot move further west, because its
west pocket edge must clear the coefficient banks. The timing-driven placement
spreads part of the east logic into the middle column, and the placed east
density is 33%.

Pins
----

==========================  =======  ========  ================================
Ports                       Edge     Layer     Place
==========================  =======  ========  ================================
``ddc_*``                   west     Metal3    mouth of the (H2, H3) channel, 0.84 um pitch
``chan_*``                  east     Metal3    centred, 1.68 um pitch
``pass_in_*``               north    Metal2    across the north pocket
``pass_out_*``              south    Metal2    below the ``pass_in_*`` pins
``core_clk`` to ``reg_*``   south    Metal2    east of the south pocket, 1.92 um pitch
==========================  =======  ========  ================================

The south group holds, from west to east, ``core_clk``, ``core_rst_n``,
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``reg_clk``,
``reg_rst_n`` and the register port.

Power grid
----------

The grid has Metal1 rails (0.44 um) on every row and pairs of TopMetal1 straps
(3.0 um, VDD and VSS 4 um apart) running north to south. The TopMetal1 straps
are the block's supply pins over their whole length. Every rail meets every strap through a via stack.
Over each SRAM, Metal5 straps (2.0 um at a 20 um pitch) cross the macro's
Metal4 supply pins and join the TopMetal1 straps above. ``VDD!`` and
``VDDARRAY!`` connect to VDD and ``VSS!`` to VSS. Nothing is drawn on
TopMetal2, which belongs to the chip.

The TopMetal1 pitch is chosen so that the corridor and its pockets, with 6 um
of clearance on each side, fit between two strap pairs: 163.20 + 12 + 10 um
rounded up to the TopMetal1 track pitch gives 186.96 um. The rails in the
corridor are fed from both sides.

The drop is derived for 250 mW at 1.2 V, which is 208 mA on each rail. The
placed netlist reads 204 mW at the typical corner with an input activity of
0.2 and no clock tree yet. Sheet resistances are those of the technology LEF
(Metal1 0.135, Metal5 0.103 and TopMetal1 0.021 ohm per square), and each via
level of a stack is counted at 0.5 ohm. The SRAM figure takes the datasheet's
55 uW/MHz at 140 MHz for one bank.

========================================================  ============  ========
Path                                                      Drop          Of 1.2 V
========================================================  ============  ========
Metal1 rail, 186.96 um span fed at both ends              0.43 mV       0.04%
Via stack at a rail and strap crossing (61 uA)            0.15 mV       0.01%
TopMetal1 strap, if the chip fed it only at both ends     21.1 mV       1.75%
Metal5 strap over an SRAM (1.07 mA, 6 straps a bank)      0.46 mV       0.04%
========================================================  ============  ========

Fed along their length from the chip's TopMetal2, the block's own drop is under
0.1% of the supply, which leaves nearly all of the 2% for the chip's grid. The
strap width of 3.0 um is what keeps the drop under 2% even if the chip fed the
straps only at their two ends (2.2 um would give 2.4%). The current densities
stay below the LEF's limits: 0.07 mA/um in a rail (limit 1) and 3.3 mA/um in a
strap (limit 15).

Checks
------

Run ``make check-floorplan`` after placement. It holds the placed design to
these targets: the outline ratio and utilization, the corridor free of macros,
of TopMetal1 straps and of cells that do not serve the pass-through, no
TopMetal2 shape, the pin edges and layers, the pass-through pin order, the
macro orientations, the signal layers Metal1 to Metal5, the distance of the
pass-through flops from their pins, and the eight scan chains. ``make ci-flow``
fails on an unconstrained endpoint, a constraint that matches nothing, a macro
off the die, off grid or overlapping another, and a supply pin or grid part
left unconnected.