Release 3.0, first cut: the release layout in 2.00 mm2
=======================================================

The first cut of release 3.0 of ``pfb`` was the layout of commit a266c82:
release 2.0's function at 6.25 ns in 1,603.20 x 1,247.40 um. The second cut
(runs/release_3_0.rst) replaced it, because its route stage's global route
kept 2 tracks of overflow and its hold stayed under the aim. It differs from the first full
pass (full-30, full-31, runs/release_3_0_first_pass.rst) in the pass-through
pockets' pin rows, in the clock tree's balance and in one clock root, which
the findings R3-1 to R3-4 of that pass asked for (the design review, section
Findings of release 3.0's first pass). The RTL is that of the freeze at
commit 3a1ff9a. The figures below come from the release run rel-30a, ``make
signoff SIGNOFF_FLAGS=--release`` at 7 threads from a clean clone of a266c82
with an empty build folder, and from ``make release-checks`` on the same
layout (checks-36). The release run rel-30b rebuilt the layout from a second
clean clone with the same sums.

.. image:: release_3_0_first_cut_layout.png
   :width: 700
   :alt: The routed four-tap layout of release 3.0: the history column on the
         west edge, the corridor and its pockets with their pin rows beside
         it, the coefficient pair on the north edge, the port register
         fences, and the TopMetal1 straps

Runs
----

==========  =======  ==============================================================
Run         Commit   What
==========  =======  ==============================================================
r1          (work)   pockets of 30 rows at 45% density, to GDS
r2          (work)   six pin rows a pocket for the port buffers; ECO clock balance
                     by new pads on the extraction, route stage's balance kept
r3          (work)   r2 with the input side's hold buffers in the pin rows and no
                     balance at the route stage
r4          (work)   r3 with an ECO round that took a pad out and padded again
e5          (work)   r4's route, an ECO that took a pad out in its first round and
                     padded in the next two
r5          612b2e6  r3 with the ECO resizing the pad above the latest register
                     (run e6 on r3's route gave the same layout)
r6          4d7371d  r5 with one clock root for the middle column
r7          5e291cc  r6 with the ECO balancing by pad sizes alone; views and the
                     project's own checks (the release layout)
checks-36   5e291cc  ``make release-checks`` on r7's build
rel-30x     5e291cc  ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from a
                     clean clone; stopped after ``pfb``'s SIGNOFF FAIL on two
                     faults (below)
rel-30a,    a266c82  ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from a
rel-30b              clean clone each, with an empty build folder
relchk-30   4ecebf3  ``make signoff-3.0 THREADS=7`` into an empty build folder:
                     release 3.0 rebuilt from a266c82, its sums checked, and its
                     sign-off at the release bars
==========  =======  ==============================================================

Runs r1 to r7 were built with ``make finish`` (and ``make views`` for r5 to
r7) at 7 or 8 threads in build folders of their own. The figures of r7 equal
those of rel-30a: their final DEF, netlists and GDS have the same sums.

Overflow after the clock tree (R3-1)
------------------------------------

In the first pass the route stage's global route, after the tree, left 37
tracks of overflow in the north pocket (x 648 to 677 um, y 1,166 to
1,195 um, 108%), where placement had left 2. The pass-through registers sat
in the pocket's rows next to the pins. Hold repair after the tree turned 127
of the 131 north input buffers into delay cells (``sg13g2_buf_1`` to
``sg13g2_dlygate4sd2_1``, twice as wide), legalization pushed them below the
registers, and each bit's wire then ran from the pin down past its register
and back up. The tree had added 22 buffers to the same fence (77% of its
rows at placement, 88% after the tree).

A deeper pocket at 45% density (r1) spread the same cells further and read
61 tracks. The fix gives each pocket six rows of its own along its pins
(``floor_pass_pin_rows``) for the port buffers and for the hold buffers ahead
of the input registers, and the registers the 23 rows beyond them. In r2 the
hold buffers still went to the corridor strip and read 12 tracks; with them
in the pin rows (r3, r5) the route stage read none.

=========================================  ===========  ===========  ===========
Global route overflow (tracks)              First pass   r3, r5       Release (r7)
=========================================  ===========  ===========  ===========
Route stage, after the tree                 37           0            2
Placement (trial)                           2
Congestion map of the tree stage's          28           not run      1
layout (``flow/congestion.tcl``)
=========================================  ===========  ===========  ===========

The release layout's route stage reads 2 tracks in one gcell that the pin
rows did not touch: x 792.0 to 799.2 um, y 1,087.2 to 1,094.4 um, in the
TopMetal1 strap pair's gap beside coefficient bank 1's north-west corner,
where the straps' via stacks leave 11 vertical tracks and 13 wires pass
(a clock net of the tile root east_0, two coefficient read registers' nets,
``access_wdata[11]`` and four FFT nets). It came with r6's clock root change.
Tries on r7's tree stage layout, each with the route stage's global route
alone: 100 rounds of congestion removal 2, routing without timing 3,
Metal4 kept back 10% 1, Metal2 kept back 25% 9, tracks only 2; the tree's
inverter in the coefficient channel's west mouth moved 40 um west 1, and with
its leaf buffer too 10. None was kept. Detailed routing ended with no
violation. This stays open.

.. image:: release_3_0_tree_congestion_first.png
   :width: 600
   :alt: Congestion of the first pass's tree stage layout on its global
         routes: the north pocket's rows over capacity

.. image:: release_3_0_first_cut_tree_congestion.png
   :width: 600
   :alt: Congestion of the release layout's tree stage on its global routes,
         with the pockets' pin rows

Clock span on the sign-off's parasitics (R3-2)
----------------------------------------------

The first pass read a register span of 0.171 ns on the clock check's
estimates and 0.222 ns at sign-off. The clock check's own record of each
register's arrival (``make clock-record``), read once on the estimates that
the tree's balance uses (the kit's extraction rules on the global routes)
and once on the extraction that the ECO stage makes as sign-off does, shows
the cause:

=======================================  ==================  ==================
Extraction less the rules' estimate      r2's layout         r3's layout
(slow, mean of each branch)
=======================================  ==================  ==================
corridor, middle, channels, east tiles   +52 to +94 ps       +58 to +80 ps
1 to 3
east tile 4 (north-east, 759 registers)  +112 and +115 ps    +120 and +124 ps
all 5,454 registers                      +78 ps              +78 ps
=======================================  ==================  ==================

The balance therefore saw the north-east branch early and padded its trunk
(a ``sg13g2_buf_4`` between its drive and its repeater); on the extraction
that branch became the latest, and the route stage's balance added to it.
Setting the database's cut resistance to the sign-off's 20 ohm moved no
branch of the estimate by more than 3 ps.

The clock check now extracts a routed layout as the ECO stage does. On the
first pass's layout it reads a span of 0.225 ns and a mean of 1.278 ns
(sign-off 0.222 and 1.280 ns) and fails its span item::

    check_clocks: parasitics extracted
    check_clocks: FAIL skew_target_core_clk: registers span 0.225 ns (target 0.200)
    check_clocks: ok   insertion_target_core_clk: registers' mean arrival 1.278 ns at the slow corner (target 1.300)

The tries, read by the clock check on its extraction (r4, e5 and r6 by the
ECO stage's extraction, which is the same, at its end):

=======  ================================================  ========  ========  ========
Run      Balance after the tree                            Span      Mean      Latest
=======  ================================================  ========  ========  ========
full-30  estimates at the tree and route stages            0.225 ns  1.278 ns  1.412 ns
r2       both, then new ECO pads on the extraction         0.164 ns  1.455 ns  1.540 ns
r3       tree stage only, then one new ECO pad             0.177 ns  1.302 ns  1.399 ns
r4       r3, an ECO pad taken out and new pads, one round  0.228 ns            1.436 ns
e5       r3, pad out in round 1, new pads in rounds 2, 3   0.251 ns            1.516 ns
r5       r3, the latest branch's pad resized (buf_8)       0.188 ns  1.292 ns  1.378 ns
r6       r5 with one middle root, then new ECO pads        0.186 ns            1.468 ns
r7       r6, ECO balance by pad sizes alone                0.189 ns  1.289 ns  1.408 ns
Target                                                     0.20 ns   1.3 ns
=======  ================================================  ========  ========  ========

New pads on the routed layout were timed too early: a pad splits a net, and
the split net has no extracted wire until the round is routed, so the
balance's guard against passing the latest register held on figures that the
next extraction did not (r2, r4, e5, r6). A new size keeps the nets, and the
extraction still holds for the timing that judges it. R5 met both targets
but its trunk drove nine loads against the fanout limit of 8 (the clock
check's ``clock_fanout`` item failed), because the middle column's registers
took two roots; one root (r6) changed the tree, and its new ECO pads
overshot. The ECO stage of r7 resized five pads in its first round (two on
the earliest registers' paths to ``sg13g2_buf_2`` and ``sg13g2_buf_1``,
three on the latest's to ``sg13g2_buf_8``) and one in its second::

    Core clock registers on the extraction before the ECO: 1.1694 to 1.4147 ns, span 0.2453 ns (aim 0.170)
    Core clock registers on the extraction after round 1: 1.2141 to 1.4044 ns, span 0.1903 ns
    Core clock registers on the extraction after round 3: 1.2208 to 1.4138 ns, span 0.1930 ns

The release runs read the tree on the sign-off's parasitics, and the clock
check's extraction of the same layout comes within 3 ps of it on every
branch (``make clock-record``, mean difference +0.4 ps):

====================================  ====================  ====================  ===============
Core clock at slow                    Release (rel-30a)     First pass (full-30)  Target
====================================  ====================  ====================  ===============
Registers' mean arrival, sign-off     1.290 ns              1.280 ns              1.3 ns
Register span, sign-off               0.191 ns              0.222 ns              0.20 ns
Registers' mean arrival, clock check  1.289 ns (extracted)  1.263 ns (estimated)  1.3 ns
Register span, clock check            0.189 ns (extracted)  0.171 ns (estimated)  0.20 ns
SRAM lead, sign-off parasitics        0.327 to 0.401 ns     0.330 to 0.423 ns     0.25 to 0.45 ns
Port register skew (sign-off)         0.081 ns              0.080 ns              0.5 ns
Clock slew (sign-off, typical)        93.9 ps               95.8 ps               150 ps
====================================  ====================  ====================  ===============

The latest register is now a capture register of history bank 2 (1.406 ns,
through the pads of the channel branch), and the earliest one of the east
side's gated registers (1.215 ns). The sign-off measures the clock slew at
the typical corner, in both modes (93.9 ps at ``u_fft.u_stage5.out_i[7]``,
none of 5,536 clock pins over 150 ps); its electrical check finds no pin over
its slew limit at any corner in either mode.

Hold aim (R3-3)
---------------

Hold repair reached the ECO stage's aim of 0.10 ns on the release layout
(+0.101 ns at fast in both modes), so the delay cell that the ECO stage now
puts in front of a pin left under the aim was not needed.
The sign-off reads +0.087 ns at fast in both modes, 13 ps under the aim
(release 2.0 +0.100 ns, the first pass +0.096 ns). The endpoint is the scan
input of ``u_fft.u_twiddle2.real_high_q[14]``, whose scan neighbour is
``u_fft.u_stage5.u_delay.g_word[0].word_q[0]``: the launch clock passes the
resized pad ``clock_pad76166`` (``sg13g2_buf_8``) and a clock gate, the
capture clock the resized pad ``clock_pad76158`` (``sg13g2_buf_8``) and the
pads of the east tile 2. The ECO stage read every hold endpoint at or above
its aim on its own extraction (+0.101 ns), so it changed nothing there, and
the sign-off reads this path 14 ps lower. The sign-off's hold check, with
its 50 ps of uncertainty, passes; the aim is not reached on the release
layout and stays open. The five worst hold paths at fast are scan inputs or
FFT stage 5 registers (+0.087 to +0.099 ns, runs/release_3_0_first_cut_worst_paths.txt).

Static drop (R3-4)
------------------

The rows from the history column's east edge (x 610.08 um) to the strap
pair in the gap east of the north pocket (x 786.80 and 793.80 um) are fed
from that pair alone, over about 177 um of Metal1 rail, since the pair over
the column's edge ends 1.74 um short of them. The sign-off's static drop at
the sustained workload (typical corner, 71.19 mW) and its largest Metal1
rail currents (from its current report) on the release layout:

================================  ====================================  ============  ======
Figure (rel-30a)                  Release                               First pass    Limit
================================  ====================================  ============  ======
Drop on VDD                       1.33% (16.0 mV at 615.0, 589.8 um)    1.42%         2%
Drop on VSS                       1.40% (16.8 mV at 619.7, 1,175.2 um)  1.63%         2%
Largest Metal1 rail current, VDD  366 uA (83%) at 784.8, 1,156.7 um     376 uA (85%)  440 uA
Largest Metal1 rail current, VSS  336 uA (76%) at 793.3, 1,168.0 um     338 uA (77%)  440 uA
================================  ====================================  ============  ======

The margins are 0.67 and 0.60 points of the 2% drop limit and 17% and 24%
of the Metal1 current limit, both worst in the rows between the column and
the gap pair, the north pocket's pin rows among them. A second feed of those
rows was not tried (the floorplan document, section Power grid of release
3.0, gives the reason).

Sign-off of the release
-----------------------

Rel-30x, the first release run, on the layout's commit 5e291cc, ended
``pfb`` SIGNOFF FAIL on two of 35 faults, whose checks caught the fault but
no longer printed the expected message on the new layout: the clock check
stopped when its extraction refused the damaged layout (``clock_sink``),
and the view netlist fault named a cell of the old netlist
(``view_netlist_swap``). Commit a266c82 made the check fail the refused
extraction and read its other items on the estimates, and the fault's
message name no cell; neither file is an input of the layout, whose sums
did not change.

Rel-30a and rel-30b, ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from
two clean clones of a266c82 with empty build folders, each ended SIGNOFF
PASS on both levels at the release bars, with the project's own checks
passing, in 65 minutes each. The sign-off's summary of ``pfb`` in rel-30a,
and its last line for ``pfb_t3``::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  frozen       2 of 2 items passed, 233 s
    PASS  clocks       16 of 16 items passed, 375 s
    PASS  power        4 of 4 items passed, 504 s
    PASS  drc          3 of 3 items passed, 690 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  lvs          11 of 11 items passed, 873 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  faults       35 of 35 items passed, 523 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb: 33 passed; not applicable: levels
    SIGNOFF PASS pfb_t3: 33 passed; not applicable: levels

``[frozen]`` held release 3.0's ports and pin order to release 2.0 rebuilt
from its commit, and ``pfb_t3``'s build equalled the nine sums of its
release 1.0 in both runs (``check-release-sums``). The sign-off notes what it
leaves out: the kit's extra rules and density at the release bars (run by
the release checks below), glitch power, and 583 of 19,108 compare points of
its RTL check, which rest on 20,000 random cycles.

============  ==============================================  ====================================
Mode, corner  Setup                                           Hold
============  ==============================================  ====================================
func slow     +0.274 ns (FFT twiddle 2 output register)       +0.312 ns
func typ      +1.471 ns                                       +0.172 ns
func fast     +1.694 ns                                       +0.087 ns (scan input, see Hold aim)
shift slow    +5.300 ns (``core_rst_n`` to its synchronizer)  +0.312 ns
shift typ     +5.953 ns                                       +0.172 ns
shift fast    +6.330 ns                                       +0.087 ns
============  ==============================================  ====================================

The 20 worst setup paths at slow in ``func`` on the sign-off's parasitics
(``make timing-record RECORD_STAGE=signoff``) are FFT twiddle and stage
registers from +0.273 ns; 12 endpoints lie below 5% of the period
(0.312 ns) and none fails. runs/release_3_0_first_cut_worst_paths.txt lists the paths
that the sign-off reports for each mode, corner and check (scripts/worst_paths.py).

============================  ===================  ===================
SRAM paths at slow, sign-off  Read                 Input
============================  ===================  ===================
History banks 0 to 7          +0.308 to +0.464 ns  +1.398 to +2.400 ns
Coefficient banks 0 and 1     +0.510, +0.508 ns    +2.331, +1.614 ns
============================  ===================  ===================

==================================  =====================  =====================
Figure (sign-off)                   Release 3.0 (rel-30a)  Release 2.0 (rel-20a)
==================================  =====================  =====================
Synthesized cells                   32,775                 32,775
Placed cells (fill aside)           46,451                 n/r
Cell area                           732,938 um2            707,696 um2
Utilization of the core (sign-off)  72.2%                  n/r
Wire                                2.62 m                 n/r
Power, typical, sustained workload  71.19 mW               70.05 mW
DRC, LVS, antennas                  0, clean, 0            0, clean, 0
Faults caught                       35 of 35               34 of 34
==================================  =====================  =====================

The port paths against release 2.0 (runs/release_3_0_first_cut_ports.rst, by group,
mode, corner and check, and every path that lost slack in
runs/release_3_0_first_cut_ports_worse.txt) are all positive: 2,595 of 4,908 paths lost
slack. The largest losses are ``scan_out[6]`` in ``shift`` (0.96 ns of a
23 ns margin), ``chan_input[4]`` hold at slow (0.71 ns, +0.416 ns left) and
``ddc_q[6]`` setup at slow (0.33 ns, +1.648 ns left). The ``chan_*`` outputs
gain 0.86 ns of setup at slow, since their registers now stand within 96 um
of the pins. ``pass_in_*`` hold at fast falls from +0.115 to +0.099 ns.
The port register check (``make check-port-registers``) reads every port
register within its reach: ``ddc_*`` 631 to 682 um through the lane across
the column (reach 850 um), ``reg_rdata`` 153 um, ``pass_*`` 107 um,
``chan_*`` 96 um.

Release checks (checks-36)
--------------------------

``make release-checks THREADS=2`` ran on r7's build, whose sums equal the
release's:

=============================================  ============================================================================
Check (checks-36, r7's build)                  Result
=============================================  ============================================================================
Power at 160 MHz, typical / slow / fast        71.19 / 59.37 / 88.38 mW (goal 73.0 mW at typical)
Static drop, VDD / VSS, typical                1.33 / 1.40%
Static drop, VDD / VSS, slow                   1.37 / 1.51%
Static drop, VDD / VSS, fast                   1.33 / 1.37%
Density (the kit's rules on the unfilled GDS)  11 rules fail, all in signoff/pending (checks-36b: OPEN)
The kit's extra DRC rules                      no marker (59 min)
Stricter antenna deck                          31 rules, no marker (13 min)
Glitch power                                   not run: the sign-off's activity comes from a simulation without cell delays
=============================================  ============================================================================

The power runs read the sustained workload's activity of the sign-off's
bench, counted from 51,513 to 102,706 ns. The clock tree takes 9.61 mW at
the typical corner (the first pass: 9.72 mW), the SRAMs
12.44 mW.

The density run of checks-36 ended SIGNOFF FAIL, because two rules that
failed on release 2.0 now pass (AFil.g: Activ at 35.1% of the die against
35%; M1Fil.h: Metal1 at 29.9% in its emptiest 800 um window against 25%),
and the sign-off asks that their pending rows be removed. With those rows
removed and the other eleven at this layout's figures (commit 2b61a38),
``make density`` again (checks-36b) ended with every failure pending::

    OPEN  drc          3 of 14 items passed, 1575 s
    SIGNOFF PARTIAL pfb_density (not signed off): 0 passed; open: drc

============  ===========  =====================
Layer         Density      Least in an 800 um
                           window
============  ===========  =====================
Activ         35.1%
Metal1        31.6%        29.9%
Metal2        19.3%        10.7%
Metal3        22.3%        14.5%
Metal4        22.2%        9.8%
Metal5        10.8%        5.8%
TopMetal1     3.3%
TopMetal2     0.0%
============  ===========  =====================

Views
-----

``make views`` built the abstract, Liberty at the three corners, the pin
order, the SDC of ``func`` and ``shift``, both netlists and the SPEF of each
corner from the release layout, and its checks passed on each (run r7, and
again as ``rebuilt`` in rel-30a and rel-30b). The abstract is 1,603.20 x
1,247.40 um with 420 pins, 418 signal pins, and VDD and VSS with 9 TopMetal1
straps each, every pin in the layout's place. The timing models' 1 ps rule,
which the four-tap level reports and does not require, finds 186 arcs that
differ from sign-off by 1 ps or more with less than 1 ps of their tolerance
to spare, all at the slow corner: 174 ``pass_in_*`` hold and setup arcs, 6
``ddc_*`` hold arcs, 5 ``scan_in`` hold arcs and the ``core_clk`` minimum
insertion (differences +1.00 to +1.04 ps, spare 0.27 to 0.34 ps).
runs/release_3_0_first_cut_model_arcs.txt lists each with its figures. Release 2.0
had four such arcs (``pass_out_data`` clock to output, 0.76 to 1.00 ps to
spare).

Sums and rebuild
----------------

flow/release_3_0.sha256 (``make release-sums``, scripts/release_sums.sh)
holds the sums of rel-30a's build: the final DEF and netlist, the
synthesized netlist, the scan order, the views with the SPEF of each corner
and the GDS by its sum without writing times. Rel-30b's build and r7's had
the same 17 sums. ``make release-3.0`` rebuilds release 3.0 from a266c82
and checks them, and ``make signoff-3.0`` signs the rebuild off by its own
configuration at the release bars. Relchk-30 ran ``make signoff-3.0`` into
an empty build folder from commit 4ecebf3: the rebuild matched all 17 sums,
and the sign-off of the rebuild by its own configuration ended SIGNOFF PASS
(32 passed; ``lock`` and ``levels`` not applicable in the rebuilt tree) with
its own checks passing, in 33 minutes.
