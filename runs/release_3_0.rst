Release 3.0: the release layout in 2.00 mm2
============================================

Release 3.0 of ``pfb`` is the layout of commit 8fb46f3: release 2.0's
function at 6.25 ns in 1,603.20 x 1,247.40 um. It replaces the first cut of
release 3.0 (commit a266c82, runs/release_3_0_first_cut.rst), whose route
stage's global route kept 2 tracks of overflow before detailed routing and
whose hold at the fast corner stayed 13 ps under the aim. Against the first
cut it changes the TopMetal1 strap pitch and the via stacks under the
straps, routes the clock trunk's wires at twice the width and spacing, and
times and extracts the ECO stage's rounds as sign-off does. The RTL is that
of the freeze at commit 3a1ff9a. The figures below come from the release
run rel-30e, ``make signoff SIGNOFF_FLAGS=--release`` at 7 threads from a
clean clone of 8fb46f3 with an empty build folder, and from the release
checks on the same layout (checks-37). The release run rel-30f rebuilt the
layout from a second clean clone with the same sums.

.. image:: release_3_0_layout.png
   :width: 700
   :alt: The routed four-tap layout of release 3.0: the history column on the
         west edge, the corridor and its pockets beside it, the coefficient
         pair on the north edge, the port register fences, and the TopMetal1
         straps every 180.12 um with one pair 1 um east of the pockets

Runs
----

==========  =======  ==============================================================
Run         Commit   What
==========  =======  ==============================================================
s1 to s3    (work)   the first cut's tree stage layout and two probes of it, the
                     route stage's global route alone
f1 to f4    (work)   floorplan and power grid variants to the tree stage, then
                     the route stage's global route alone
k1 to k6    (work)   f4 to GDS with the ECO stage's rounds timed on their own
                     extraction, then clock balance variants
k7          (work)   k6 with the trunk's wires at twice the width and spacing
so-k7       (work)   sign-off of k7's layout, timing, clock and layout groups
k8          ee521bf  k7 with the ECO stage and the clock check extracting as
                     sign-off does
rel-30c,    04782a0  k8 with views, the release runs' command from clean clones,
rel-30d              stopped after ``pfb``'s SIGNOFF FAIL (below)
q1 to q7    (work)   the strap pair clear of the pockets: pitch, clearance,
                     thinned cells and cuts across each strap, to GDS
r37         2c31201  q6 (1.0 um, five cuts) to GDS and views; its own checks and
                     sign-off groups (so-r37), glitch power (glitch-37)
checks-37   8fb46f3  the release checks on r37's build
relchk-31   1ebc17b  ``make signoff-3.0 THREADS=7`` into an empty build folder
rel-30e,    8fb46f3  ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from a
rel-30f              clean clone each, with an empty build folder
==========  =======  ==============================================================

The work runs were built at 7 threads in scratch clones, each with the flow
of its row. R37's flow is that of commit 8fb46f3, and its final DEF,
netlists and GDS have the sums of rel-30e and rel-30f.

Overflow after the clock tree (R3-1)
------------------------------------

The first cut's route stage read 2 tracks of overflow, Metal2 and Metal4,
in one gcell (x 792.0 to 799.2 um, y 1,087.2 to 1,094.4 um) beside
coefficient bank 1's north-west corner. The coefficient pair's read data and
their logic lie on both sides of bank 1, and every wire between the two
crosses bank 1's latitude in the 22 um gap west of the pair or the 18 um gap
at the core's east edge (196 and 52 nets on the first cut at y 1,064 um).
The strap pair of the corridor's east side stood in the west gap, 4.3 um
from the pair (x 786.80 to 796.80 um), and its via stacks from Metal1 to
TopMetal1 take the Metal2 to Metal5 tracks under each strap, so the gcell
beside the corner kept 11 tracks for 12 wires.

The tries, each read by the route stage's global route on the tree stage's
layout (s, f and q runs), or in the route stage of a whole run:

=====  ==========================================================  ==========
Run    Change                                                      Overflow
=====  ==========================================================  ==========
s1     the first cut (its tree stage layout)                       2 tracks
s2     the pair's via stacks taken out beside bank 1 (a probe:     1
       the rails there lose their feed)
s3     the pair's via stacks taken out over the whole height       1
       (a probe)
f1     the coefficient pair 3.84 um further east                   19, east
                                                                   gap
f2     the pair 1.92 um further east, no cells in the west mouth   18, east
                                                                   gap
f3     no cells in the west mouth                                  2
f4     pitch 180.12 um, the pair's VDD strap centre 0.92 um east   0
       of the pockets (k1 to k8, rel-30c)
q1     pitch 182.40 um, the pair clear of the pockets              18, east
                                                                   gap
q2     pitch 180.12 um, the pair's VDD strap 1.0 um from the       2, Metal4
       pockets
q3     the same, 0.5 um                                            23, east
                                                                   gap
q4     q2 and q3 with the east side of the corridor thinned        28 and 38
       to 10% over its whole height
q5     q2 and q3 with four cuts across each strap                  0 and 0
q6     q2 with five cuts across each strap (the release)           0
q7     q3 with five cuts                                           1
=====  ==========================================================  ==========

Both probes (s2, s3) cleared the corner gcell, which pointed at the via
stacks. Moving the coefficient pair east took tracks from the east gap,
which then overflowed along bank 1's whole height, and keeping cells out of
the mouth, or thinning the column, changed nothing or made it worse. V4's
layout read no overflow, but its VDD strap covered the pockets' last
0.58 um, which the floorplan check's ``corridor_straps`` item fails; the
release runs rel-30c and rel-30d found it (below). Clear of the pockets
(q1 to q3), the pair's stacks took tracks in other saturated gcells of its
column, 2 to 23 tracks as the placement came out. The vias from Metal1 to
TopMetal1 then took fewer cuts across each strap: four or five instead of
seven leave one or two more vertical tracks under every strap on Metal2 and
Metal4 (the global route's Metal2 to Metal5 resources rose by 4,700 to 7,800
tracks), and q5 and q6 read no overflow. Four cuts left 1.95% of drop on VSS
at the typical corner against the limit of 2%; five left 1.58% (below). The
release takes five (``pdn_top_via_columns``), with the pair's VDD strap
1.0 um from the pockets (``pdn_top_clearance_east``, pitch 180.12 um). Its
route stage, in r37, rel-30e and rel-30f::

    [INFO GRT-0096] Final congestion report:
    Total          1383955        376770           27.22%             0 /  0 /  0

=========================================  ===========  ===========  ===========
Global route overflow (tracks)              First pass   First cut    Release
=========================================  ===========  ===========  ===========
Route stage, after the tree                 37           2            0
Congestion map of the tree stage's          28           1            1
layout (``flow/congestion.tcl``)
=========================================  ===========  ===========  ===========

The congestion map's own global route, at one thread and without the route
stage's diodes, ends with one track over the adjusted capacity of one gcell
edge and no gcell layer over its capacity. The detailed router of every run
ended with no violation.

.. image:: release_3_0_tree_congestion.png
   :width: 600
   :alt: Congestion of the release layout's tree stage on its global routes:
         the coefficient pair's west mouth dense but within capacity

Hold and the ECO stage's timing (R3-3)
--------------------------------------

The first cut's ECO stage read +0.101 ns of hold at the fast corner after
its last round, where sign-off read +0.087 ns. A fresh session on the first
cut's ECO database, extracted as the ECO stage extracts, read +0.087 ns on
that path too, so the ECO stage itself had timed the layout on other
parasitics. Each round read its new extraction with ``read_spef -name``
under the name that its scenes already time, and a SPEF read again so
leaves the scenes on the parasitics that they had: three times the
capacitance, read again under the same name, moved no arrival, and read
under a new name with the scenes defined again, it did. Every round after
the first had therefore been timed on the route stage's extraction. Each
extraction now takes a name of its own and the scenes are defined again on
it (``eco_retime_rounds``; the derivative keeps its release's flow, and its
build still has the sums of its release 1.0).

Timed so, the ECO stage found 17 hold misses after its first round on k1's
layout that it had not seen before. The trunk's wide wires (below) then
brought a second difference: the layout tool's extraction reads them with
0.67 to 0.84 times sign-off's resistance, and on k7 the ECO stage read
+0.103 ns of hold on a path where sign-off read +0.077 ns, all of it in the
wire ahead of one trunk pad (0.175 against 0.208 ns). The ECO stage and the
clock check now have OpenROAD extract the routed layout from a DEF, as
sign-off does (``flow_extraction signoff``). On the release layout the ECO
stage read +0.101 ns at fast after its rounds, with 87 hold cells added, and
sign-off reads +0.101 ns in both modes (FFT stage 1 delay-line registers,
runs/release_3_0_worst_paths.txt). The aim of 0.10 ns is reached.

Clock span, mean and lead (R3-2)
--------------------------------

With each round timed on its own extraction, the first cut's balance by pad
sizes no longer closed the span on the new strap pitch's layout: the latest
registers, the coefficient banks' capture registers, hung on a trunk net of
1.85 mm at the least Metal4 and Metal5 width, whose pad took 0.28 ns, most
of it in the wire ahead of the pad, and was already the strongest cell.

======  ===========================================================  ========  ========
Run     Balance (clock check on the extraction of its run)           Span      Mean
======  ===========================================================  ========  ========
k1      pads, each round timed on its own extraction                 0.225 ns  1.288 ns
k3      k1 with gate buffers resized too, and ties broken by the     0.181 ns  1.317 ns
        registers' overrun (one SRAM lead 0.474 ns)
k5      k3 held to the mean target and lead window, leaf drivers     0.211 ns  1.292 ns
        resized too
k7      pads alone, held to the mean and lead, trunk wires at twice  0.171 ns  1.298 ns
        the width (the layout tool's extraction)
so-k7   k7 on sign-off's parasitics                                  0.181 ns  1.308 ns
k8      k7, ECO stage and clock check extracting as sign-off does    0.197 ns  1.299 ns
r37     the release layout                                           0.197 ns  1.299 ns
Target                                                               0.20 ns   1.3 ns
======  ===========================================================  ========  ========

The gate buffers and leaf drivers were tried and left out: they reached the
span only by raising the mean and one SRAM's lead over their limits, and
without them the span closes. The balance now takes no size that puts the
mean over its target or a lead outside its window where it was inside, and
logs every size that it tries. On the release layout it resized four pads
in its first round, one on the north-east tiles' trunk to ``sg13g2_buf_8``
and three on the earliest registers' trunks to ``sg13g2_buf_2`` and
``sg13g2_buf_1``::

    Core clock registers on the extraction before the ECO: 1.1674 to 1.4372 ns, span 0.2698 ns (aim 0.170)
    Core clock registers on the extraction after round 1: 1.1934 to 1.3908 ns, span 0.1973 ns

The clock check extracts as sign-off does and reads the same figures:

====================================  ====================  ====================  ===============
Core clock at slow                    Release (rel-30e)     First cut (rel-30a)   Target
====================================  ====================  ====================  ===============
Registers' mean arrival, sign-off     1.299 ns              1.290 ns              1.3 ns
Register span, sign-off               0.197 ns              0.191 ns              0.20 ns
Registers' mean arrival, clock check  1.299 ns              1.289 ns              1.3 ns
Register span, clock check            0.197 ns              0.189 ns              0.20 ns
SRAM lead                             0.335 to 0.397 ns     0.327 to 0.401 ns     0.25 to 0.45 ns
Port register skew (sign-off)         0.080 ns              0.081 ns              0.5 ns
Clock slew (sign-off, typical)        53.0 ps               93.9 ps               150 ps
====================================  ====================  ====================  ===============

The span, 3 ps under its target, and the mean, 1 ps under its own, have
little margin. The latest registers are coefficient bank 1's capture
registers (1.391 ns) and the earliest FFT stage 1 delay-line registers
behind their gates (1.193 ns). The wide trunk lowered the largest clock
slew from 93.9 to 53.0 ps.

Static drop and rail current (R3-4)
-----------------------------------

The new pitch moves every strap, and the pair east of the corridor now
stands 1 um from the pockets. The rows from the history column's east edge
to that pair are still fed from that pair alone, over 170.0 um (VDD) and
177.0 um (VSS) of Metal1 rail against 176.7 and 183.7 um on the first cut,
and the rows east of the last pair from it alone over 83.1 um. Each via
stack from Metal1 to TopMetal1 takes five cuts across its strap, 17.3 ohm
against 12.8 ohm with seven. The sign-off's static drop at the sustained
workload and the largest current of one Metal1 rail segment in each run's
current report:

======================================  ======================  =======================  =======
Figure                                  Release (checks-37)     First cut (checks-36)    Limit
======================================  ======================  =======================  =======
Drop VDD / VSS, typical                 1.40 / 1.58%            1.33 / 1.40%             2%
Drop VDD / VSS, slow                    1.45 / 1.56%            1.37 / 1.51%             2%
Drop VDD / VSS, fast                    1.39 / 1.64%            1.33 / 1.37%             2%
Metal1 rail current VDD / VSS, typical  366 / 328 uA (83, 75%)  366 / 324 uA (83, 74%)   440 uA
Metal1 rail current VDD / VSS, slow     335 / 320 uA (76, 73%)  334 / 311 uA (76, 71%)   440 uA
Metal1 rail current VDD / VSS, fast     407 / 344 uA (93, 78%)  407 / 345 uA (93, 78%)   440 uA
======================================  ======================  =======================  =======

The worst drop lies at the west ends of the rows fed from the east pair
(VDD at x 611.5, y 559.8 um; VSS at x 613.4, y 1,153.2 um), and the largest
rail currents flow into that pair from the north pocket's rows (x 755 to
785 um, y 1,157 to 1,198 um). The first cut's columns are read the same way
from the release checks of its layout; its record gave 336 uA for VSS from
another reading. At the fast corner the largest VDD rail current keeps 7%
of its limit, as on the first cut. A second feed of those rows was not tried
(the floorplan document, section Power grid of release 3.0, gives the
reason).

Sign-off of the release
-----------------------

Rel-30c and rel-30d, the first release runs, on commit 04782a0, ended
``pfb`` SIGNOFF FAIL and were stopped: the floorplan check's
``corridor_straps`` item found the VDD strap of the corridor's east pair over
the pockets' last 0.58 um, and four faults whose clean copy runs that check
(``turned_macro``, ``pin_off_edge``, ``missing_spare_cluster``,
``broken_chain``) failed with it. Their layout was that of f4 and k8. The pitch rule
then kept the strap clear of the pockets (q1 to q7 above), and 8fb46f3 is
that layout's commit.

Rel-30e and rel-30f, ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from
two clean clones of 8fb46f3 with empty build folders, each ended SIGNOFF PASS
on both levels at the release bars, with the project's own checks passing,
in 56 minutes each. The sign-off's summary of ``pfb`` in rel-30e, and its
last line for ``pfb_t3``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  frozen       2 of 2 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 252 s
    PASS  power        4 of 4 items passed, 425 s
    PASS  lvs          11 of 11 items passed, 562 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  drc          3 of 3 items passed, 727 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  faults       35 of 35 items passed, 414 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb: 33 passed; not applicable: levels
    SIGNOFF PASS pfb_t3: 33 passed; not applicable: levels

``[frozen]`` held release 3.0's ports and pin order to release 2.0 rebuilt
from its commit, and ``pfb_t3``'s build equalled the nine sums of its
release 1.0 in both runs (``check-release-sums``). The sign-off notes what it
leaves out: the kit's extra rules and density at the release bars (run by
the release checks below), glitch power (measured below), and 583 of 19,108
compare points of its RTL check, which rest on 20,000 random cycles.

============  ==============================================  ====================================
Mode, corner  Setup                                           Hold
============  ==============================================  ====================================
func slow     +0.258 ns (FFT stage 5 output register)         +0.288 ns
func typ      +1.495 ns                                       +0.180 ns
func fast     +1.712 ns                                       +0.101 ns (FFT stage 1 delay line)
shift slow    +5.328 ns                                       +0.288 ns
shift typ     +5.954 ns                                       +0.180 ns
shift fast    +6.320 ns                                       +0.101 ns
============  ==============================================  ====================================

The 20 worst setup paths at slow in ``func`` on the sign-off's parasitics
(``make timing-record RECORD_STAGE=signoff``) are FFT stage and twiddle
registers and one history read from +0.258 ns; 10 endpoints lie below 5% of
the period (0.312 ns) and none fails. runs/release_3_0_worst_paths.txt lists
the paths that the sign-off reports for each mode, corner and check
(scripts/worst_paths.py).

============================  ===================  ===================
SRAM paths at slow, sign-off  Read                 Input
============================  ===================  ===================
History banks 0 to 7          +0.281 to +0.438 ns  +1.304 to +2.321 ns
Coefficient banks 0 and 1     +0.496, +0.501 ns    +1.642, +1.732 ns
============================  ===================  ===================

==================================  =====================  =====================
Figure (sign-off)                   Release 3.0 (rel-30e)  Release 2.0 (rel-20a)
==================================  =====================  =====================
Synthesized cells                   32,775                 32,775
Placed cells (fill aside)           46,206                 n/r
Cell area                           731,927 um2            707,696 um2
Utilization of the core (sign-off)  72.2%                  n/r
Wire                                2.61 m                 n/r
Power, typical, sustained workload  70.72 mW               70.05 mW
DRC, LVS, antennas                  0, clean, 0            0, clean, 0
Faults caught                       35 of 35               34 of 34
==================================  =====================  =====================

The port paths against release 2.0 (runs/release_3_0_ports.rst, by group,
mode, corner and check, from the sign-off runs rel-20a and rel-30e, and every
path that lost slack in runs/release_3_0_ports_worse.txt) are all positive,
at least +0.102 ns: 2,630 of 4,908 paths lost slack. The largest losses are
``scan_out[6]`` in ``shift`` (0.98 ns of a 23 ns margin), ``chan_input[4]``
hold at slow (0.68 ns, +0.520 ns left) and ``ddc_i[3]`` setup at slow
(0.39 ns, +1.548 ns left). The ``chan_*`` outputs gain 0.86 ns of setup at
slow, since their registers stand within 89 um of the pins. ``pass_in_*``
hold at fast falls from +0.115 to +0.108 ns. The port register check (``make
check-port-registers``) reads every port register within its reach:
``ddc_*`` 667 to 684 um through the lane across the column (reach 850 um),
``reg_rdata`` 150 um, ``pass_*`` 106 um, ``chan_*`` 89 um. The spare cells
keep 25 clusters of 17, all free, every row within 250.6 um of one (reach
270 um), and the GDS has no TopMetal2 shape.

Release checks (checks-37)
--------------------------

The release checks ran on r37's build, whose sums equal the release's, each
by its own make target (``make power-typical``, ``power-slow``,
``power-fast``, ``density``, ``extra-rules``, ``antenna-strict``) side by
side with the release runs, and ``scripts/check_run_reports.py`` and
``scripts/lyrdb_markers.py`` read their reports as ``make release-checks``
does (all PASS):

=============================================  ============================================================================
Check (checks-37, r37's build)                 Result
=============================================  ============================================================================
Power at 160 MHz, typical / slow / fast        70.72 / 59.00 / 87.82 mW (goal 73.0 mW at typical)
Static drop, VDD / VSS, typical                1.40 / 1.58%
Static drop, VDD / VSS, slow                   1.45 / 1.56%
Static drop, VDD / VSS, fast                   1.39 / 1.64%
Density (the kit's rules on the unfilled GDS)  11 rules fail, all in signoff/pending: OPEN, 3 of 14 items passed (52 min)
The kit's extra DRC rules                      no marker (59 min)
Stricter antenna deck                          31 rules, no marker (12 min)
Glitch power, typical                          +16.08 mW (25.3%) over the same workload without delays (glitch-37)
=============================================  ============================================================================

The power runs read the sustained workload's activity of the sign-off's
bench, counted from 51,513 to 102,706 ns. The clock tree takes 9.21 mW at
the typical corner (the first cut: 9.61 mW), the SRAMs 12.44 mW. The
density run read the eleven pending rules with the first cut's figures in
their rows; the rows now give this layout's (commit 9f7a71b):

============  ===========  =====================
Layer         Density      Least in an 800 um
                           window
============  ===========  =====================
Activ         35.1%
Metal1        31.7%        30.0%
Metal2        19.3%        10.6%
Metal3        22.4%        14.8%
Metal4        22.1%        9.7%
Metal5        10.8%        6.2%
TopMetal1     3.3%
TopMetal2     0.0%
============  ===========  =====================

Glitch power is recorded in runs/glitch_power_3_0.rst.

Sums and rebuild
----------------

flow/release_3_0.sha256 (``make release-sums``, scripts/release_sums.sh)
holds the sums of rel-30e's build: the final DEF and netlist, the
synthesized netlist, the scan order, the views with the SPEF of each corner
and the GDS by its sum without writing times. Rel-30f's build and r37's had
the same 17 sums. ``make release-3.0`` rebuilds release 3.0 from 8fb46f3
and checks them, and ``make signoff-3.0`` signs the rebuild off by its own
configuration at the release bars. Relchk-31 ran ``make signoff-3.0
THREADS=7`` into an empty build folder from commit 1ebc17b: the rebuild
matched all 17 sums, and the sign-off of the rebuild by its own
configuration ended SIGNOFF PASS (32 passed, ``lock`` and ``levels`` not
applicable in the rebuilt tree, 35 of 35 faults) with its own checks
passing, in 28 minutes.

Views
-----

``make views`` built the abstract, Liberty at the three corners, the pin
order, the SDC of ``func`` and ``shift``, both netlists and the SPEF of each
corner from the release layout, and its checks passed on each (run r37, and
again as ``rebuilt`` in rel-30e and rel-30f). The abstract is 1,603.20 x
1,247.40 um with 420 pins, 418 signal pins at their release 2.0 and first
cut positions, and VDD and VSS with 9 TopMetal1 straps each at the new
pitch (doc/pins.rst). The timing models' 1 ps rule, which the four-tap level
reports and does not require, finds 26 arcs that differ from sign-off by
1 ps or more with less than 1 ps of their tolerance to spare, all
``pass_out_data`` clock to output (rise, late) at the slow corner:
differences +2.37 to +2.55 ps against tolerances of 3.35 to 3.48 ps, 0.85
to 0.98 ps to spare (runs/release_3_0_model_arcs.txt). The first cut had
186 such arcs, on ``pass_in_*``, ``ddc_*``, ``scan_in`` and the clock's
minimum insertion, and release 2.0 four, on ``pass_out_data`` clock to
output (0.76 to 1.00 ps to spare).
