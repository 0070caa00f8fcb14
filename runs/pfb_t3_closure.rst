Derivative pfb_t3: closure ahead of release 1.0
===============================================

The derivative's first pass (runs/pfb_t3_first_pass.rst) already met its
targets. This record covers what was done before its release: the pocket
rows' feeding, the clock tree's margins, the timing models' spare, the spare
cells, and the checks that the release run leaves out. Every figure below is
of the first pass's layout, which the release keeps byte for byte, unless a
run named t3-lane is given.

Pocket rows
-----------

The rows beside the coefficient banks in the pocket columns begin at
x 1,224.10 um, east of the banks' halo. The TopMetal1 pair west of the
pockets lies over the banks (x 1,207.46 to 1,217.46 um), so these rails are
fed from the pair east of the pockets alone, 171 um away. scripts/pocket_rows.py
reads their drop and current from the sign-off IR analysis of the sustained
workload at the typical corner (full-22, 55.82 mW):

.. code-block:: text

   net  bank                            rows  west strap  east strap  fed    worst drop  worst rail current
   VDD  u_coef.g_bank[0].u_sram.u_macro   10        none     1395.92  east      9.87 mV     286 uA (65% of limit)
   VDD  u_coef.g_bank[1].u_sram.u_macro   11        none     1395.92  east     10.13 mV     313 uA (71% of limit)
   VSS  u_coef.g_bank[0].u_sram.u_macro   10        none     1402.92  east      7.70 mV     291 uA (66% of limit)
   VSS  u_coef.g_bank[1].u_sram.u_macro    9        none     1402.92  east      9.79 mV     292 uA (66% of limit)

The limit is the technology LEF's 1 mA/um on a 0.44 um Metal1 rail, 440 uA.
These rows hold the block's worst drop at every corner (output10058 at
x 1,225.9 um, y 68.2 um).

Run t3-lane (commit 8e74845) fed them from both sides: the floorplan left a
17.5 um lane between the banks' halo and the pockets, so that the pair west
of the pockets lay over the rows, and the corridor, pockets and pass-through
pins moved 17.76 um east.

=====================================  ================  ================
Sustained workload, typical corner     First pass        t3-lane
=====================================  ================  ================
Pocket rows, worst drop                10.13 mV          4.74 mV
Pocket rows, worst rail current        313 uA (71%)      162 uA (37%)
Whole block, worst rail                0.84%             0.67%
Power                                  55.82 mW          56.32 mW
Setup, func, slow                      +0.354 ns         +0.427 ns
Hold, fast                             +0.101 ns         +0.099 ns
Core clock insertion, sign-off         1.282 ns          1.305 ns
Core clock skew, sign-off              0.146 ns          0.143 ns
Port register skew                     0.088 ns          0.112 ns
=====================================  ================  ================

The lane put the corridor over the second FFT stage's delay line, and the
clock tree's regions, gates and branches there changed. Sign-off read the
insertion 5 ps past the 1.30 ns target that the chip's tree is built for.
Further tries on the lane layout, each judged by the clock check after the
tree and after routing, did not give both that target and the span margin:

======================================================  ==============  ==============
Change on the lane layout                               After the tree  Routed
======================================================  ==============  ==============
none                                                    0.172 / 1.297   0.177 / 1.298
history SRAMs balanced without their 0.03 ns lead       0.167 / 1.290   0.158 / 1.319
SRAM clock lead 0.015 ns instead of 0.03 ns             0.172 / 1.297   0.177 / 1.298
balancing tolerance 0.01 ns instead of 0.02 ns          0.176 / 1.299   0.169 / 1.302
balancing aim 0.09 ns                                   0.175 / 1.301   0.183 / 1.319
scan input buffers at their pins                        0.133 / 1.305   0.147 / 1.334
the same, balancing aim 0.12 ns                         0.205 / 1.290   0.210 / 1.289
the same, the corridor's branch beside the strip        0.135 / 1.305   0.150 / 1.331
the same, each pocket's root on a branch of its own     0.136 / 1.346   0.125 / 1.358
======================================================  ==============  ==============

(span / mean insertion of the core clock's registers at slow, in ns; targets
0.20 and 1.30 ns). The routed insertion moved by up to 60 ps between tries,
because the route stage balances the tree again on its global routes, and the
long trunk and pocket wires then came out slower than estimated. The lane was
taken out again (commit 9dadda9), and the rows stay fed from one side, with
the drop and current above. They are within their limits.

Clock tree
----------

After the tree the clock check reads a span of 0.186 ns, 14 ps inside the
0.20 ns target; routed it reads 0.134 ns and sign-off 0.146 ns. The earliest
sinks after the tree are the history SRAMs (1.164 ns, against 1.252 ns once
routed), which the flow's balancing leaves within its tolerance by its own
estimate. The tries above that lifted them (no SRAM lead, tighter aims) were
made on the lane layout and raised the routed insertion past 1.30 ns, so the
span margin after the tree stays 14 ps, short of the 30 ps asked for.

Timing models
-------------

The view check now prints each corner's least spare, the tolerance less the
difference, and on ``pfb_t3`` fails where an arc that differs from the
block's timing by 1 ps or more keeps less than 1 ps of its tolerance. On the
release layout the least spare of those arcs is 1.26 ps at slow
(``pass_out_data[60]`` clock to output), 6.93 ps at typical and 4.48 ps at
fast (``scan_in[1]`` setup, difference -7.89 ps, tolerance 12.37 ps). On
the lane layout 54 setup arcs of ``reg_*`` at typical failed the rule by
0.06 to 0.08 ps, which the layout kept avoids. On ``pfb`` 665 arcs would fail
it, most of them setup arcs of ``pass_in_data`` and ``ddc_*`` at slow whose
whole difference is the measured gap between the driven port and an ideal
edge, which the tolerance adds exactly; there the rule is only reported.

Spare cells
-----------

``scripts/spare_regions.py`` counts the clusters by region; the picture marks
them in orange.

.. image:: pfb_t3_spares.png
   :width: 600
   :alt: The layout of pfb_t3 with its 30 spare clusters marked

=================  ========  ===================================
Region             Clusters  Clusters
=================  ========  ===================================
History column     0
Middle column      20        spare_0_* to spare_3_*
Corridor, pockets  0
East side          10        spare_4_*, spare_5_*
=================  ========  ===================================

Each cluster has 17 cells: a scan flop, two NAND2, two NOR2, two INV,
a MUX2, an A21OI, an O21AI, an XOR2, a BUF4 and the tie cells. The
history column holds only the SRAMs and the fenced channels, so a fix in its
logic takes its spares from the first column of clusters, 114 um east of the
column at x 540 um. From each channel's mouth the nearest clusters are:

==============  ===========================  ===========================
Channel         Nearest                      Next
==============  ===========================  ===========================
H0/H1           spare_0_0, 143 um            spare_0_1, 310 um
H2/H3           spare_0_1, 197 um            spare_0_2, 256 um
H4/H5           spare_0_3, 199 um            spare_0_2, 255 um
H6/H7           spare_0_4, 141 um            spare_0_3, 312 um
==============  ===========================  ===========================

A capture register's fix thus runs 140 to 200 um of new wire on Metal3 to
Metal5 through the channel, within the reach of 270 um that the clusters
are spaced for.

Checks that the release run leaves out
--------------------------------------

Each was run once on the release layout's GDS, with an output folder of its
own.

- extra-drc-t3, ``signoff/pfb_t3_extra_rules.toml`` with ``--only drc``:
  the kit's 862 extra rules, no marker (24 minutes at 4 threads).
- density-t3, ``signoff/pfb_t3_density.toml`` with ``--only drc``: the
  kit's density rules fail on 13 rules, as an unfilled block must, and each
  is listed in signoff/pending; run again with those rows, every failing
  rule read as open and nothing else failed. ``scripts/layer_density.py`` gives the drawn
  density of each layer, which the chip's fill must bring up to the kit's
  least:

  ==========  ========  ==========  ==================  =====================
  Layer       Density   Kit least   Least in a window   Kit least in a window
  ==========  ========  ==========  ==================  =====================
  Activ       33.7%     35%         -                   -
  Metal1      27.4%     35%         24.6%               25%
  Metal2      14.4%     35%         8.6%                25%
  Metal3      16.9%     35%         9.8%                25%
  Metal4      15.6%     35%         6.7%                25%
  Metal5      7.4%      35%         3.1%                25%
  TopMetal1   3.2%      25%         -                   -
  TopMetal2   0.0%      25%         -                   -
  ==========  ========  ==========  ==================  =====================

  Windows are 800 x 800 um, stepped by half their size; the SRAMs' own
  drawing counts.
- antenna-t3, ``make LEVEL=pfb_t3 antenna-strict``: the stricter copy of the
  kit's antenna deck, 31 rules, no marker.
- power-t3 slow and fast, ``signoff/pfb_t3_power_slow.toml`` and
  ``signoff/pfb_t3_power_fast.toml`` with ``--only power,ir``:

  ==========  ==========  ==========  ==========  ===========
  Corner      Power       Clock tree  SRAMs       Worst drop
  ==========  ==========  ==========  ==========  ===========
  slow        46.63 mW    5.64 mW     7.28 mW     0.85% VDD
  typical     55.82 mW    7.05 mW     8.82 mW     0.84% VDD
  fast        68.84 mW    8.80 mW     11.66 mW    0.87% VDD
  ==========  ==========  ==========  ==========  ===========

The typical corner's figures are the sign-off run's: 55.82 mW, 0.84% and
0.82%. Glitch power is not counted at any corner, since the workload's
activity comes from a run without cell delays.
