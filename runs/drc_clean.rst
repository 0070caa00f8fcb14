Kit DRC of the routed layout
============================

The first whole sign-off run of the routed block (full-1, in its own record)
passed every layout check but the kit's KLayout deck, main and extra rules,
which the sign-off command runs on the merged GDS. Two rules were broken, both at the edges of
history banks::

    fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one
         line is wider than 0.15 µm and the parallel run is more than 1.0 µm is
         0.22 um' at (410.15, 748.26) in pfb, (545.80, 748.26) in pfb
    fail rule/NW.b1: 64 of '5.1.NW.b1 : Min. PWell width between NWell regions
         (different net) is 1.8 um' at (454.97, 628.62) in pfb, (395.96, 628.62)
         in pfb, (362.24, 628.62) in pfb and 61 more

This record gives the cause of each, the change to the floorplan and the runs
that show the deck clean afterwards. The markers inside the SRAMs, which the
sign-off command takes as black boxes and does not count, are left out of every
count below.

NW.b1 at the down-converter lane
--------------------------------

The 64 markers tile the lane from x 9.4 to 606.1 um, each between y 627.87 and
629.38 um. Their lower edge is the N-well of the lane row's cells (fill cells
and the ``ddc_*`` port buffers), which overhangs the row's VDD edge at
627.48 um by 0.39 um. Their upper edge is the N-well of the tap cells
(``RM_IHPSG13_1P_BITKIT_TAP``) along the back edge of H5, which reaches the
bank's boundary at 629.38 um. That leaves 1.51 um of P-well where the rule asks
for 1.8 um.

The lane runs from y 618.04 to 629.38 um, three rows high but half a row off
the core's row grid, so each of the two grid rows nearest its middle lies
1.88 or 1.90 um from one bank and 5.66 um from the other. The floorplan took
the row from 623.70 to 627.48 um and gave it the orientation of the core rows
at that height (N), which put its VDD edge 1.90 um from H5. The other row with
its own orientation (FS) would have put its VDD edge 1.88 um from H2, so
neither choice on the grid clears the rule without turning the row.

The sign-off command checks the SRAM as a black box, in which the bank's
N-well is a net of its own. Run on the GDS with the SRAMs' full layout, the
kit's deck reports no NW.b1 marker on the same layout.

M1.e at the top edge of H5
--------------------------

Both markers lie on one pair of edges. The lower edge is Metal1 of the SRAM's
column control (``RM_IHPSG13_1P_COLCTRL2``), 0.6 um wide, up to the bank's top
edge at 748.16 um. The upper edge is a signal wire on Metal1, 0.16 um wide,
from x 309.52 to 608.72 um at y 748.36 to 748.52 um. It is the write enable of
H5 (``net15844``, from ``rebuffer15852`` to ``A_WEN``), routed in the halo strip
under the channel's first row. The space is 0.20 um.

The router accepted 0.20 um because it holds a wire only the least Metal1
space of the technology LEF (0.18 um) from a macro's obstruction. The
obstruction covers the whole SRAM, and the LEF's table would ask 0.60 um of a
shape that wide over a run of 300 um, so the router evidently takes a macro's
obstruction at the least space and cannot see the wide metal at the SRAM's
edge. On the other SRAM edges the nearest Metal1 track that the router can use
leaves 0.22 um or more. The top edge of H5 lies 0.28 um below the track at
748.44 um, which leaves 0.20 um. The bank positions follow the cell area, so
another edge can fall the same way after a netlist change.

Fix
---

Both changes are in the floorplan stage, and the outline, the macro places, the
channels, the lane and the corridor are unchanged.

==========================  ===================================================
Rule                        Change
==========================  ===================================================
NW.b1                       The lane row stays on the grid row nearest the
                            lane's middle and is turned so that its VDD edge
                            faces the farther bank, FS here, with VDD 5.66 um
                            from H2. The cells' N-well is then 5.27 um from H2
                            and 3.65 um from H5. The floorplan stops if the
                            VDD edge comes closer to a bank than 2.19 um
                            (1.8 um and the 0.39 um overhang).
M1.e                        Each SRAM gets a Metal1 obstruction 0.1 um beyond
                            its edges, so a wire on Metal1 keeps at least
                            0.28 um from the SRAM's metal. No row lies within
                            the 3.78 um halo, so no cell or pin loses access.
==========================  ===================================================

The lane row's rails carry VDD on the south edge and VSS on the north edge,
and their via stacks meet the TopMetal1 straps as before. The obstructions do
not reach the GDS. ``make check-floorplan`` gained two items, ``lane_well`` and
``macro_metal1``, and both failed on the database of full-1::

    check_floorplan: FAIL lane_well: lane row R0, VDD edge 1.90 um from a bank (at least 2.19)
    check_floorplan: FAIL macro_metal1: 10 of 10 SRAMs without a Metal1 obstruction 0.10 um beyond their edges

The floorplan's own stop was seen to fail with the clearance set to 6 um.

Runs
----

While the fix was made, the kit's deck (``run_drc.py``, tables nwell, nbulay
and metal1) ran on a window of the column, x 0 to 625 um and y 600 to 760 um,
with the SRAMs replaced by the black boxes from full-1's checked GDS. On the
layout of full-1 it found the 64 NW.b1 markers at the same places and the
M1.e pair (as one marker, with no tiles), and on the new layout none. The
sign-off command then ran its drc check on the new layout (``--only drc``,
25 minutes on 8 threads) and the layout checks (``make signoff-layout``).

==============================  ==================  ==================
Figure                          full-1 (before)     drc-clean (after)
==============================  ==================  ==================
M1.e markers                    2                   0
NW.b1 markers                   64                  0
Other kit DRC markers           0                   0
Setup, slow corner              +0.262 ns           +0.185 ns
Hold, fast corner               +0.075 ns           +0.061 ns
Cell area without fill          673,523 um2         671,876 um2
Signal wire                     2.53 m              2.43 m
Global route overflow           0                   0
Router violations               0                   0
Least Metal1 space to an SRAM   0.200 um            0.300 um
Least N-well space to an SRAM   1.51 um             over 2.5 um
==============================  ==================  ==================

The drc check of the sign-off command now passes all its rule items. The
eight layout checks (slack, electrical, clocks, placement, macros, grid,
routing and antenna) all passed, and ``make check-floorplan`` passed every
item on the routed database. The last two rows were measured on the GDS
from the shapes of the cells and routes to the SRAM boundaries, for Metal1
over runs of more than 1 um.

Setup slack is 0.077 ns lower than in full-1. The placement is the same but
for the 23 lane buffers, and the clock tree has the same 928 buffers, but the
repair after it took another course (249 buffers instead of 631), and the
worst path now runs in the first twiddle multiplier
(``index_q[3]`` to ``real_cosine_high_q[25]``), far from the lane and the
SRAM edges. The worst hold path at the fast corner runs from ``scan_in[1]`` to
a capture register of H1.

Not checked
-----------

The sign-off drc check still fails its own pending row for pfb:drc, which has
nothing left to wait for. Only the drc check and the layout checks ran on the
new layout, so lvs, power, ir and the timing checks of the whole sign-off were
not repeated. The markers inside the SRAM black boxes, which sign-off does not
count, fell from 2,518 to 2,324. The difference is 194 NW.b1 markers between
the N-well strips of H5's black box, next to the lane, and was not followed
further.
