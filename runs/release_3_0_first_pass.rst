First full pass of release 3.0
==============================

The chosen floorplan of the trials (runs/release_3_0_trials.rst) was taken
through the clock tree, routing, the ECO stage and the GDS, and signed off
whole. Release 3.0 is in preparation and not released; release 2.0 stays the
current release.

Runs
----

==========  =======  ==============================================================
Run         Commit   What
==========  =======  ==============================================================
pass-30a    15a4a22  the chosen floorplan with release 2.0's clock tree (the east
                     side as two halves), to the ECO stage and the clock check
tiles-3x3,  (work)   the same layout with the east side's roots in 3 x 3, 3 x 4
tiles-3x4,           and 4 x 3 tiles, to the ECO stage, clock and floorplan checks
tiles-4x3
full-30     e1b8ee7  ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``: both
                     levels from main's sources to GDS, views, each level's whole
                     sign-off run and the project's own checks
full-31     e980415  ``make signoff-level`` of ``pfb`` and of ``pfb_t3``, side by
                     side at 7 threads each, on the same layout with the stale
                     view removed from the build folder
so-20       cdb66f7  ``make signoff-2.0``: release 2.0 rebuilt from its commit and
                     signed off by its own configuration at the release bars
relchk      4853258  ``make release-2.0 release-t3-1.0`` into an empty build
                     folder: both releases rebuilt from their commits, every sum
                     of flow/release_2_0.sha256 and flow/release_t3_1_0.sha256
                     matched (GDS by the sum without writing times), in 9 minutes
==========  =======  ==============================================================

Pass-30a missed both clock targets at the clock check: the registers' mean
arrival was 1.396 ns (target 1.3) and their span 0.264 ns (target 0.20). The
logic east of the corridor now spans 864 x 1,225 um, and each half's root drove
a tree over 400 x 600 um whose free registers of the south half came last
(1.526 ns, the FFT's first stage pointers). With a root in each of 4 x 3 tiles
(commit db7bfb0) the check read 1.263 ns and 0.171 ns; 3 x 3 tiles gave
1.296 and 0.196 ns, 3 x 4 tiles 1.374 ns.

Full-30 ended SIGNOFF FAIL on ``pfb`` for one item alone: ``rebuilt`` found a
third built SDC view, ``pfb_func_140.sdc``, which release 2.0's view build had
left in the build folder and which the current flow no longer writes. Every
other check passed (31 of 32, ``levels`` and ``record`` not applicable, the
run writing the record). ``pfb_t3``'s whole run did not start, because the
sign-off refuses to write the record at the release bars; its build equalled
the nine sums of its release 1.0. With the stale file removed, full-31 ended
SIGNOFF PASS on both levels: ``pfb`` 33 passed (rebuilt views, ``[frozen]``
2 of 2, faults 16 of 16, record 21 of 21), ``pfb_t3`` 33 passed at the release
bars (``[frozen]`` 4 of 4, faults 38 of 38), and the project's own checks
passed on both, ``pfb_t3``'s release sums among them. Full-31 read the same
figures as full-30.

Sign-off of the four-tap layout (full-30)
-----------------------------------------

=====================  ==============================  ==============================
Mode, corner           Setup                           Hold
=====================  ==============================  ==============================
func slow              +0.311 ns (FFT stage 1 read     +0.319 ns
                       pointer to a delay-line word)
func typ               +1.471 ns                       +0.181 ns
func fast              +1.699 ns                       +0.096 ns (``access_wdata`` to
                                                       a MAC output's scan input)
shift slow             +5.329 ns (``core_rst_n`` to    +0.319 ns
                       the synchronizer)
shift typ              +5.967 ns                       +0.181 ns
shift fast             +6.337 ns                       +0.096 ns
=====================  ==============================  ==============================

Release 2.0 read +0.280 ns and +0.100 ns. At the slow corner on the
sign-off's parasitics (``make timing-record RECORD_STAGE=signoff``) no
endpoint of the core clock is below 0.30 ns and 608 lie between 0.30 and
0.50 ns. The first FFT stage's delay-line words are the largest class near
the worst: 377 of their 1,204 endpoints lie below 0.625 ns.

=================================  ===============  ===============
SRAM paths at slow, sign-off        Read            Input
=================================  ===============  ===============
History banks 0 to 7                +0.372 to       +1.373 to
                                    +0.456 ns       +2.288 ns
Coefficient banks 0 and 1           +0.563,         +1.924,
                                    +0.573 ns       +1.132 ns
=================================  ===============  ===============

The gate enables keep at least +0.740 ns and the register read path
+0.920 ns.

Clock tree
----------

=====================================  ===================  ==========
Core clock at slow                     Figure               Target
=====================================  ===================  ==========
Registers' mean arrival, sign-off      1.280 ns             1.3 ns
Register span, sign-off parasitics     0.222 ns             0.20 ns
Registers' mean arrival, clock check   1.263 ns             1.3 ns
Register span, clock check             0.171 ns             0.20 ns
SRAM lead, sign-off parasitics         0.330 to 0.423 ns    0.25 to
                                                            0.45 ns
SRAM lead, clock check                 0.310 to 0.408 ns
Hold cells in front of SRAM inputs     49, none on a net
                                       that feeds other
                                       logic
Port register skew (sign-off)          0.080 ns             0.5 ns
Clock slew (sign-off, typical)         96 ps                150 ps
=====================================  ===================  ==========

The clock check passes its span and insertion items, but the registers span
0.222 ns on the sign-off's parasitics, 22 ps over the 0.20 ns target. Split
by trunk branch (``scripts/clock_record.py``), the branch that feeds the
north-east tiles reads 53 to 55 ps later on the extraction than on the
check's estimate, through its trunk repeater, and its latest sinks are
coefficient bank 1's capture registers behind their clock gate (1.415 ns);
the corridor and the south-west tiles read 18 to 35 ps earlier (from
1.193 ns). This is open.

Two tries on the same floorplan, each taken to GDS and read on the
sign-off's parasitics (``--only parasitics`` and ``make timing-record
RECORD_STAGE=signoff``), did not close it. With the trunk split every 700 um
instead of 1,250 um (reach-700) every long branch got a repeater more:
the span fell to 0.165 ns, but the mean arrival rose to 1.379 ns, over the
1.3 ns target, and the clock check read 1.365 ns. With the balancing's skew
aim at 0.07 ns instead of 0.10 ns (aim-0.07) the pads added more than they
evened out: 1.414 ns and 0.232 ns. Neither was kept.

Port paths against release 2.0
------------------------------

``make ports-2.0`` compares every port path of full-30 with release 2.0's own
sign-off run so-20, both at 6.25 ns (runs/release_3_0_first_ports.rst,
runs/release_3_0_first_ports_worse.txt). Every port path keeps positive slack.
2,490 of 4,908 port paths lost some; the largest setup loss of a functional
path is 0.461 ns at ``ddc_input[3]`` (group worst +1.653 ns) and the largest
hold loss 0.698 ns at ``chan_input[4]`` (+0.505 ns left, group worst
+0.448 ns). The ``chan_*`` outputs, whose registers now sit by their pins,
gained 0.879 ns of setup at slow (+1.329 to +2.208 ns).

=========================  ============  ============  =============
Port register distance     Release 2.0   Full-30       Reach
=========================  ============  ============  =============
``chan_*``                 1,018.7 um    92.2 um       250 um
``reg_rdata``              561.8 um      162.6 um      250 um
``ddc_*``                  919.3 um      679.4 um      850 um
``pass_*``                 83.7 um       83.7 um       250 um
=========================  ============  ============  =============

Power, drop, cells and routing
------------------------------

==============================================  ====================  =============
Figure                                          Full-30               Release 2.0
==============================================  ====================  =============
Power, sustained workload, typical, 160 MHz     71.38 mW (goal 73.0)  70.05 mW
Static drop, VDD                                1.42% (17.0 mV)       0.89%
Static drop, VSS                                1.63% (19.6 mV)       0.86%
Cells of the synthesized netlist                32,775                32,775
Cells placed, fill aside                        46,108                43,145
Cell area (sign-off)                            734,270 um2           707,696 um2
Wire length (sign-off)                          2.625 m               2.573 m
Die                                             1,603.20 x 1,247.40   1,997.76 x
                                                um, 1,999,832 um2     1,247.40 um
==============================================  ====================  =============

The worst drop on both rails lies at the west end of the rows east of the
column (x 611 to 617 um), which the strap pair in the gap east of the north
pocket feeds from one side over about 177 um. Power at the slow and fast
corners and glitch power were not run.

Placed densities (place stage): channels 30.8%, between the column and the
corridor 36.9%, corridor 23.3%, east of the corridor 67.0%, coefficient
channel 30.3%.

The route stage's global route, after the clock tree, left 37 tracks of
overflow (27 on Metal2, 10 on Metal4), tightest in the north pocket (x 648 to
677 um, y 1,166 to 1,195 um, 108% of what detailed routing can fill); at the
placement it had been 2 tracks. Detailed routing went from 15,978 violations
after its first pass to none in three more. The ECO stage added 128 cells,
resized 22 and moved 40 in two rounds; one hold endpoint stayed 1 ps under its
0.10 ns aim (sign-off +0.096 ns). DRC (kit's deck, extra rules not run), LVS
and antennas passed; the stricter antenna deck and the density rules were not
run on this layout.

Spares: 25 clusters of 17 cells, all free; the farthest row point lies
250.6 um from a cluster (270 um allowed). ``[frozen]`` passed ``ports`` and
``pin_order`` against release 2.0 rebuilt from its commit, and its fault
``swapped_south_pins`` was caught.

.. image:: release_3_0_first_layout.png
   :width: 600
   :alt: The routed four-tap layout of full-30 in 1,603.20 x 1,247.40 um

.. image:: release_3_0_first_spares.png
   :width: 600
   :alt: The same layout with its 25 spare clusters marked
