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
   ddc_* lane  |                        |     |r |  registers          |
   | H2 N      |                        |     |i |                     |
   |  channel  |                        |     |d |                     |
   | H3 FS     |                        |     |o |                     |
   | H0 N      |                        |     |r |                     |
   |  channel  +------------------------+  +--+--+--+                  |
   | H1 FS     | C1 FS, pins north      |  | south  |                  |
   +-----------+------------------------+--+ pocket-+------------------+
                                              pass_out_*, reg_*, clocks

Every figure below is printed by ``flow/floorplan.tcl`` and ``flow/pdn.tcl``
from the synthesized netlist, so they follow the design when it changes. The
sizes of the channels, the corridor and the grid are those of full-5, a
whole sign-off run of release 1.0, and equal those of the first route record.
The placed densities are those of the first route record. The outline is
fixed; the spare cell, clock tree and power sections give the figures of
release 1.2 and name their runs. You
change a target or a margin in ``flow/settings.tcl``, and ``make floorplan``
then redoes the floorplan and every stage after it. The arrangement drawn
above is that of releases 1.0 to 2.0. Release 3.0, which main lays out in
2.00 mm2, moves the corridor and the coefficient banks, and section Release
3.0 in 2.00 mm2 gives what changes with them.

Outline
-------

The outline of releases 1.0 to 2.0 was fixed at RTL freeze and stood in
``flow/levels/pfb.tcl`` as numbers, so that the pins and the abstract stayed
where release 1.0 put them.
It was sized from the frozen RTL: the cells, taken with their scan flops, and
the macros filled 52% of the core at the floorplan, the die was 1.6 times as
wide as tall, with margins of 9.60 um at the sides and 11.34 um at the top and
bottom (20 sites and 3 rows), and the core was rounded to whole rows and
sites. Cells that later releases added raised the utilization a little, and
the floorplan check held it within one point of 52%.

========================================  ==================
Figure                                    Value
========================================  ==================
Cell area after the scan swap, at freeze  593,770 um2
Macro area (8 x 70,850 + 2 x 50,489)      667,777 um2
Die                                       1,997.76 x 1,247.40 um (1.602:1)
Core (4,122 sites x 324 rows)             1,978.56 x 1,224.72 um
Utilization at the floorplan, at freeze   52.06%
========================================  ==================

The scan swap replaces each flop by its scan twin (49.0 to 63.5 um2 for
``sg13g2_dfrbpq_1``), which adds about 80,000 um2 to the synthesized cell
area. The utilization of the current RTL at the floorplan is printed by the
floorplan stage and given in the layout record of release 1.2.

History column
--------------

Each history bank (``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x 118.78 um)
has all its signal pins on Metal2 along one long edge. In each pair the upper
bank is placed N and the lower bank FS, so both pin edges face the channel
between them, and the channel opens east towards the MAC. The pairs are, from
the top, (H6, H7), (H4, H5), (H2, H3) and (H0, H1). The backs of neighbouring
pairs touch, but for the down-converter lane between (H4, H5) and (H2, H3).

Macros block Metal1 to Metal4, and Metal5 over them is partly taken by the
straps of the macro grid, so every wire of a bank leaves its channel east on
Metal3 or Metal5. A channel is sized for two banks of 8 address, 48 write
data, 48 read data and 4 control wires (216 wires), at 0.42 um pitch and at
the global router's capacity of 70% on each of the two layers. The two banks of
a pair share one write data bus, so a channel carries about 170 wires in
practice. The lane takes the 23 down-converter wires, with one pin on each
Metal3 track, and is rounded up to whole rows.

==========================================  =============
Figure                                      Value
==========================================  =============
Least channel width (216 x 0.42 / 1.4)      64.8 um
Lane (23 pins x 0.42 um, 3 rows)            11.34 um
Column needed (8 banks, 4 channels, lane)   1,220.8 um
Core height                                 1,224.72 um
Channel width used                          65.78 um
==========================================  =============

The floorplan script also counts the wires that leave each channel in the
netlist, 170 for every pair of the current RTL, and stops if a pair needs more
than the 216 that its channel is sized for. It stops with these figures if the
column does not fit the core height, since the outline is not to be changed to
make it fit. This
happens if the cell area after the scan swap falls below about 586,000 um2,
1.3% below this run.

Each channel is an exclusive fence for the cells of its two banks
(``u_history/g_bank[K].u_sram``: capture registers, enable gates and clock
gate). Tie cells, buffers and hold buffers that drive only those cells or the
banks' pins join the fence, and so do the clock tree's leaf buffers of the
capture registers. A net that reaches the pins of several channels, such as a
bit of the write data, gets one driver in each channel, so that each such wire
enters a channel once through its mouth. Every other cell stays out. Without
the fences the placer pulled the shared history logic into the channels, and
the global route overflowed at their mouths and in the die margin west of the
column (see the channel routing record).

The lane is a fence too, with one row, and holds only the port buffers of the
``ddc_*`` pins, at the west edge. The lane's edges fall half a row off the
core's row grid, so the row nearest its middle (y 623.70 to 627.48 um) lies
5.66 um above H2 and 1.90 um below H5. The N-well of a bank reaches its back
edge, and rule NW.b1 asks for 1.8 um of P-well between that N-well and the
cells' N-well, which overhangs a row's VDD edge by 0.39 um. The row is
therefore turned so that its VDD edge faces the farther bank (FS here, VDD
5.66 um from H2), whatever the core rows' alternation would give at that
height. The floorplan script stops if the VDD edge comes closer to a bank than
2.19 um.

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
the row area of the region, after repair and legalization and before the
clock tree.

=========  ===========  ==========  ==================  ==============
Region     Row area     Estimate    Placed cell area    Placed density
=========  ===========  ==========  ==================  ==============
channels   132,745 um2  15.7%       42,399 um2          31.9%
middle     912,897 um2  18.6%       417,766 um2         45.8%
corridor   93,950 um2   58.6%       20,182 um2          21.5%
east       567,965 um2  65.9%       169,795 um2         29.9%
=========  ===========  ==========  ==================  ==============

Note that the modules east of the corridor need more area than those of the
middle column, whose delay lines take less area than first estimated, so the
estimate puts 66% in the east. The corridor cannot move further west, because
its west pocket edge must clear the coefficient banks. The timing-driven
placement spreads part of the east logic into the middle column, and the placed
east density is 30%. The channels hold the capture registers, a tie cell for each
of the banks' test, mask and delay pins (158 a bank), the channel drivers and
the SRAM pin diodes.

Pins
----

==========================  =======  ========  ================================
Ports                       Edge     Layer     Place
==========================  =======  ========  ================================
``ddc_*``                   west     Metal3    in the lane, 0.42 um pitch
``chan_*``                  east     Metal3    centred, 1.68 um pitch
``pass_in_*``               north    Metal2    across the north pocket
``pass_out_*``              south    Metal2    below the ``pass_in_*`` pins
``core_clk`` to ``reg_*``   south    Metal2    east of the south pocket, 1.92 um pitch
==========================  =======  ========  ================================

The south group holds, from west to east, ``core_clk``, ``core_rst_n``,
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``reg_clk``,
``reg_rst_n`` and the register port. Every port but the two clocks has a
buffer next to its pin. The buffers of the ``ddc_*``, ``pass_in_*`` and
``pass_out_*`` ports join the lane and the pockets.

Power grid
----------

The grid has Metal1 rails (0.44 um) on every row edge and 11 pairs of TopMetal1
straps (3.0 um, VSS 4.0 um east of VDD) running north to south over the whole
core. The TopMetal1 straps are the block's supply pins over their whole length.
Every rail meets every strap that it crosses through a via stack from Metal1 to
TopMetal1, and the core has no Metal5 straps. Over each SRAM, Metal5 straps
(2.0 um, VDD and VSS in turn every 10 um) cross the macro's Metal4 supply pins
and join the TopMetal1 straps above. ``VDD!`` and ``VDDARRAY!`` connect to VDD and
``VSS!`` to VSS. Nothing is drawn on TopMetal2, which belongs to the chip.

The TopMetal1 pitch is chosen so that the corridor and its pockets, with 6 um
of clearance on each side, fit between two strap pairs: 163.20 + 12 + 10 um
rounded up to the TopMetal1 track pitch gives 186.96 um. The lane's single row
gets its rails and via stacks like every other row, with VDD on its south edge
because the row is turned.

The sign-off configuration feeds the grid at both ends of every TopMetal1 strap
and nowhere else, which is the least that the chip's grid must give (the
specification, section Power). ``scripts/power_sources.py`` writes these points
from a DEF. ``make check-power-sources`` fails when they differ from the strap
ends of the layout (``POWER_DEF`` names the DEF, by default the final one), and
both ``make ci-flow`` and ``make signoff`` run it. Whenever you move a strap,
write the points again.

Derivation
~~~~~~~~~~

The figures below come from the layout of commit 6ed8279 and from full-3, its
whole sign-off run. Resistances are the ones the sign-off command uses: the
technology LEF's sheet resistances (Metal1 0.135, Metal5 0.103 and TopMetal1
0.021 ohm per square), 20 ohm a cut from Via1 to Via4 and 4 ohm a cut on
TopVia1. Current limits are the LEF's ``DCCURRENTDENSITY`` values, which the
SG13G2 Process Specification (section Maximum Current Densities) gives per um of
width on the metals and per cut on the vias.

================================  ===============  ============  =======
Element                           Drawn            Resistance    Limit
================================  ===============  ============  =======
Metal1 rail, 186.96 um span       0.44 um          57.4 ohm      0.44 mA
Via1 to Via4, each at a crossing  7 cuts (1 x 7)   2.86 ohm      2.8 mA
TopVia1 at a crossing             3 cuts (1 x 3)   1.33 ohm      4.2 mA
Via stack, Metal1 to TopMetal1                     12.8 ohm
TopMetal1 strap                   3.0 x 1,225 um   8.58 ohm      45 mA
Metal5 strap over an SRAM         2.0 um           0.052 ohm/um  4.0 mA
================================  ===============  ============  =======

The layout holds 1,305 VDD and 1,297 VSS crossings of a rail and a strap, and
every one has the full stack. An SRAM's Metal4 pins meet each Metal5 strap
above them through 24 Via4 cuts (4 x 6), or 7 where a pin ends under the strap,
and each Metal5 strap meets a TopMetal1 strap through 3 TopVia1 cuts.

The sustained workload of full-3 draws 67.5 mW at the typical corner, 10.9 mW of
it in the SRAMs, which is 56.3 mA in each supply net at 1.2 V. Currents and
drops below are read from that run's IR analysis, which feeds the straps at
their ends. A rail is fed from both sides wherever it crosses straps on both
sides, and each crossing then carries the current of about one span of rail.

=============================================  =======  ===============
Path                                           Current  Drop
=============================================  =======  ===============
Metal1 rail span fed at both ends, typical     37 uA    0.3 mV
Metal1 rail span fed at both ends, worst       127 uA   3.3 mV
Metal1 rail of a pocket row, fed at one end    257 uA   6.1 mV
Via stack, typical                             37 uA    0.5 mV
Via stack, worst (pocket row)                  207 uA   2.6 mV
TopMetal1 strap at x 1,575.92 um, ends fed     7.5 mA   8.0 mV
Metal5 strap over an SRAM                      0.42 mA
TopVia1 from a Metal5 strap                    0.57 mA
Whole grid, VDD                                         9.64 mV (0.80%)
Whole grid, VSS                                         9.83 mV (0.82%)
=============================================  =======  ===============

A typical current is the mean at a crossing, and a typical drop the median over
the spans. A worst current is the largest on any piece of rail or stack, and
rail drops are measured from the pins next to a strap to the worst pin of the
span. The pocket rows' worst current is on VDD and their worst drop on VSS. The
strap drop is computed from the strap's current as I x R / 8. The pins next to a
strap at mid-height read up to 9.2 mV, which adds the stack and a short piece of
rail. The straps over the history column carry only 2.2 mA each. The worst pins
lie east of the corridor at mid-height, where the strap makes up nearly all of
the drop. Every current stays below its limit, and the largest share is 58% in
the pocket rows' rails.

The strap width follows from that drop. At the workload's currents a strap of
about 1.1 um would keep the whole grid within 2%, below the kit's least
TopMetal1 width of 1.64 um. The 3.0 um straps keep 2% up to about 165 mW, 2.4
times the workload's power, with the straps fed at their ends only. If the chip
feeds the straps along their length from TopMetal2, the strap drop goes and the
stacks and rails remain, which gives at most about 8.4 mV (0.7%) in the pocket
rows and 4.8 mV (0.4%) elsewhere.

Metal5 in the core
~~~~~~~~~~~~~~~~~~

The requirements let Metal5 and TopMetal1 carry the grid. The SRAMs need Metal5
because their supply pins are on Metal4, and TopVia1 lands only on Metal5. In
the core the rails already reach TopMetal1 at every crossing. A Metal5 strap
runs parallel to the rails, so it would help only with a stack down to a rail
every few um, and it would not lower the TopMetal1 drop, which is most of the
total. Metal5 is instead the horizontal signal layer above Metal3, and the
routed layout uses it as follows (tracks at 0.42 um, tiles of 25 x 25.2 um).

======================  ==============  ============  ==========
Region                  Metal5 signals  Tracks used   Worst tile
======================  ==============  ============  ==========
Over the history banks  11.4 mm         0.8%          20%
Channels and lane       88.3 mm         22.7%         67%
Over C0 and C1          1.5 mm          0.6%          22%
Middle column           176.4 mm        8.0%          48%
Corridor                7.4 mm          4.7%          24%
Pockets                 4.0 mm          6.0%          19%
East                    34.1 mm         2.5%          33%
======================  ==============  ============  ==========

Between the pockets, 110 nets cross the corridor on Metal5, 240 on Metal3 and 58
on Metal1, since the bus takes Metal2 and Metal4. Over the macros Metal5 is
nearly empty, because every bank wire leaves through its channel, and that is
where the SRAM straps lie. Straps at the SRAM grid's density take about 6 tracks
each, 27% of the layer. In the channels the worst tile would then need 94% of
the tracks and in the middle column 75%, against the 70% that global routing
uses and from which the channel widths are derived. The east could take them,
but its drop is the TopMetal1 strap's, which Metal5 does not reduce.

Weaknesses
~~~~~~~~~~

The rails of the rows beside C0 and C1 (19 VDD and 21 VSS rails) begin at
x 1,404.48 um, east of the strap pair at 1,388.96 um, which lies over the
coefficient banks. They are fed from their east end only, over 171.4 um (VDD)
and 178.4 um (VSS), and they hold the pass-through registers. These rails carry
the largest rail current (257 uA, 58% of the limit), the largest rail drop
(6.1 mV) and the largest stack current of the block. The other rails of the
corridor are fed from both sides.

The margin rests on the workload's power, because the drop grows with it. With
the straps fed at their ends, a workload drawing more than about 165 mW would
exceed 2%.

Spare cells
-----------

The layout carries clusters of spare cells, so that a later fix that needs a
few gates or a register can be made as a metal-only ECO. The cells stay where
they are, and only the metal and via layers above them change.
``flow/spares.tcl`` places them after the power grid and before global
placement, from the settings under "Spare cells" in ``flow/settings.tcl``,
and writes ``spares/spares.rpt`` with the place of each cluster.

Mix
~~~

Each cluster holds the cells below, packed into a block of three rows
(20.16 x 11.34 um, 208.7 um2). NAND, NOR and inverters make any function. The
other gates save cells on the fixes that this data path tends to need: an
enable qualified by another signal (AOI, OAI), a select or hold (mux), a sign
or sum bit (XOR), and a wire that has become too slow (buffer). The register
covers a missed pipeline stage or a status bit, and it is the kit's scan flop
with reset, so that it can join a chain later.

======================  =====  ==========================================
Cell                    Count  Inputs
======================  =====  ==========================================
``sg13g2_sdfrbpq_1``    1      D, SCD, SCE, CLK, RESET_B
``sg13g2_nand2_1``      2      2 each
``sg13g2_nor2_1``       2      2 each
``sg13g2_inv_2``        2      1 each
``sg13g2_mux2_1``       1      3
``sg13g2_a21oi_1``      1      3
``sg13g2_o21ai_1``      1      3
``sg13g2_xor2_1``       1      2
``sg13g2_buf_4``        1      1
``sg13g2_tiehi``        1      none, its output is left open as a logic 1
``sg13g2_tielo``        4      ties the 27 inputs above, 7, 7, 7 and 6
======================  =====  ==========================================

Every input is tied low, so each spare has a known output and the register
is held in reset. The library allows a fanout of 8, so the 27 inputs need
four tie cells. Each tie cell is placed next to the cells that it ties, and
each spare's outputs are left open.

Count and grid
~~~~~~~~~~~~~~

The clusters stand on a grid of tiles over the rows east of the history
column, from x 606.08 um to the east edge of the core and over the whole core
height, an area of 1,382.08 x 1,224.72 um. Tiles of at most 280 um on a side
give 5 x 5 tiles of 276.42 x 244.94 um, and each tile gets one cluster at the
free place nearest its centre. A cluster keeps out of the macros and their
halos, the fences (the history channels, the lane, the pockets and the port
fences) and the corridor's blockage. In run full-12 every cluster lies
within 2.3 um of its tile's centre.

============================================  ======================
Figure                                        Value
============================================  ======================
Clusters                                      25 (5 x 5)
Spare cells (25 x 17)                         425
Share of the 40,800 cells of the layout       1.0%
Spare cell area                               5,216 um2
Share of the cell area after the scan swap    0.87%
Leakage, typical corner                       0.061 uW
Leakage, slow corner (125 C)                  0.21 uW
============================================  ======================

The leakage is that of the tied cells at each corner's Liberty values, read
on the placed design. It counts in the block's power but is below 0.001% of
the power goal.

From the centre of a tile to its corners is 138.2 + 122.5 = 260.7 um along x
and y. Every point of the open rows must therefore lie within 270 um of a
cluster's centre, measured along x and y, which leaves 9 um for a cluster that
a keep-out moves off its tile's centre. The check measured 259.2 um on run
full-12. The fences
hold no spares, because they serve dedicated logic. The corridor and its
pockets lie within 260 um of a cluster. The far west end of a history channel
lies up to 854 um and the lane up to 742 um from the nearest cluster, so a fix
there uses the clusters at the channel mouths.

Protection
~~~~~~~~~~

The clusters are placed and fixed before global placement, so the placer
works around them. The spare gates, the tie cells and the tie nets are marked
dont_touch, which keeps the repairs of the later stages off them. Without it
the tie repair of placement gives every spare input a tie cell of its own.
The clusters pass the check below after placement and after the clock tree
stage. The routing and ECO stages have not yet been run with them. The spare flops are left free, because the clock tree builder
stops on a dont_touch register. Their clock is tied low, so they sit on no
clock tree, and no timing path starts or ends at them. The scan stitching
leaves them off the chains, where their tied clock would stop the shift. The
chains keep their lengths (82 ``reg_clk`` flops on chain 0 and 779 on each of
chains 1 to 7). In release 1.3 the ECO puts the spare flop that holds
``read_clears`` on chain 4, which then has 780 flops.

Use in an ECO
~~~~~~~~~~~~~

Every spare is named ``spare_<column>_<row>_<kind>_<index>``, for example
``spare_2_3_nand2_1``, and the tie nets of a cluster
``spare_<column>_<row>_low_<index>``. Column 0 and row 0 are the south-west
tile. To use a spare, you take the cluster whose tile holds the fix (the
report gives each cluster's centre) and a cell of the needed kind whose inputs
are still on its cluster's tie nets. In the ECO script you lift dont_touch from
the cell and its tie net, move its inputs from the tie net to the logic,
connect its output, and route the changed nets again. A spare flop also needs
its clock from a nearby leaf of its clock tree and its reset, and a place on
a scan chain of its clock. Release 1.3 does this by script (``flow/eco_1_3.tcl``,
with the gate-level patch ``eco/gates_1_3.txt``).

``make check-floorplan`` requires a complete cluster in each tile of the grid,
fixed and inside its tile, every unused spare tied within its own cluster, no
tie net with more than 8 loads and the 270 um reach. A spare with an input on
other logic counts as used and is reported, not failed; a used spare flop must
be on a listed chain with ``scan_en`` on its scan enable and take the reset of
its module's registers, and the check tabulates the free cells that each
cluster has left. ``make
check-floorplan-faults`` removes the middle cluster from a copy of the placed
database, and passes only if the check then fails on the missing cluster.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 carries the 25 clusters of release 1.2's arrangement in the same
5 x 5 tiles (276.42 x 244.94 um from 606.08, 11.34 um), all free: 325 spare
cells (25 ``sdfrbpq_1`` flops, 50 ``nand2_1``, 50 ``nor2_1``, 50 ``inv_2``, 25
``mux2_1``, 25 ``a21oi_1``, 25 ``o21ai_1``, 25 ``xor2_1`` and 25 ``buf_4``),
with one ``tiehi`` and four ``tielo`` cells a cluster, 425 cells in all. The
farthest point of the open rows lies 259.2 um from a cluster (at most 270 um).
The history channels, the lane, the pockets and the corridor hold none, so a
fix there takes the clusters at the channel mouths (column x 744.48 um). The
picture of the release record marks the clusters.

Clock trees
-----------

The core clock reaches 5,453 registers and the clock pins of the ten SRAMs.
80 clock gates sit in the tree: one in front of each history bank's 48 capture
registers, one in front of each coefficient bank's capture registers, one for
each word of the FFT delay lines, and seven in front of the register file's
groups. The register port's clock serves 82 registers at the south edge. The
region figures below are those of release 1.0's run tree-3 (see the clock
structure record); they were not measured again on the layout of release
1.2.

==================  =========  ===========  ==============  =====================
Region              Registers  SRAM clocks  Load centre um  From the pin (um)
==================  =========  ===========  ==============  =====================
History channels    384        8            (332, 621)      1,256 + 621
Middle column       3,613      2            (1,053, 687)    535 + 687
Corridor pockets    262                     (1,476, 622)    112 + 622
East                1,177                   (1,729, 663)    141 + 663
==================  =========  ===========  ==============  =====================

The ``core_clk`` pin lies at x 1,588.32 um on the south edge, east of the south
pocket. This is the point of the south edge nearest the load centre of all
registers (x 1,168 um) that a coefficient bank does not cover. A pin under C1
would need a Metal5 wire across the bank, where the bank's horizontal Metal5
straps lie, so the pin stays where it is.

Target
~~~~~~

The target follows from the distances above and from two paths at the SRAMs.

* Skew: every register and SRAM clock pin lies within 0.20 ns at the slow corner.
  That is 40% of the 0.5 ns allowance for port registers. The fast corner sees
  about 60% of it, which hold repair covers with few buffers on the short
  paths between neighbouring registers.
* SRAM clock pins: from 0.15 ns before the registers' mean to the mean. The
  history read path (SRAM clock to ``A_DOUT`` to the capture register) had
  1.1 ns of setup slack at the slow corner with 0.35 ns of skew in its favour,
  so it can afford an early SRAM clock. The SRAM inputs gain hold from it,
  since their hold times grow with the clock slew at the macro (the address
  input had 0.08 ns at the fast corner).
* Insertion: 1.3 ns at the slow corner. The trunk to the farthest region root,
  in the north channel 2,344 um from the pin, takes 0.59 ns at the 0.25 ns/mm
  that the tree's buffers reach, the root 0.11 ns, and the branch below it,
  the capture gate and two levels of leaves along the channel, 0.49 ns. That
  gives 1.19 ns, and 0.1 ns is left for balancing.

Structure
~~~~~~~~~

Release 1.0 left the whole tree below twelve region roots to the tree
builder, which reached 1.6 ns: it took six stages of 0.13 to 0.2 ns to a
delay-line word's clock gate, four more behind the gate's weak output, and
padded every other branch up to that. Since release 1.2 ``flow/cts.tcl``
builds the upper tree by script and leaves the tree builder the branches
below it.

1. Each clock gate of ``core_clk`` is moved to the centre of the registers
   that it clocks, so that the branch behind its weak output starts in the
   middle of its loads (a centre in the corridor strip goes to the strip's
   nearer side).
2. Each load of ``core_clk`` is given a region by query: the history channel
   whose fence holds it, a quarter of the middle column, a half of the east
   side, or a corridor pocket. Each region gets a root buffer
   (``sg13g2_buf_16``) at the centre of its free registers and SRAM clock
   pins, and each group of up to 8 of its clock gates a feeder buffer of its
   own. The gates are so fed one level earlier than the registers, which
   makes up for the gate's own delay.
3. The trunk is built by script. Each part of the floorplan (channels, middle
   column, pockets, east side) gets branch buffers at the centre of its roots
   and feeders, 8 at most each, and each branch an ``sg13g2_inv_16`` at the
   pin that drives its long wire, with repeaters at even steps on a wire over
   1,250 um. One ``sg13g2_inv_16`` at the pin drives those. An inverter
   drives a long trunk wire faster than a buffer of the same size.
4. Every clock gate gets an ``sg13g2_buf_8`` beside it, so that its output
   drives one small load.
5. The tree builder builds the trees below the roots, the feeders and the
   gates' buffers, and the ``reg_clk`` tree, with leaf clusters of 8 sinks at
   most (the kit's fanout limit holds on clock nets too).
6. The trees are balanced on global routes. Every part of a tree whose
   earliest sink arrives more than 0.10 ns before the latest sink of the
   first routes gets a chain of pads (``sg13g2_buf_2``, or ``sg13g2_buf_4``
   in front of an input of more than 10 fF), placed as high in the tree as
   it can, and each pad is timed at the sinks and taken out again where it
   makes a sink the latest. SRAM clock pins count 0.03 ns later than they
   arrive, so that they lead the registers a little. The route stage repeats
   the balancing on its own global routes.

After the trees the constraints are read again, so that the port budgets
count from the mean clock arrival, and setup and hold are repaired at the slow
and fast corners on the global routes. Setup repair keeps 0.1 ns in hand for
the slow corner's maximum wire RC and leaves the tree as built. Hold repair
keeps 0.1 ns.

Result
~~~~~~

The table gives the routed tree of run full-12, release 1.2 (the global-route
estimate, which ``make check-clocks`` reports, and the sign-off command's
figures for the same layout), beside release 1.0's tree-3. The release 1.2
clock record follows the variants that led to it.

==========================  ============  ============  ======================
Figure                      tree-3        full-12       Target
==========================  ============  ============  ======================
Insertion (mean), slow      1.566 ns      1.252 ns      1.3 ns, met
Insertion (mean), fast      0.708 ns      0.576 ns
Span, all clock pins, slow  0.168 ns      0.129 ns      0.20 ns, met
Skew, sign-off, slow        0.188 ns      0.140 ns
Latency, sign-off, slow     1.615 ns      1.252 ns
SRAM clock pins from mean   -0.07 to      within        -0.15 to 0
                            +0.06 ns      0.042 ns
Levels of cells             14            10
Tree buffers, clock gates   1,167, 73     1,179, 80
==========================  ============  ============  ======================

Both targets are met. The SRAM clock pins lie within 0.042 ns of the
registers' mean on either side: the balancing counts them 0.03 ns late, so
that they lead a little, but it only adds delay and cannot pull a late pin
forward, and the clock check does not hold them to the window.

``scan_en`` reaches every scan flop through a tree of buffers with a fanout of
8 at most.

At 160 MHz
~~~~~~~~~~

At 6.25 ns the SRAM reads need their clock ahead of their capture registers
(the specification, section Speed grade), so main's four-tap level builds
its tree differently from release 1.3 in three places:

* The ten SRAM clock pins join their part's trunk branch, a level ahead of
  the registers' roots, and the balancing counts each against the mean clock
  of its own capture registers, so that it pads the pin's own wire until the
  pin leads them by 0.30 to 0.40 ns. The clock check holds each lead to 0.25
  to 0.45 ns and reports their spread. Its 0.20 ns span target then covers
  the registers alone, and the clock gates' pins, fed a level early, are
  listed apart.
* Each coefficient bank's capture registers, capture clock gate and enable
  gates are fenced in two rows (7.56 um) along the bank's pin edge, across
  its 784.48 um width.
* Before the first hold repair, the SRAM pins of a net that also feeds other
  logic get a buffer of their own, and every hold repair leaves the nets in
  front of SRAM inputs that feed other logic alone. Hold cells then go only
  on the SRAMs' own branches, which the clock check's item
  ``sram_hold_branches`` verifies.

* The clock gates of the middle and east, their buffers and the SRAM clock
  pins take the trunk ahead of the branch buffers, which then drive the
  registers' roots alone (level setting ``cts_gate_taps``).

The last change sets the insertion. A gated register has two cells more above
it than a free one (the gate and its buffer), and the balancing pads every
early part of the tree up to the latest sink of the first routes. In the
first pass at 160 MHz (full-24) the gated FFT delay-line registers of the
middle north were that latest sink at 1.277 ns, below the gates' buffers on
the branch buffer, while the free roots came at 0.71 to 0.96 ns and took up
to five pads each. The sign-off's insertion was 1.299 ns against the tree's
target of 1.3 ns. With the gates ahead, the latest sink of the first routes is
1.182 ns, and in release 2.0 (full-27) the sign-off reads 1.234 ns. The clock
tree record (``make clock-record``) gives the arrivals by branch.

=====================================  ==========  ==========
Core clock at slow                     full-24     full-27
=====================================  ==========  ==========
Latest sink, first routes              1.277 ns    1.182 ns
Insertion, sign-off (mean arrival)     1.299 ns    1.234 ns
Registers' span, sign-off parasitics   0.156 ns    0.139 ns
Registers' span, clock check at cts    0.174 ns    0.185 ns
Registers' span, clock check, final    0.176 ns    0.184 ns
SRAM leads, clock check, final         0.350 to    0.348 to
                                       0.414 ns    0.409 ns
Hold cells in front of SRAM inputs     52          43
Clock slew at the registers (typical)  77 ps       59 ps
=====================================  ==========  ==========

The clock check reads its own estimate of the routed wires, priced by the
layers' nominal values, while the sign-off extracts the layout at the maximum
RC. On full-24 the check's mean arrival was 12 ps below the sign-off's: both
take the same 5,454 register clock pins, midway between early and late, and
the 1,920 gated delay-line registers of the middle north read 30 ps later in
the extraction, which accounts for 10.6 ps of the 12. On full-27 the two
means differ by 1.3 ps. The check's span after the tree (0.185 ns) keeps
15 ps of the 0.20 ns target, while the extracted span narrowed by 17 ps. The
derivative keeps release 1.3's arrangement.

Power
-----

Release 1.1 drew 69.00 mW on the sustained workload at the typical corner.
The power record of release 1.1 (run records) breaks the check's own
per-instance figures down by group, unit, clock tree level and register
class. The goal of release 1.2 is at most 62.0 mW on the same workload window
and corner, 10% below release 1.1, with the function, latency, pins and
timing margins unchanged.

=========================  =========  ============================================
Group, release 1.1         mW         Held by
=========================  =========  ============================================
Sequential                 31.76      5,535 scan flops. Clock pins 13.5 mW, D pins
                                      10.7 mW, scan data pins 2.8 mW (estimates)
Combinational              17.72      Twiddle multipliers, MAC, FFT adders, and
                                      5.23 mW of repair buffers
Macros                     10.94      Active coefficient bank 5.46 mW (read in 99%
                                      of cycles), eight history banks 5.48 mW
Clock network              8.59       1,167 tree buffers in 14 levels, 73 clock
                                      gates. Leaf levels 5.97 mW
=========================  =========  ============================================

Much of this is fixed by the function. The coefficient bank is read once for
every sample, the history is read and written back once for every sample, and
the twiddle multipliers, the MAC and the pass-through registers load in
nearly every cycle of the workload. Each flop's scan data pin follows the Q
of the flop before it in its chain, whatever the chain's order, so those
2.8 mW stay too.

Measures
~~~~~~~~

The measures below come from that breakdown. Each estimate is taken from the
power record of release 1.1 and the kit's Liberty energies, and the result of
each is stated in the release 1.2 layout record (run records).

1. Lay the block out anew by the main flow. Release 1.1 was the layout of
   release 1.0 with the functional ECO on top, and it kept that release's
   hold padding and clock tree. The same RTL laid out anew in the same
   outline (run b0) drew 67.17 mW, 1.83 mW less, mostly in the clock network
   (7.14 mW against 8.59 mW).
2. Isolate the write data of the FFT delay lines. Each word of a delay line
   loads through its own clock gate once in every 32, 16, 8, 4 or 2 writes,
   but the shared write data reaches the D pins of every word and moves about
   0.5 times a cycle. The D pins of the 2,488 word bits whose clock is
   stopped take an estimated 6.3 mW, and 449 buffers that carry only this
   data take 0.77 mW more. Each group of words (two words in the 32 and
   16-word lines, one word in the 8 and 4-word lines) gets the write data
   through AND gates opened by the group's own select, so that its D pins
   stay at zero outside its own writes. Estimated saving 5.9 mW. A word's
   value is unchanged, because a word only loads while its group is
   selected.
3. Gate the clocks of the register file's registers that load only on
   register accesses or rare events. 383 registers in the register file
   (the written-word flags of the coefficient window alone are 256) take an
   estimated 2.27 mW in their clock pins although they never change in the
   workload. Seven gates take 377 of them; the six handshake flags stay on
   the free clock. Each group gets a clock gate behind the clock gate wrapper,
   enabled exactly when one of its registers may load, with ``scan_en``
   forcing it open as at the other gates. Estimated saving 2.3 mW, less about
   3 uW for each new gate.
4. Build the core clock tree to its insertion target of 1.3 ns (section
   Clock trees). Fewer levels mean fewer buffers above the leaves, whose
   2.61 mW are an upper bound on that saving.
5. Form the saturation count's next values (count plus one and plus two)
   from the count alone, so that the late clip flags only select between
   them. This is for timing, not for power: the count was the worst setup
   path of release 1.1 (+0.196 ns at the slow corner), and its clock gate
   now also waits for the clip flags.

The repair buffers stay: they serve the fanout, slew and load limits, only
0.88 mW of their power is their own, and removing one leaves its wire. With
measures 1 to 3 the estimate is about 59 mW.

The measures change the RTL (2, 3 and 5) and the clock structure (3 and 4),
so they were reviewed as the plan was. The findings and the tests that cover
them are in the design review (rows from R-37 on).

Routing
-------

Signals route on Metal1 to Metal5 and clocks on Metal3 to Metal5. Before
global routing, an ``sg13g2_antennanp`` diode is placed beside each SRAM input
pin that a cell drives and beside each cell input that an SRAM output drives
(1,258 diodes), because the SRAM abstracts carry no antenna values. After
the repair on the global routes, a second pass guards each SRAM pin that a
hold buffer gave a new net without a diode within 20 um (21 diodes in run
full-5). Global
routing keeps 30% of the tracks of Metal2 to Metal5 back for detailed
routing, the figure from which the channel widths are derived. Release 3.0
keeps 15% back on Metal4 and Metal5 (section Release 3.0 in 2.00 mm2).
Timing is repaired on the global routes, antennas are repaired with diodes, the rows are
filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` (no decap cells, which break
rule M1.b), and detailed routing follows. Between the global routes and the
repair, the early clock branches are balanced (see Clock trees).

After routing, the ECO stage (``make eco``, ``flow/eco.tcl``) times the layout
as the sign-off command does and repairs what misses. It extracts the routed
layout with the kit's nominal rules and the cut resistances of the technology
LEF, takes the capacitance 12% above nominal at the slow corner and 12% below
at the fast one, and times the functional and shift modes from their own
constraint files at the slow, typical and fast corners. An endpoint misses when
its setup slack is under 30 ps or its hold slack under 80 ps, and a pin misses
when it breaks a slew, capacitance or fanout limit. When nothing misses, the
stage writes the routed layout unchanged. Otherwise the fill cells are removed,
the failing paths are repaired by sizing cells and inserting buffers, and only
the new and changed cells are legalized while every other cell stays in place.
The nets of those cells are routed again, the rows are filled, antennas are
repaired, and the layout is extracted and timed again, for up to two rounds.
``eco/eco.rpt`` gives the timing of each mode and corner before and after, and
every cell added, resized or moved and every net routed anew. ``make check-eco``
gives a copy of the routed layout setup and hold misses and checks that the
stage repairs them and routes clean.

``make finish`` writes the DEF and the netlists of the ECO stage's database,
merges the GDS of the cells and the two SRAMs with KLayout and copies them to
``pfb/final.def`` and ``pfb/final.gds`` in the build folder, where the
sign-off configuration reads them.

The router keeps a Metal1 wire 0.18 um from an SRAM's obstruction, the least
Metal1 space of the technology LEF. The SRAMs draw wide Metal1 along their
edges, however, and rule M1.e asks for 0.22 um to it. The floorplan therefore
adds a Metal1 obstruction over each SRAM that reaches 0.1 um beyond its edges.
No row comes that close to a macro, so the obstruction only keeps wires out of
the strip of halo next to the SRAM.

Checks
------

Run ``make check-floorplan`` after placement or on any later stage
(``CHECK_STAGE=eco`` for the final layout). It holds the design to these targets: the die
of the level's settings, the ratio of the level's settings within 0.005, the
utilization at the floorplan within one point of the level's settings (1.2852
and 65.98% on ``pfb`` since release 3.0, 1.6 and 52% before it and on
``pfb_t3``), the corridor free of macros, of TopMetal1 straps and of
cells that do not serve the pass-through, no TopMetal2 shape, the pin edges and
layers, the pass-through pin order, the macro masters of the level's settings
and their orientations, the down-converter pins clear of the banks, the distance of
the lane row's VDD edge from the banks, the Metal1 obstructions of the SRAMs,
the signal layers Metal1 to Metal5, the distance of the pass-through flops
from their pins, and the eight scan chains. ``make check-clocks`` reads the ECO stage's database
(``CLOCK_STAGE`` names another) and holds the trees to the sign-off limits
above, the ``core_clk`` tree to its skew target of 0.20 ns at the slow corner,
every clock net to a fanout of 8, each capture register to a leaf buffer in its
channel and the ``reg_clk`` tree to within 250 um of the south edge.
``make check-port-registers`` (``CHECK_STAGE`` as for the floorplan check)
measures the Manhattan distance from each signal pin to its port registers
and holds it to the reach that ``flow/levels/pfb.tcl`` gives the port's
pattern. An input's registers are the flops whose data input it reaches
through buffers and inverters alone, and an output's register is the flop
that drives it so. Clock ports, resets into synchronizers, ``scan_en``,
``test_mode``, the gated scan outputs and ports that meet logic first have
none, and they are listed in the report
(``checks/port_registers/STAGE/port_registers.rpt`` in the build folder).
The sign-off fault ``port_register_moved`` moves the ``chan_valid`` flop
600 um west in a copy of the finished layout, which the check must fail.
``make check-power-sources`` compares the sign-off power sources with the
strap ends (see Power grid). ``make finish`` fails if the GDS holds any TopMetal2
shape.
``make check-floorplan-faults`` gives the check two damaged copies of the
globally placed database, one without the middle spare cluster and one whose
die is ten sites wider, and passes only if the check fails each of them.
``make congestion`` routes a stage's database globally (``PICTURE_STAGE``,
placement by default) and writes each signal layer's use above Metal1 to
``congestion/congestion.rpt`` and a map of each gcell's busiest layer to
``congestion/congestion.png`` in that stage's folder.
``make signoff-layout`` runs the sign-off command's layout and timing checks
on the finished layout. ``make ci-flow`` fails on an unconstrained endpoint,
a constraint that matches nothing, a macro off the die, off grid or overlapping
another, and a supply pin or grid part left unconnected.

Release 3.0 in 2.00 mm2
-----------------------

Release 3.0 lays release 2.0's function out anew in 1,603.20 x 1,247.40 um,
within the next tile's slot of 2.00 mm2. The specification, section Area
recovery, derives the outline and gives the area budget and the density of
each region. The history column is that of the sections above. The corridor
and its pockets now lie directly east of the column, and the two coefficient
banks face each other on the north edge east of the north pocket. The south
edge east of the south pocket is then free of macros for the clock, test and
register port pins. The MAC, the FFT stages, the twiddle multipliers, the
output stage and the register file fill the rows east of the corridor, and
the history read wires cross the corridor on Metal3 and Metal5. In the
drawing, colons mark the thinned logic beside the corridor.

.. code-block:: text

   +-----------+--------+-+------------------------------------------+
   | H6 N      | north  | | C0 N, pins south                         |
   |  channel  | pocket | +------------------------------------------+
   | H7 FS     +--+--+--+ |   capture fences, channel kept for wires |
   | H4 N      |: |c |:   +------------------------------------------+
   |  channel  |: |o |:   | C1 FS, pins north                        |
   | H5 FS     |: |r |:   +------------------------------------------+
   ddc_* lane  |  |r |                                               |
   | H2 N      |  |i |    MAC, FFT stages, twiddles, output stage,   | chan_*
   |  channel  |  |d |    register file                              |
   | H3 FS     |  |o |                                               |
   | H0 N      |  |r |                                               |
   |  channel  +--+--+--+                                            |
   | H1 FS     | south  |                                            |
   +-----------+ pocket-+--------------------------------------------+
                pass_out_*  core_clk to reg_rdata[31]

The level setting ``floor_arrangement`` selects the arrangement:
``corridor_west`` for this one, ``row`` for that of release 2.0, which
``pfb_t3`` keeps. Every setting below belongs to the ``pfb`` level
(``flow/levels/pfb.tcl``), so the derivative's layout stays that of its
release 1.0, which ``make signoff`` checks against the release's sums. The
figures
are those that ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and
``flow/spares.tcl`` print for the chosen floorplan.

Column, corridor and pockets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column keeps its pairs, channels and lane, and fills the core height as
before. Since global routing now keeps back 15% of Metal5 (see Placement and
routing), a channel for 216 wires needs 58.5 um at 0.42 um pitch on Metal3
and Metal5, and the column needs 1,195.7 um of the 1,224.72 um core. The
height left over goes to the channels, which stay 65.78 um wide.

The corridor and the pockets keep their widths, because they follow from
the bus and the register banks alone. The pockets begin 9.76 um east of the
column, the gap of 9.60 um rounded up to the site grid. Each pocket has six
more rows (22.68 um) along its pins, a fence of their own (``pass_north_pins``
and ``pass_south_pins``) for the port buffers and the hold buffers ahead of
the input registers, and its registers take the 86.94 um of rows beyond
them. On the first full pass the registers filled the rows next to the
pins, and hold repair after the tree turned 127 of the 131 north input
buffers into delay cells, which legalization pushed below the registers:
each bit's wire then ran from the pin past its register and back, and the
route stage's global route overflowed by 37 tracks there. With the pin rows
it reads none. The farthest pass-through register lies 106.3 um from its
pin (the floorplan check allows about 100 um, up to 115).

============================================  ==========================
Figure                                        Value
============================================  ==========================
Pockets (163.20 x 109.62 um, pin rows         x 615.84 to 779.04 um
included)
Corridor (62.88 um wide)                      x 666.24 to 729.12 um
Pass-through pins, north and south (Metal2)   0.96 um pitch, x 635.04 to
                                              759.84 um
Gap from the north pocket to C0 and C1        22.08 um, x 779.04 to
                                              801.12 um
============================================  ==========================

The gap between the north pocket and the coefficient pair holds a TopMetal1
strap pair (see Power grid of release 3.0). Its width is the strap pair's
clearance to the pocket (6 um), the pair (10 um), one TopMetal1 track for
the rounding of the strap pitch (2.28 um) and the pair's halo (3.78 um),
rounded up to the site grid.

Coefficient pair
~~~~~~~~~~~~~~~~

C0 lies in N against the north edge at y 1,171.70 um and C1 in FS at
y 1,031.74 um, both from x 801.12 um to 1,585.60 um, so that their pin edges
face the channel between them. The pair ends 8.0 um inside the core's east
edge. The channel is 75.60 um high and is sized as the history channels are,
for each bank's 6 address, 64 write data, 64 read data and 4 control wires
(276 wires). At 0.42 um pitch and at the global router's capacity of Metal3
(70%) and Metal5 (85%) these need 74.8 um, which the floorplan rounds to
whole rows beside the halos. The netlist gives 184 wires, and the floorplan
stops if it gives more than 276.

Each bank's capture registers, capture clock gate and enable gates (65 cells
a bank) are fenced in two rows along the bank's pin edge, across its width,
as in release 2.0. The fence of C0 runs from y 1,156.68 to 1,164.24 um and
that of C1 from y 1,099.98 to 1,107.54 um. The rows between the two fences
are kept for the wires that run from the fences to the channel's mouths, by
a partial placement blockage at 10%.

Thinned logic beside the corridor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The wires of the top history channel and those of the coefficient pair's
west mouth turn south beside the corridor, and on every trial they
overflowed the global routes there. Partial placement blockages at 10%
therefore thin the logic on both sides of the corridor, from the north
pocket down to 300 um below the pair (y 731.74 to 1,149.12 um): between the
column's halo and the corridor (x 609.86 to 666.24 um), and between the
corridor and the pair's halo (x 729.12 to 797.34 um). The level settings
``floor_crossing_depth`` and ``floor_crossing_density`` give the depth and
the density. Spare clusters may stand in these rows.

Pins of release 3.0
~~~~~~~~~~~~~~~~~~~

Every port keeps its edge, layer, pitch and order, and the pins move with
the outline. Those of the west edge and the ``chan_*`` rows keep their
heights, because the column and the core height are unchanged.

=================================  =====  ===========================  ===========================
Ports                              Edge   Release 2.0                  Release 3.0
=================================  =====  ===========================  ===========================
``pass_in_*``, ``pass_out_*``      north  x 1,424.16 to 1,548.96 um    x 635.04 to 759.84 um
                                   south
``core_clk`` to ``reg_rdata[31]``  south  x 1,588.32 to 1,772.64 um    x 799.20 to 983.52 um
``chan_*``                         east   y 594.30 to 653.10 um        y 594.30 to 653.10 um
``ddc_*``                          west   y 619.50 to 628.74 um        y 619.50 to 628.74 um
=================================  =====  ===========================  ===========================

The 97 south pins start 20 um east of the south pocket and run at 1.92 um
pitch, so they need 204.32 um of edge with no macro above it. The floorplan
stops if the last of them falls beyond the die less its margin. It then
stops on any pin that lies off the die, or that has a macro or a fence other
than its own port fence within 20 um in line with it, since such a pin has
no room for its buffer and wire. A port's own fence is the lane for
``ddc_*``, a pocket for ``pass_in_*`` and ``pass_out_*``, and its port
register fence for ``chan_*`` and the register port. The check lists the
first ten pins that it stops on.

Port registers
~~~~~~~~~~~~~~

In release 2.0 the placer pulled the ``chan_input`` output registers about
1,000 um from the east pins, and on the first placement in this outline it
pulled the register port's and the down-converter's registers 600 to
1,000 um away. Each group of port registers is therefore held by an
exclusive fence beside its pins. The floorplan finds the registers through
buffers and inverters from each pin, sizes the fence from the pins and a
depth (level setting ``floor_port_register_fences``), and stops if the
registers would fill more than half of it.

.. list-table::
   :header-rows: 1

   * - Fence
     - Ports
     - Registers
     - Size
     - Lower left corner, place
   * - ``chan_registers``
     - ``chan_*``
     - 36, 2,286 um2
     - 40.00 x 139.00 um
     - (1,553.60, 554.20) um, at the east edge
   * - ``reg_registers``
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 74, 4,699 um2
     - 142.28 x 80.00 um
     - (841.34, 11.34) um, over the register port's pins
   * - ``ddc_registers``
     - ``ddc_*``
     - 23, 1,461 um2
     - 40.00 x 89.44 um
     - (609.86, 579.40) um, at the lane's east end

``make check-port-registers`` holds each port's registers to the reach that
the level setting ``check_port_register_reach`` gives the first pattern that
matches the port, measured from the pin along x and y.

===============  =========  ============================================
Ports            Reach      Reason
===============  =========  ============================================
``ddc_*``        850 um     the pins enter through the lane, across the
                            596 um column
``chan_*``       250 um
``pass_*``       250 um
``scan_in*``     1,650 um   a chain begins at the south end of its strip
                            and shifts at 25 MHz, so its first flop may
                            lie the die's width away
every other      250 um
===============  =========  ============================================

Every port that a pattern other than ``*`` matches must have a register. On
release 2.0's finished layout the check fails, as it should: the
``chan_input`` registers lie 994 to 1,019 um from their pins, the
``reg_rdata`` registers up to 562 um, and ``ddc_first`` and ``ddc_valid``
919 and 865 um. The chosen trial passes with 403 ports within their reach.
CI runs the check at global placement, and ``make signoff`` runs it on the
finished layout. The sign-off fault ``port_register_moved`` moves the
``chan_valid`` flop 600 um west in a copy of the finished layout, which the
check must fail.

Power grid of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` stands the pair east of the pockets with its VDD strap's
west edge 1 um from them (``pdn_top_clearance_east``) and takes the largest
pitch on the TopMetal1 track pitch of 2.28 um that keeps the pair west of
the pockets at least its usual clearance from them. That gives 180.12 um.
The first cut of the release took release 2.0's pitch of 186.96 um, which
put the pair east of the pockets 4.3 um from the coefficient pair's west
edge. Its via stacks, which take the Metal2 to Metal5 tracks under each
strap, then stood where the coefficient pair's read data turn south beside
bank 1, and the route stage's global route kept 2 tracks of overflow there.
Moved against the pockets, the pair's stacks still took tracks in other
saturated gcells of its column (2 tracks on Metal4), so the vias from
Metal1 to TopMetal1 take five cuts across each strap instead of seven
(``pdn_top_via_columns``). That leaves about one more vertical track under
each strap on Metal2 and Metal4, and the route stage's global route reads no
overflow. Four cuts also read none, but left 1.95% of drop on VSS at the
typical corner.

==============================  ============================================
Figure                          Value
==============================  ============================================
Pairs                           9, each VDD with VSS 4.0 um east of it
Strap width                     3.0 um
Pitch                           180.12 um
VDD strap centres               x 61.06 um and every 180.12 um to 1,502.02 um
Pair west of the pockets        x 601.42 and 608.42 um, over the column's
                                east edge
Pair east of the pockets        x 781.54 and 788.54 um, 1.0 um from the
                                pockets
Via cuts, Metal1 to TopMetal1   5 across each strap (Via1 to Via4), 3 on
                                TopVia1: 17.3 ohm a stack (12.8 ohm with 7)
==============================  ============================================

On every trial before the chosen one the pair east of the pockets lay over
the coefficient pair. The rows between the column and the coefficient pair,
the north pocket's among them, then crossed no strap, and the grid generator
put TopMetal1 straps into the corridor (at x 694.58 and 703.70 um), which
the floorplan check forbids. The pair therefore stands between the pockets and the
coefficient pair. Note that the rows east of the column begin at
x 610.08 um, beyond the pair over the column's edge. The rails from there to
the pair east of the pockets, the pockets' and the corridor's included, are
therefore fed from that pair alone, over 170.0 um on VDD and 177.0 um on VSS
(the first cut 176.7 and 183.7 um, release 2.0 171.4 and 178.4 um). The rows
east of the last pair are fed from it alone over 83.1 um.

On the first full pass (full-30) the sign-off read the worst static drop at
that west end, 17.0 mV (1.42%) on VDD at x 611.5 um and 19.6 mV (1.63%) on
VSS at x 616.8 um, against 2% a rail. The largest Metal1 rail currents flow
into the pair in the gap from the north pocket's rows, 376 uA on VDD (85%
of the Metal1 limit of 440 uA) and 338 uA on VSS (77%), both under the
limit.

Feed and margins of those rows. The rows from x 610.08 um to the pair east
of the pockets, the pockets' and the corridor's among them, take their
supply from that pair alone, through the Metal1 rails over 170.0 um (VDD)
and 177.0 um (VSS). The pair over the column's edge ends 0.16 um (VSS strap,
x 609.92 um) short of the rows' west end, so it feeds none of them. The release layout's
figures and margins are in the last table of section Checks of release 3.0.
A second feed was not tried. It would take the pair over the column's edge
at least 4.6 um east, two TopMetal1 tracks, so that its straps' via stacks
reach the rows' west ends; those stacks would then stand in the 9.76 um
gap between the column and the pockets, through which the top history
channel's wires and the column's north-south wiring pass, and the pitch
that puts one pair against the pockets' east edge would no longer hold. With
both figures within their limits, the release keeps the single feed.

The sign-off configuration feeds every strap at its north and south ends
only, 18 points on each net. ``scripts/power_sources.py`` writes them from
the final DEF, and ``make check-power-sources`` fails when they differ from
the strap ends of the layout.

Spare cells of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout keeps 25 clusters of 17 cells. Over the 987.52 um of core east of
the column, release 2.0's tile size of 280 um would give 4 x 5 tiles, so
only 20 clusters, with the centres of the west column's tiles at the
corridor's east edge and the farthest row point about 271.5 um from a
cluster. The level setting ``spare_pitch`` is therefore 246 um, which gives
5 x 5 tiles of 197.50 x 244.94 um from x 606.08 um. From a tile's centre to
its corners is 98.75 + 122.47 = 221.2 um along x and y, which leaves 48.8 um
of the 270 um reach for a cluster that a keep-out moves off its tile's
centre.

The centres of the west column's tiles (x 704.83 um) fall in the corridor,
so those clusters stand in the thinned rows east of it, at x 739.68 um. The
north row of tiles lies mostly under the coefficient pair, so its other four
clusters stand just below C1, at y 1,018.71 um, 95 um from their tiles'
centres. The floorplan check's items ``spare_clusters``, ``spare_places``,
``spare_ties`` and ``spare_reach`` hold the grid as for release 2.0, and they
read the thinned rows as open rows. On the first full pass (full-30) all 25
clusters were complete and free, and the farthest row point lay 250.6 um
from a cluster, at x 610.1 um beside the column.

Clock roots
~~~~~~~~~~~

The ``core_clk`` pin lies at x 799.20 um, the west end of the south pins,
just east of the south pocket. The logic east of the corridor spans 864.48 x
1,224.72 um. Split into two halves, as in release 2.0, each half's tree
reached 1.526 ns and the registers spread over 0.264 ns. The level setting
``cts_east_tiles`` splits that side into 4 columns by 3 rows of tiles
(216.12 x 408.24 um), each with a root of its own at the centre of its free
registers. The other regions and the trunk are built as in release 2.0. The
clock check read these figures on the passes that chose the tiling, the
tiles at the ECO stage:

==================  ========================  ===============  ================
East side           Insertion (mean), slow    Register span    SRAM lead
==================  ========================  ===============  ================
two halves          1.396 ns                  0.264 ns
3 x 3 tiles         1.296 ns                  0.196 ns
3 x 4 tiles         1.374 ns
4 x 3 tiles         1.263 ns                  0.171 ns         0.310 to 0.408 ns
4 x 3, sign-off     1.280 ns                  0.222 ns         0.330 to 0.423 ns
first cut           1.290 ns                  0.191 ns         0.327 to 0.401 ns
release, sign-off   1.299 ns                  0.197 ns         0.335 to 0.397 ns
Target              at most 1.3 ns            at most 0.20 ns  0.25 to 0.45 ns
==================  ========================  ===============  ================

The row "4 x 3, sign-off" reads the same layout as the row above it (full-30)
on the sign-off's parasitics, the row "first cut" the first cut of the
release (rel-30a), and the row "release" the release layout (rel-30e).
There the registers spanned 0.222 ns, 22 ps over the target: the estimates
that the tree's balance reads (the kit's extraction rules on the global
routes) put the registers 52 to 94 ps before the extraction at the slow
corner, and the branch to the north-east tiles 112 to 124 ps before it, so
that the balance gave that branch's trunk a strong pad that on the
extraction made it the latest, and the route stage's balance added to it.

Release 3.0 balances on the extraction instead. The route stage no longer
balances (``route_balance_rounds 0``). Each round of the ECO stage, on the
stage's own extraction at the slow corner and while the register span
exceeds 0.17 ns (``eco_clock_span_aim``), tries every balance pad on the
latest register's path with a stronger cell (``eco_clock_pad_cells``) and
every one on the earliest register's path with a weaker cell
(``eco_clock_slow_pad_cells``), and keeps the one size that narrows the span
most, by at least 2 ps, without a later latest register. A new size keeps
the nets, so the extraction still holds for the timing that judges it. New
pads were tried there too and overshot, because a pad splits a net, which
has no extracted wire until the round is routed. On the first cut of the
release the first round resized five pads (two on the earliest registers'
paths to buf_2 and buf_1, three on the latest's to buf_8) and the second one
more, which took the span from 0.245 to 0.193 ns on the ECO stage's
extraction; the sign-off read 0.191 ns and a mean arrival of 1.290 ns. The clock check
now extracts a routed layout as the ECO stage does and reads within 3 ps of
the sign-off on every branch; on the first pass's layout it reads a span of
0.225 ns and fails its span item.

The second cut of the release changed three things. Each ECO round is timed
on its own extraction (``eco_retime_rounds``): the first cut read each new
extraction under the name that its scenes already timed, which left them on
the route stage's extraction. On the layout of the new strap pitch the
latest registers, the coefficient banks' capture registers, then hung on a
trunk net of 1.85 mm at the least Metal4 and Metal5 width, whose pad took
0.28 ns, most of it in the wire ahead of it. The trunk's nets now take a
rule of twice the width and spacing (``cts_trunk_width``). The layout tool's
extraction reads those wide wires with 0.67 to 0.84 times sign-off's
resistance, so the ECO stage and the clock check have OpenROAD extract the
routed layout as sign-off does (``flow_extraction signoff``). The balance
also takes no size that puts the mean arrival over its target or an SRAM's
lead outside its window. On the release layout the first round resized four
pads and took the span from 0.270 to 0.197 ns, with a mean of 1.299 ns and
SRAM leads of 0.335 to 0.397 ns, which the sign-off reads alike.

The middle column, 60 um wide between the history column and the corridor,
holds the down-converter's port registers in a fence across its half height.
Taken in quarters, as in release 2.0, they needed two roots, which made the
trunk's ninth load against the fanout limit of 8; the level setting
``cts_middle_whole`` gives them one.

The derivative keeps its two halves.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The logic fills about 61% of its rows at global placement, so congestion
rather than timing decided the arrangement. Three settings of the ``pfb``
level follow from the trials:

* Global routing keeps back 15% of the tracks on Metal4 and Metal5 instead
  of 30%. Metal2 and Metal3 keep 30%, because they carry the cells' pins.
  This alone took the overflow of trial B from 1,875 to 703 tracks (trial
  D). Trial J1, taken through routing as a test, ended the global route
  after the clock tree at 779 tracks of overflow, most of it in the 20 um
  strip east of the pair, and detailed routing still reached no violation
  in 5 iterations.
* Global placement is routability-driven (``place_routability``), so it also
  spreads the cells of congested gcells.
* The placer's timing-driven global placement keeps none of its own repair
  buffers (``place_keep_resize`` 0). Its repair stopped the placer when it
  buffered a net into a port register fence that held no movable cell at its
  start (trial A2, described in the tool notes of tools/). The placement
  stage repairs the design after global placement.

Trials and the choice
~~~~~~~~~~~~~~~~~~~~~

Every trial used this outline and the history column above, and was placed
at 6.25 ns with the scan flops, clock gates, OCV, uncertainty and SRAM clock
lead modelled, then routed globally by ``make congestion
PICTURE_STAGE=place`` with overflow allowed. The overflow is the global
router's final count of tracks over capacity on gcell edges. Slack is that
of the placement stage at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 10 48 14 14 14

   * - Trial
     - Change against the trial it builds on
     - Overflow, tracks on edges
     - Worst and total slack (ns)
     - Global route wire (mm)
   * - A
     - The arrangement as first scripted, one fence over the whole
       coefficient channel (56.70 um, for the netlist's 184 wires), and a
       fence for the ``chan_*`` port registers
     - 2,316 on 1,443
     - -0.34, -0.56
     - 3,697
   * - A2
     - A with fences for the register port's and the down-converter's
       registers
     - stopped in global placement
     -
     -
   * - A3
     - A with the channel for 276 wires (83.16 um), the logic beside the
       corridor at 30% for 150 um below the pair, routability-driven
       placement and the register port and down-converter fences
     - 1,243 on 579
     - -0.44, -4.04
     - 3,488
   * - B
     - A3 keeping none of the placer's repair buffers
     - 1,875 on 1,155
     - -0.09, -0.25
     - 3,570
   * - C
     - B with pockets of 126.72 x 113.40 um and the pair moved west with
       them
     - 2,251 on 938
     - -0.18, -0.69
     - 3,557
   * - D
     - B with 15% kept back on Metal4 and Metal5 instead of 30%
     - 703 on 306
     - -0.13, -0.51
     - 3,616
   * - E
     - B with the MAC registers fenced under the pair across its width
     - 1,094 on 558
     - -0.38, -2.64
     - 3,600
   * - F
     - D and E together
     - 560 on 211
     - -0.15, -0.50
     - 3,597
   * - G
     - F with the channel for 230 wires and the pair 4 um from the pocket
     - 733 on 397
     - -0.11, -0.43
     - 3,714
   * - H
     - F with the pair 4 um from the pocket
     - 1,078 on 672
     - -0.28, -1.99
     - 3,661
   * - I
     - H with the channel for 320 wires
     - 1,027 on 566
     - -0.57, -4.82
     - 3,642
   * - J1
     - F with the logic beside the corridor at 10% for 300 um below the
       pair
     - 337 on 170
     - -0.46, -7.16
     - 3,564
   * - J2
     - J1 with the pair flush with the core's east edge
     - 375 on 178
     - -0.69, -3.03
     - 3,674
   * - J3
     - J1 with capture fences of two rows along each bank's pin edge and
       the channel between them kept for wires at 10%
     - 27 on 26
     - -4.01, -230.74 (MAC adder stretched over the 784 um MAC fence)
     - 3,315
   * - J4
     - J3 without the MAC fence
     - 7 on 6
     - -0.19, -2.09
     - 3,262
   * - J5
     - J3 with a MAC fence 240 um wide
     - 20 on 18
     - -3.26, -41.37
     - 3,335
   * - first
     - Candidate 1: the arrangement with J3's capture fences and none of
       the measures against congestion (30% kept back on every layer, the
       channel for the netlist's 184 wires, no thinning, no
       routability-driven placement)
     - 203 on 183
     - -0.13, -1.47
     - 3,409
   * - narrow-pockets
     - Candidate 2: J4 with pockets of 126.72 x 113.40 um and a strap gap
     - 70 on 62
     - -0.15, -0.39
     - 3,338
   * - chosen
     - Candidate 3: J4 with the 22 um gap between the north pocket and the
       pair for a TopMetal1 strap pair, and spare clusters allowed in the
       thinned rows (its first run, without them there, read -0.41 and
       -0.82 ns)
     - 2 on 2
     - -0.10, -0.10
     - 3,263

``make trial`` gathers the record of a placed trial: the outline and region
figures, the placed densities, the global routes by layer, the timing
record, the SRAM paths, the port registers, the port paths and a power
estimate, with a picture of the placement and a congestion map. The records
of the three candidates are named first, narrow-pockets and chosen, and
runs/release_3_0_trials.rst keeps them.

The chosen candidate was taken. Its global routes overflow by 2 tracks on 2
gcell edges, against 70 and 203 on the other candidates, with the shortest
wire of the three, and it is the only one whose grid leaves the corridor
free of straps. Its placed timing is also the best of the three: one
endpoint fails, by 0.10 ns in twiddle unit 2, against 5 and 26. Every
candidate holds all 403 port registers within their reach.

The split column, two columns of two history pairs each, was not tried.
The congestion of the first trials lay at the coefficient pair's mouths and
in the corner between the top history channel and the pair. A split column
keeps the pair on the north edge and so keeps both, and the capture fences
of J3 cleared them.

A bus over a coefficient bank is no candidate. The bus runs north to south,
and over a macro only Metal5 is free, which runs east to west and carries
the macro grid's 2.0 um straps, VDD and VSS in turn every 10 um, about six
across a coefficient bank. A window of about 79 um cut in them for the 131
wires would leave that part of the bank's Metal4 supply pins without a
path to TopMetal1.

Checks of release 3.0
~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan`` holds the die to 1,603.20 x 1,247.40 um, the ratio
to the level's 1.2852 within 0.005 and the utilization at the floorplan to
the level's 65.98% within one point (``floor_aspect`` and
``floor_utilization`` in ``flow/levels/pfb.tcl``). The values of 1.6:1 and
52% of releases 1.0 to 2.0 would fail the new outline. Its other items are
those of release 2.0, among them ``pin_sides``, ``pass_pins``,
``corridor_straps`` and the spare items. CI runs it at global placement on
every landing, and every trial was floorplanned with the south pins placed
and the pin stop above. The sign-off configuration holds the die's width and
height to the same figures as goals, within the locked limit of
2,000,000 um2, and its ``[frozen]`` check holds the ports and the pin order
to release 2.0 rebuilt from its commit (``make release-2.0``).
The fault ``swapped_south_pins`` trades two south pins of a copy of the
finished layout, which ``[frozen]`` must fail.

The supply of the release layout (runs/release_3_0.rst). The worst drop of
both rails and the largest Metal1 rail currents lie in the rows between the
column and the pair east of the pockets, the north pocket's pin rows among
them (VDD at x 611.5 um, y 559.8 um; VSS at x 613.4 um, y 1,153.2 um; the
currents at x 755 to 785 um, y 1,157 to 1,198 um, where the rails run into
the pair):

=========================================  ==============  ==============  ======
Supply figure of the release layout        VDD             VSS             Limit
=========================================  ==============  ==============  ======
Static drop, typical (rel-30e)             1.40%, 16.8 mV  1.58%, 19.0 mV  2%
Static drop, slow / fast (checks-37)       1.45 / 1.39%    1.56 / 1.64%    2%
Margin to the limit, worst corner          0.55 points     0.36 points
Largest Metal1 rail current, typical       366 uA, 83%     328 uA, 75%     440 uA
Largest Metal1 rail current, fast          407 uA, 93%     344 uA, 78%     440 uA
Margin to the current limit, worst corner  7%              22%
=========================================  ==============  ==============  ======

Derivative pfb_t3
-----------------

The three-tap derivative keeps the arrangement of the four-tap block: the
history column against the west edge, the coefficient banks on the north and
south edges east of it, the corridor with its pockets, and the later FFT stages
east of the corridor. Its history banks are ``RM_IHPSG13_1P_256x32_c2_bm_bist``
(416.64 x 118.78 um, signal pins on Metal2 along one long edge), so the column
is narrower, and the die is its own. The down-converter pins enter through the
west mouth of the channel of H4 and H5 instead of a lane.

.. code-block:: text

   +---------+--------------------------+--+--------+-----------------+
   | H6 N    | C0 N, pins south         |  | north  |                 |
   |  channel+--------------------------+  | pocket |                 |
   | H7 FS   |                          |  +-+--+-+-+                 |
   | H4 N    |  input, bank logic,      |    |c |                     |
   ddc_* mouth  MAC, FFT stages 1-2     |    |o |  FFT stages 3-6,    | chan_*
   | H5 FS   |                          |    |r |  twiddles, output,  |
   | H2 N    |                          |    |r |  registers          |
   |  channel|                          |    |i |                     |
   | H3 FS   |                          |    |d |                     |
   | H0 N    |                          |    |o |                     |
   |  channel+--------------------------+  +-+--+-+-+                 |
   | H1 FS   | C1 FS, pins north        |  | south  |                 |
   +---------+--------------------------+--+ pocket-+-----------------+
                                             pass_out_*, reg_*, clocks

You build it with ``make LEVEL=pfb_t3`` and the stage's name, into the
level's own folder ``pfb_t3`` of the build folder. The settings in
``flow/levels/pfb_t3.tcl`` take the place of those in ``flow/settings.tcl``,
and every other size is derived by the same scripts as for the four-tap
block. The figures below come from the trial netlist of the RTL of commit
857582a, synthesized and placed by ``make LEVEL=pfb_t3 place`` and checked by
``make LEVEL=pfb_t3 check-floorplan``. The clock tree figures come from
``make LEVEL=pfb_t3 cts`` on the same placement. The routed figures come
from full-20, the first whole pass of the derivative to GDS and sign-off,
which the record of that pass in runs/ describes.

Outline
~~~~~~~

Until the derivative's RTL freeze, ``floor_die`` is empty in its settings and
the floorplan computes the die from the netlist. It solves
(1.6 h - 2 x 9.60) x (h - 2 x 11.34) = A / 0.52 for the die height h, where A
is the area of the cells after the scan swap and of the macros, takes the
nearest whole number of rows for the core, and sets the die's width to 1.6
times its height, rounded to whole sites. The margins are those of the
four-tap block. At the freeze you copy the printed die into ``floor_die``, and
the floorplan keeps it from then on. The outline and the utilization are never
changed to make the floorplan fit. At the RTL freeze the die was fixed as
1,844.64 x 1,152.90 um, the outline computed from the frozen netlist.

============================================  ===============================
Figure                                        Value
============================================  ===============================
Cells after synthesis                         30,243 cells, 5,296 registers,
                                              500,208 um2
Cell area after the scan swap                 577,211 um2
Macro area (8 x 49,488 + 2 x 50,489)          496,886 um2
Core needed at 52%                            2,065,573 um2
Die height solved                             1,153.57 um
Core (3,803 sites x 299 rows)                 1,825.44 x 1,130.22 um
Die                                           1,844.64 x 1,152.90 um (1.600:1)
Utilization at the floorplan                  52.06%
============================================  ===============================

History column
~~~~~~~~~~~~~~

The pairs are those of the four-tap block, (H6, H7), (H4, H5), (H2, H3) and
(H0, H1) from the top, the upper bank N and the lower FS, so that both pin
edges face the channel between them. The backs of neighbouring pairs touch all
the way down, because there is no lane.

Each channel is sized for the wires that leave it, counted in the netlist:
every net of a pair's banks and of their cells (``u_history/g_bank[K].u_sram``)
that reaches another cell or a port, tie nets aside. Every pair has 122: two
banks of 8 address, 32 read data and 4 control wires, the pair's shared 32-bit
write bus, the clock and ``scan_en``. The channel of H4 and H5 also carries the
23 down-converter wires from its west mouth to the input stage. At 0.42 um
pitch on Metal3 and Metal5 and 70% of each layer's tracks, this gives the
least widths below. The height left over is shared equally among the four
channels.

==========================================  =========================
Figure                                      Value
==========================================  =========================
Banks (8 x 118.78 um)                       950.24 um
Channels (3 x 122, 1 x 145 wires)           3 x 36.6 + 43.5 = 153.3 um
Lane                                        none
Column needed                               1,103.5 um
Core height                                 1,130.22 um
Left over, to each channel                  26.7 um, 6.67 um
Channel widths used                         43.27 um, 50.17 um (H4, H5)
==========================================  =========================

The arrangement of the plan fits with 2.4% of the core height to spare. The
floorplan script stops if the column does not fit, which happens if the cell
area after the scan swap falls below about 523,000 um2, 9% below the trial
netlist. A lane of its own would have fitted too (1,108.0 um), but the mouth
leaves its height to the channels.

The down-converter pins lie on the west edge at the middle of the channel of
H4 and H5, and their port buffers join that channel's fence at its west end.
Every capture register stays in its pair's channel fence, next to its bank's
pins, and the channel drivers give each channel its own copy of the write
data. The read data of the eight banks leave the channels east to the bank
select in front of the MAC.

Coefficient banks, corridor and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient banks lie 9.6 um east of the column at x 435.84 um, C0 in N
against the north edge and C1 in FS against the south edge. They are wider
than the column, and their east edges at x 1,220.32 um set the corridor's
least position. The corridor and its pockets have the four-tap sizes, because
they follow from the bus and the register banks alone. The module estimate
puts the east side at 67% and the middle column at 20%, so the corridor stays
at its least position, as on the four-tap block.

===================================================  ========================================
Figure                                               Value
===================================================  ========================================
Corridor (62.88 um wide)                             x 1,274.88 to 1,337.76 um
Pockets (163.20 x 86.94 um)                          x 1,224.96 to 1,388.16 um
Pass-through pins, north and south (Metal2)          0.96 um pitch, x 1,244.16 to 1,368.96 um
Farthest pass-through flop from its pin              83.7 um
``ddc_*`` (west, Metal3)                             0.42 um pitch, y 712.32 to 721.56 um
``chan_*`` (east, Metal3)                            1.68 um pitch, y 547.26 to 606.06 um
``core_clk`` to ``reg_rdata[31]`` (south, Metal2)    1.92 um pitch, x 1,408.32 to 1,592.64 um
===================================================  ========================================

Every edge keeps the four-tap block's pin order.

Region densities
~~~~~~~~~~~~~~~~

The estimate is the floorplan's, from the modules of each region. The placed
figures count cells by their centre after repair and legalization, before the
clock tree.

=========  ===========  ==========  ==================  ==============
Region     Row area     Estimate    Placed cell area    Placed density
=========  ===========  ==========  ==================  ==============
channels   55,248 um2   22.0%       27,299 um2          49.4%
middle     832,646 um2  19.5%       373,251 um2         44.8%
corridor   88,053 um2   58.6%       20,352 um2          23.1%
east       553,488 um2  67.3%       208,295 um2         37.6%
=========  ===========  ==========  ==================  ==============

The channels are denser than on the four-tap block (31.9%), because they are
43 um high instead of 66 um, of which the halos take 7.56 um. As there, the
timing-driven placement moves much of the east logic into the middle column,
and the east side ends below the average of 41%.

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` gives the same TopMetal1 pitch of 186.96 um, from the same
pockets, with the pairs starting 77.60 um from the core's west edge. Ten pairs
of straps run over the 1,130 um core height, VDD at x 87.20 um to
1,769.84 um, and the corridor and its pockets lie between the pairs at
x 1,208.96 and 1,395.92 um. The Metal5 straps over the SRAMs are those of the
four-tap block. At the four-tap block's power density the strap drop, most
of the total, scales with the square of the strap length, which put the
estimate near 0.85 times the four-tap block's 0.8%. The sign-off of full-20
measured 0.84% on VDD and 0.82% on VSS, with the block fed at the strap
ends only. As on the four-tap block, the rails of the rows
beside C0 and C1 east of the banks are fed from their east end only, over
about 171 um.

The spare cell grid covers the rows east of the column from x 426.24 um with
6 x 5 tiles of 234.80 x 226.04 um. Its 30 clusters hold 510 cells (6,260 um2),
and the farthest open row point lies 231.0 um from a cluster, within the
270 um reach.

Clock trees
~~~~~~~~~~~

The derivative is held to the four-tap block's targets: an insertion of 1.3 ns
and a span of 0.20 ns over the registers and SRAM clock pins at the slow
corner. The ``core_clk`` pin lies at x 1,408.32 um, east of the south pocket,
180 um further west than on the four-tap block. The farthest region branch, at
the north history channels (217, 861), is 1,191 + 845 = 2,036 um from the pin,
which takes 0.51 ns at 0.25 ns/mm. With the root's 0.11 ns and the 0.49 ns of
the gate and leaves below it this gives 1.11 ns, and 0.19 ns is left for
balancing.

The trunk reach is 1,400 um on the derivative. The branch of the middle
column's west half lies 1,341 um from the pin, and at the four-tap block's
1,250 um it got a repeater. That made the register file's gated flags behind
it the latest sinks (1.355 ns on the first global routes), and the balancing
padded the rest of the tree up to them.

==========================  =====================  =====================  ==========
Figure, cts stage           Trunk reach 1,250 um   Trunk reach 1,400 um   Target
==========================  =====================  =====================  ==========
Insertion (mean), slow      1.359 ns               1.274 ns               1.3 ns
Span, all clock pins, slow  0.169 ns               0.186 ns               0.20 ns
SRAM clock pins, slow       1.267 to 1.364 ns      1.164 to 1.308 ns
Insertion (mean), fast      0.619 ns               0.589 ns
==========================  =====================  =====================  ==========

Both targets are met with the longer reach, but the span leaves only 14 ps of
the target on the clock tree stage's global routes. On the routed layout of
full-20 the clock check read a mean insertion of 1.290 ns and a span of
0.134 ns at the slow corner, and the sign-off read a port register skew of
0.055 ns.

Placed timing
~~~~~~~~~~~~~

After placement and repair, ``place/timing.rpt`` times the slow corner with
ideal clocks, the scan flops and clock gates in place, the 5% derates and the
0.21 ns setup uncertainty.

===================================================  ==========
Path                                                 Slack
===================================================  ==========
Worst ``core_clk`` path: FFT stage 1 read pointer    +0.231 ns
to ``out_i[14]`` through the delay line's read mux
and the butterfly sum
History read, SRAM clock to capture register         +1.173 ns
(5.42 ns clock to output with the derate)
Bank select, capture register to ``mac_history``     +3.814 ns
Coefficient read, SRAM clock to capture register     +0.551 ns
History SRAM enable from ``scan_en``                 +0.350 ns
Recovery, ``test_mode`` to register file resets      +0.711 ns
``reg_clk``                                          +28.6 ns
Total negative slack                                 0
===================================================  ==========

The path from ``scan_en`` to the SRAM enables exists in shift mode only, whose
own constraints time it at the shift clock. The flow's constraints leave
``scan_en`` free, so it shows at the functional clock here.

Congestion
~~~~~~~~~~

``make LEVEL=pfb_t3 congestion`` routes the placed design globally with the
flow's capacity adjustments and writes ``congestion.rpt`` and a map of each
gcell's busiest signal layer (runs/ holds the map of full-21's placement). No
gcell edge overflows, against 4,911 tracks of overflow on the router's first
routes.

========  ========  =======  ======  ================
Layer     Tracks    Wires    Use     Gcells at 90% up
========  ========  =======  ======  ================
Metal2    322,340   85,069   26.4%   295
Metal3    368,418   97,775   26.5%   217
Metal4    322,332   97,600   30.3%   725
Metal5    368,418   96,094   26.1%   301
========  ========  =======  ======  ================

Tracks are those left after the adjustments and blockages in the 30,677
gcells of 7.2 um clear of the macros, and the last column counts the gcells
that use 90% or more of that layer's tracks. The busiest part of the
derivative is the strip just east of the column between the mouths of the
channels of H4 and H5 and of H2 and H3, where the channel wires turn north and
south. Single gcells at the die's edge and beside the channel edges, where
straps or via stacks block tracks, read 100%.

Pocket rows
~~~~~~~~~~~

As on the four-tap block, the rows beside the coefficient banks in the
pocket columns begin east of the banks' halo, at x 1,224.10 um, and the
TopMetal1 pair west of the pockets lies over the banks. Their rails are fed
from the pair east of the pockets alone, 171 um away, and carry the block's
worst drop: 10.1 mV at the typical corner, with 313 uA on a rail, 71% of the
Metal1 limit of 440 uA.

A lane of 17.5 um between the banks and the pockets puts the western pair
over these rows and feeds them from both sides (4.7 mV, 37%, and 0.67% for the
whole block). It moves the corridor 17.76 um east, over the second FFT
stage's delay line, and the clock tree then read an insertion of 1.305 ns
at sign-off, past its 1.3 ns target. The lane is therefore not used, and the
rows stay fed from one side, within their limits (runs/pfb_t3_closure.rst).

Spare cells
~~~~~~~~~~~

Of the 30 clusters, 20 lie in the middle column and 10 east of the corridor;
none lies in the history column, whose channels are fenced for the capture
registers. A fix in the history logic takes its spares from the clusters at
x 540 um, 114 um east of the column, 141 to 199 um from the nearest
channel's mouth (``make LEVEL=pfb_t3 spare-picture`` draws them).

Checks
~~~~~~

``make LEVEL=pfb_t3 check-floorplan`` runs every check of the four-tap block
on the derivative. Its die is held to the one that its floorplan computed and
recorded in ``floorplan/floorplan.rpt`` until ``floor_die`` is set, and the
ratio, utilization, macro masters and down-converter entry to its own
settings. The check passed after global placement and after placement, and
``make LEVEL=pfb_t3 check-floorplan-faults`` failed both damaged copies as it
should. ``make LEVEL=pfb_t3 check-clocks CLOCK_STAGE=cts`` passed on the clock
tree stage, with 256 capture registers (8 x 32), each on a leaf buffer in its
channel.
