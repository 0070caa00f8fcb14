Release 2.0: the 160 MHz speed grade
====================================

Release 2.0 of ``pfb`` is the layout of commit cdb66f7: release 1.3's
function at 6.25 ns, in 1.3's outline and with its pins. It differs from the
first full pass (full-24, runs/speed_grade_first_pass.rst) only in the clock
tree, which the insertion margin asked for. The figures below come from the
record run full-27 on commit 7924baa, whose layout and views the release
commit holds unchanged, and from the checks of the finished layout that
``make release-checks`` runs (checks-27). The release runs rel-20a and
rel-20b rebuilt that layout from two clean clones of cdb66f7 with the same
sums.

.. image:: release_2_0_layout.png
   :width: 700
   :alt: The routed four-tap layout of release 2.0: the history column of
         eight 256x48 banks on the west edge, the coefficient banks north and
         south with their capture fences, the pass-through corridor with its
         pockets, and the TopMetal1 straps

Clock insertion
---------------

Full-24 read 1.299 ns of insertion at slow, 1 ps under the tree's target of
1.3 ns. The clock tree record (``make clock-record``, scripts/clock_record.py)
lists every register's arrival with the cells above it. On the first routes
of the clock tree stage, before any pad, the latest sinks were the 1,920
gated registers of the FFT delay lines in the middle north, at up to
1.277 ns, through the trunk pair, a repeater, the branch buffer, a gates
buffer, the clock gate, its buffer and two tree levels. The free roots of
the corridor, the east and the middle came at 0.71 to 0.96 ns, and the
balancing padded every one of them up to within 0.10 ns of that mark: the
corridor took five buffers, the other roots two or three. So the gated
branch of the middle north set the insertion, by the two cells (gate and
gate buffer) that a gated register has above it and a free one has not.

The change (5dd86b6, level setting ``cts_gate_taps ahead``) hangs clock
gates, their buffers and the SRAM clock pins on the wire that feeds each
branch buffer, which then drives the registers' roots alone. Three other
tries, each the flow of 5dd86b6 with the one change named below and on the
same placement, were read at the ECO stage, whose extraction follows the
sign-off's (about 5 ps above it):

==================================  =========  =========  =========  =========  =========
Figure (slow)                       full-24    ctree-a    ctree-b    ctree-c    ctree-d
==================================  =========  =========  =========  =========  =========
Latest sink, first routes (ns)      1.277      1.182      1.182      1.182      1.211
Insertion, extracted (ns)           1.305      1.240      1.318      1.363      1.289
Register span, extracted (ns)       0.154      0.139      0.251      0.147      0.239
Span, clock check after tree (ns)   0.174      0.185      0.173      0.196      0.219
Span, clock check, final (ns)       0.176      0.184      0.245      0.188      0.215
Setup at slow (ns)                  +0.308     +0.286     +0.215     +0.200     +0.204
Hold at fast (ns)                   +0.099     +0.100     +0.100     +0.101     +0.101
SRAM leads, extracted (ns)          0.36-0.44  0.35-0.42  0.32-0.40  0.29-0.39  0.35-0.43
==================================  =========  =========  =========  =========  =========

Full-24's setup and hold are the sign-off's, the other columns' those of
the ECO stage (the sign-off read +0.280 and +0.100 ns on ctree-a).

* ctree-a: gates, their buffers and the SRAM pins ahead. Kept, and it is the
  release layout (full-27).
* ctree-b: as ctree-a with the balancing's skew aim at 0.08 ns, to narrow
  the check's span. The tighter aim padded more at the clock tree stage, the
  route stage then read those padded branches later and raised its mark, and
  everything was padded again: 1.318 ns, and the final check failed its span
  (0.245 ns) and its insertion target.
* ctree-c: skew aim 0.06 ns. The same mechanism, stronger (1.363 ns), and
  the final check failed its insertion target (1.348 ns).
* ctree-d: only the gates' buffers ahead, the channel gates and the SRAM
  pins left on their branch. The channel branches then arrived last
  (1.211 ns), and the check's span failed after the tree (0.219 ns).

The sign-off read 1.299 ns on full-24 and reads 1.234 ns on full-27, 66 ps
under the target, with setup +0.280 ns at slow, hold +0.100 ns at fast, a
clock skew of 0.138 ns and SRAM leads of 0.348 to 0.409 ns in the clock
check.

Not met: the clock check's span after the tree is 0.185 ns, which keeps
15 ps of the 0.20 ns target against the 30 ps asked for (full-24: 26 ps).
The check prices the routed wires by the layers' nominal values, and reads
the padded free roots of the middle and the channel gates up to 0.09 ns
apart from the balancing's own estimate. The extracted span of the same
layout narrowed from 0.154 to 0.139 ns. The three tries above were the ones
that this reasoning gave, and none kept the insertion margin with a narrower
check span.

The timing record of full-27 (``make timing-record``, on the sign-off's
parasitics) reads the worst setup at +0.279 ns, on a word of the first FFT
stage's delay line from its read pointer; the SRAM reads keep +0.372 ns
(coefficient bank 0) to +0.555 ns. At the clock tree stage the flow's own
estimate read +0.041 ns on its worst path, and the 100 worst endpoints of
that stage read 0.288 ns better at sign-off on average (0.038 to 0.732 ns).
No path from ``scan_en`` or ``test_mode`` is among the worst of either.

Why the clock check read 12 ps below the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both figures take the same 5,454 register clock pins, midway between early
and late arrival, and leave out the SRAM clock pins and the clock gates'
pins. The sign-off times its own extraction at the maximum RC, the clock
check the flow's estimate of the routed wires at the layers' nominal RC. The
record of full-24 against the check's estimate of the same database:

====================  ======  ================  ==============
Branch                Pins    Mean difference   Share of mean
====================  ======  ================  ==============
middle north, gated   1,920   +0.0301 ns        +0.0106 ns
middle south, free    1,046   +0.0055 ns        +0.0011 ns
middle south, gated   708     +0.0074 ns        +0.0010 ns
east, free            719     +0.0069 ns        +0.0009 ns
channels north        192     -0.0330 ns        -0.0012 ns
other                 869                       -0.0004 ns
all                   5,454                     +0.0120 ns
====================  ======  ================  ==============

The gated delay-line registers of the middle north, behind the longest
branch, account for 10.6 of the 12 ps. On full-27 the two means differ by
1.3 ps (1.2344 against 1.2357 ns).

Spare cells
-----------

The layout keeps the 25 clusters of 17 cells of the spare grid, 425 cells,
all free: 325 spares (25 flops, 50 NAND2, 50 NOR2, 50 inverters, 25
multiplexers, 25 AOI, 25 OAI, 25 XOR and 25 buffers) and 100 tie cells, in
5 x 5 tiles east of the history column. The floorplan document, section
Spare cells of release 2.0, says where a fix takes them from.

.. image:: release_2_0_spares.png
   :width: 700
   :alt: The release 2.0 layout with its 25 spare clusters marked in orange

Release runs
------------

Rel-20a and rel-20b are ``make signoff THREADS=7 SIGNOFF_FLAGS=--release``
from two clean clones of cdb66f7 with empty build folders, side by side. Each
rebuilt releases 1.2, 1.3 and ``pfb_t3`` 1.0 from their commits, laid out
both levels from main's sources and signed them off at the release bars.

=====================================  =====================  =====================
Item                                   rel-20a                rel-20b
=====================================  =====================  =====================
``pfb``                                SIGNOFF PASS, 33       SIGNOFF PASS, 33
                                       passed (rebuilt 8/8,   passed
                                       faults 34/34, record
                                       21/21)
``pfb_t3``                             SIGNOFF PASS, 33       SIGNOFF PASS, 33
                                       passed
Own checks, both levels, and           pass                   pass
check-dropin
Time                                   68.6 min               66.8 min
=====================================  =====================  =====================

The sign-off's summary of ``pfb`` in rel-20a, and its last line for
``pfb_t3``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 249 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  crossings    8 of 8 items passed, 255 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  corners      12 of 12 items passed, 259 s
    PASS  frozen       4 of 4 items passed, 270 s
    PASS  macros       11 of 11 items passed, 352 s
    PASS  exceptions   3 of 3 items passed, 513 s
    PASS  constrained  19 of 19 items passed, 513 s
    PASS  clocks       16 of 16 items passed, 513 s
    PASS  sdc          21 of 21 items passed, 515 s
    PASS  routing      6 of 6 items passed, 590 s
    PASS  rtl          7 of 7 items passed, 704 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1077 s
    PASS  lvs          11 of 11 items passed, 1103 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       34 of 34 items passed, 579 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb: 33 passed; not applicable: levels
    SIGNOFF PASS pfb_t3: 33 passed; not applicable: levels

Of the 256 files that the two build folders hold outside the sign-off
folders, the logs and the rebuilt releases, 246 are equal byte for byte. The
other ten differ only in writing times or paths: the GDS files (equal sums
without writing times: ``ae07c00b...`` for ``pfb``, and ``3f07e213...`` for
``pfb_t3``, the sum of its release 1.0), the ECO reports, which name their
input by its path, and the synthesis run records, which hold run times.
flow/release_2_0.sha256 holds the sums of the release files, and main's
build of 7924baa (full-27) has the same. ``make release-2.0`` rebuilds the
release from its commit and checks them.

Checks at 160 and 140 MHz
-------------------------

``make release-checks`` on the release layout (checks-27):

==========================================  ====================================
Check                                       Result
==========================================  ====================================
Timing at 7.142 ns, func (slow, typ, fast)  setup +1.172, +2.447, +2.641 ns;
                                            hold +0.320, +0.182, +0.100 ns
Timing at 7.142 ns, shift                   setup +5.394, +6.004, +6.357 ns;
                                            hold +0.320, +0.182, +0.100 ns
Release 1.3 at 7.142 ns, func               setup +0.268, +2.446, +2.652 ns;
                                            hold +0.310, +0.178, +0.096 ns
Power at 160 MHz, typical / slow / fast     70.05 / 58.39 / 87.07 mW
Power at 140 MHz, typical                   61.31 mW (goal 62.0, 1.3: 60.63)
Static drop at 160 MHz, VDD / VSS           0.89 / 0.86% (slow 0.92 / 0.89%,
                                            fast 0.90 / 0.87%)
Static drop at 140 MHz, VDD / VSS           0.78 / 0.76%
Density                                     13 rules fail on the unfilled block
                                            (signoff/pending)
Extra DRC rules                             no marker (26 min)
Stricter antenna deck                       31 rules, no marker (17 min)
Glitch power                                not run: the sign-off's activity
                                            comes from a simulation without
                                            cell delays
==========================================  ====================================

The port paths at 7.142 ns against release 1.3 are in
runs/release_2_0_ports.rst, by group, mode, corner and check, and each path
that lost slack is in runs/release_2_0_ports_worse.txt (2,328 of 4,908, all
positive). The losses at 140 MHz that exceed 0.2 ns are the ``chan_input``
outputs (0.72 ns at slow; their registers sit at x 978 to 1,008 um, about
1,000 um from the east pins, against 1,705 to 1,766 um in 1.3), the
input ``ddc_q[5]`` (0.43 ns of its hold slack at slow, while the group's
worst stays +0.441 ns), ``pass_out_data[57]`` (0.26 ns of setup at slow) and
``reg_rdata[5]`` (0.38 ns of a 28 ns margin). The block's worst setup path
loses 11 ps at fast in ``func``, 14 ps at fast and 3 ps at typical in
``shift`` against 1.3, and keeps more than 2.4 ns.

Views
-----

``make views`` built the abstract, Liberty at the three corners, pin order,
the SDC of ``func`` at 160 and 140 MHz and of ``shift``, both netlists and the
SPEF of each corner. ``check-views`` passed on each, and four
clock-to-output arcs of ``pass_out_data`` (bits 2, 5, 25 and 33) at slow
differ from the sign-off's timing by 1.9 to 2.2 ps and keep 0.76 to 1.00 ps
of their tolerance, which the 1 ps rule of the four-tap level only reports.
Their tolerance is the rounding, the interpolation bound of the arc's table
and the gap between the port timed as the sign-off drives it and from ideal
edges; their difference lies inside it, with less than the 1 ps to spare
that the rule asks of an arc that differs by 1 ps or more. ``check-dropin``
passed against release 1.3's abstract: outline, 420 pins, 440 pin shapes,
pin order and obstructions, which differ only inside the access boxes of 186
pins (7.591 um2), where each layout obstructs its own wiring. The committed
views equal the rebuilt ones in both release runs (``rebuilt`` 8 of 8).

