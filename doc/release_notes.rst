Turret-PFB release notes
========================

The files that each release names below stay in its own commit (``pfb``
3.0: 8fb46f3; 2.0: cdb66f7; ``pfb_t3`` 1.0: 0fdf19d; ``pfb`` 1.3: 63019e1,
1.2: 280a3cc, 1.1: 019c4b5, 1.0: 7a1c410), from which ``make release-3.0``,
``make release-2.0``, ``make release-t3-1.0`` or ``make release-1.N``
rebuilds it and ``make signoff-3.0``, ``make signoff-2.0``, ``make
signoff-t3-1.0`` or ``make signoff-1.N`` signs it off. Main has taken release
1.3's function into its own sources and builds the three-tap derivative
``pfb_t3`` beside the four-tap block ``pfb``. The hand-off views of main's
layouts are in ``views/`` and ``views/pfb_t3``, those of ``pfb`` 3.0, 2.0,
1.3 and 1.2 in ``views/release_3_0``, ``views/release_2_0``,
``views/release_1_3`` and ``views/release_1_2``, and those of ``pfb_t3`` 1.0
in ``views/release_t3_1_0``.

Main after release 3.0 (not a release)
--------------------------------------

Main's layouts of both levels carry three changes against release 3.0 of
``pfb`` and release 1.0 of ``pfb_t3``. Their figures are recorded by
full-33 (``make signoff SIGNOFF_FLAGS=--record`` on commit 79549d9) and
they are signed off by final-33 (``make signoff`` on commit e75fa34), but
they are not a release: no release runs from clean clones were made and no
release sums were written. Their views are in ``views/`` and
``views/pfb_t3``; those of release 3.0 and ``pfb_t3`` 1.0 stay in
``views/release_3_0`` and ``views/release_t3_1_0``.

- Register port, both levels. ``reg_rdata`` loads only when a read
  completes. Every release up to 3.0, and ``pfb_t3`` 1.0, load it at the
  acknowledge of every transfer, writes included, from the core's read-data
  register, which the core loads for every read that it executes. After a
  read that a register reset cut once the core had executed it, the next
  write's ``reg_ack`` shows that read's word in ``reg_rdata`` (0x00004411 of
  ``STATUS`` in the locked testbench's run ``test=reg_reset,identity``),
  where the interface description says that a write leaves it unchanged.
  On those releases, read again before using ``reg_rdata`` after a register
  reset that may have cut a read.
- Scan shift timing, both levels. The sign-off's ``shift`` mode no longer
  holds ``scan_en`` and ``test_mode`` by case analysis: each has 40% of the
  40 ns shift period as its budget on both clocks, every path from them is
  bounded by one shift period, and hold is checked against each register's
  own clock (the specification, section Test). In every release neither
  port was timed in any mode, and the timing models carry no arc on them.
  Worst paths in ``shift`` (``pfb`` / ``pfb_t3``): ``scan_en`` setup +4.918
  / +5.468 ns at slow, to ``scan_out``; hold +0.167 / +0.143 ns at fast;
  ``test_mode`` recovery +18.887 / +19.605 ns at slow, removal +0.135 /
  +0.148 ns at fast (runs/main_test_ports.txt).
- Timing models, both levels. The late clock-to-output arcs are written
  from the early ones and the timer's spread between latest and earliest
  arrival, which is 0 at every output; the releases' late arcs read about
  1.06 ps over the early ones.
- Tests, both levels. A second bench at the ports, tests/limits, puts
  channels on both sides of every limit of the output stage at shifts 0 to
  3, with the saturation count; the main bench reaches a shifted 2047 only at
  shift 0. No RTL changed: the output stage's rounding and saturation are
  the same code in every release, and the bench passes on the RTL of
  release 3.0 and of ``pfb_t3`` 1.0 (runs/output_stage_limits.rst); it was
  not run on the RTL of earlier releases.
- Flow. The stage gate on unconstrained endpoints counts one endpoint as
  one (it read 0 for exactly one before), and ``make
  check-unconstrained-fault`` shows it failing on one and on two.
- Layout. Both levels were laid out anew by the flow from the same
  floorplans (no functional ECO). Outlines, pins, pin order and straps are
  those of release 3.0 and ``pfb_t3`` 1.0; the abstracts' obstructions, the
  timing models and the constraints views changed.

==========================================  ===================  ===================  ===================  ===================
Figure (sign-off)                           ``pfb`` main         ``pfb`` 3.0          ``pfb_t3`` main      ``pfb_t3`` 1.0
                                            (full-33)            (rel-30e)            (full-33)            (rel-t3c)
==========================================  ===================  ===================  ===================  ===================
Setup at slow, func / shift (ns)            +0.276 / +4.918      +0.258 / +5.328      +0.303 / +5.356      +0.354 / +5.347
Hold at fast, func and shift (ns)           +0.101               +0.101               +0.097               +0.101
Power, typical corner                       71.14 mW             70.72 mW             55.77 mW             55.82 mW
Static drop, VDD / VSS                      1.65% / 1.64%        1.40% / 1.58%        1.54% / 0.87%        0.84% / 0.82%
Core clock mean arrival, slow (ns)          1.225                1.299                1.271                1.282
Port register skew, slow (ns)               0.111                0.080                0.053                0.088
Cells synthesized                           32,716               32,775               30,375               30,243
Cell area                                   733,560 um2          731,927 um2          660,070 um2          662,789 um2
==========================================  ===================  ===================  ===================  ===================

Not run on main's layouts: power at the slow and fast corners, glitch
power, metal density, the kit's extra DRC rules, the stricter antenna deck,
the port comparison against release 2.0 and chip-level use of the views.
``pfb``'s model check reports 183 arcs with less than 1 ps of their
tolerance to spare, all ``pass_in_data`` hold at slow; the derivative's
passes its 1 ps rule (least 2.97 ps).

Release 3.0
-----------

Release 3.0 of ``pfb`` is release 2.0's function at 160 MHz laid out anew in
1,603.20 x 1,247.40 um (1,999,832 um2, against 2,492,006 um2), for a tile
that gives the channelizer at most 2.00 mm2. The function, the register map,
the identity word 0x50464213, the latency of 21 cycles, the pass-through
delay of 2, the clocks and the port budgets in ns are those of release 2.0.
The RTL is that of the freeze at commit 3a1ff9a. It is a new footprint and
no drop-in for release 2.0 or 1.3: the 420 ports stand on the same edges in
the same order, at new positions (the integration guide, section Updating
from release 2.0).

Release 3.0 was first cut at commit a266c82. Its route stage's global route
kept 2 tracks of overflow before detailed routing and its hold at the fast
corner read +0.087 ns against the flow's aim of 0.10 ns, so it was cut
again at commit 8fb46f3, which these notes describe. Against the first cut
the signal pins, the outline and the function are unchanged; the TopMetal1
straps moved to a pitch of 180.12 um (doc/pins.rst), and every view is new.

What changed against release 2.0:

- Floorplan. The history column keeps the west edge; the pass-through
  corridor and its pockets lie directly east of it, and the two coefficient
  banks face each other on the north edge. Each pocket has six rows along its
  pins for the port buffers and the hold buffers ahead of the input
  registers. The port registers of ``chan_*``, the register port and
  ``ddc_*`` are fenced near their pins.
- Clock tree. The east side's registers take a root in each of 4 x 3 tiles,
  the middle column's one root, and the trunk's wires are twice the width
  and spacing. The ECO stage balances the tree on its own extraction, made
  as sign-off extracts, by the sizes of the tree's pads, within the clock
  check's mean and lead limits; the route stage no longer balances.
- Power grid. 9 TopMetal1 strap pairs every 180.12 um, one of them 1 um east
  of the pockets, with five via cuts across each strap where it meets a
  Metal1 rail.
- Views. New abstract, models, pin order and constraints, now in
  ``views/release_3_0``; release 2.0's stay in ``views/release_2_0``. GDS,
  netlists and SPEF are build results with their sums in
  ``flow/release_3_0.sha256``.

The figures come from rel-30e, ``make signoff`` at 7 threads from a clean
clone of the release commit 8fb46f3 with an empty build folder, which ended
SIGNOFF PASS on both levels at the release bars, with the project's own
checks passing on both. A second clean clone, rel-30f, gave the same sums of
every release file (``flow/release_3_0.sha256``). The power at the other
corners, density, the kit's extra rules, the stricter antenna deck and glitch
power come from the release checks on the same layout (run checks-37,
runs/release_3_0.rst). Release 2.0's figures are those of its release run
rel-20a, and its SRAM reads those of the record run full-27 on the same
layout.

================================  ========================  =============================
Figure at 160 MHz (sign-off)      Release 3.0 (rel-30e)     Release 2.0 (rel-20a)
================================  ========================  =============================
Outline                           1,603.20 x 1,247.40 um    1,997.76 x 1,247.40 um
Area                              1,999,832 um2             2,492,006 um2
Utilization at the floorplan      65.98%                    52.82%
Setup at slow, func / shift       +0.258 / +5.328 ns        +0.280 / +5.394 ns
Hold at fast, func and shift      +0.101 ns                 +0.100 ns
SRAM reads at slow                +0.281 to +0.501 ns       +0.372 to +0.555 ns (full-27)
Clock insertion (mean) at slow    1.299 ns                  1.234 ns
Register span at slow             0.197 ns                  0.138 ns
SRAM clock lead                   0.335 to 0.397 ns         0.348 to 0.409 ns
Port register skew                0.080 ns                  0.067 ns
Power, typical / slow / fast      70.72 / 59.00 / 87.82 mW  70.05 / 58.39 / 87.07 mW
Glitch power, typical             +16.08 mW (25.3%)         not run
Static drop, VDD / VSS (typical)  1.40 / 1.58%              0.89 / 0.86%
Cell area                         731,927 um2               707,696 um2
Synthesized cells                 32,775                    32,775
DRC, LVS, antennas                0, clean, 0               0, clean, 0
Faults caught at the release      35 of 35                  34 of 34
================================  ========================  =============================

The port paths keep positive slack in every mode and corner (at least
+0.102 ns); 2,630 of 4,908 have less slack than in release 2.0, most
``scan_out[6]`` in shift (0.98 ns of 23 ns) and ``chan_input[4]`` hold at slow
(0.68 ns, +0.520 ns left), while the ``chan_*`` outputs gain 0.86 ns of setup
at slow (runs/release_3_0_ports.rst).

Not run in ``pfb`` 3.0:

- An ECO on its spare cells; none was needed. Its 25 clusters of 17 cells
  are all free, every row within 250.6 um of one.
- Chip-level use of its views, and the chip's antenna check on the new
  wiring at the pins.

Open in ``pfb`` 3.0:

- Glitch power. With the layout's delays the sustained workload draws
  16.08 mW (25.3%) more at the typical corner than without them, so the
  block would draw about 87 to 89 mW against the configuration's goal of
  73.0 mW, which the sign-off judges on activity without delays
  (runs/glitch_power_3_0.rst). Nothing was changed for it, because the
  glitches lie in the arithmetic and the RTL is frozen.
- The register span (0.197 ns) and the mean insertion (1.299 ns) keep 3 and
  1 ps of their targets, and the largest VDD rail current at the fast
  corner 7% of its limit.
- The timing models' 1 ps spare rule, which the four-tap level reports and
  does not require, finds 26 ``pass_out_data`` clock-to-output arcs at slow
  with 0.85 to 0.98 ps to spare (runs/release_3_0_model_arcs.txt).
- The unfilled block fails 11 of the kit's density rules
  (signoff/pending, with this layout's densities); the chip's fill brings
  them up.
- Carried: 583 of 19,108 compare points of the sign-off's RTL check rest on
  random cycles.


Release 2.0
-----------

Release 2.0 of ``pfb`` is the 160 MHz speed grade: a new layout of release
1.3's function, in 1.3's outline and with its pins, for a tile that runs the
channelizer at 160 MHz (6.25 ns). The same layout takes 1.3's place in a
140 MHz tile. The function, the register map, the identity word 0x50464213
(its low byte names the function's release, 1.3), the latency of 21 cycles,
the pass-through delay of 2 and the port budgets in ns are those of 1.3. The
RTL is that of the freeze at commit 3a1ff9a, unchanged by the speed grade.
Every mask differs from 1.3. The integration guide, section Updating from
release 1.3, says which views serve which tile and what the chip must change.

What changed:

- Clock tree. The ten SRAM clock pins lead their capture registers by 0.35
  to 0.41 ns, so that the SRAM reads close at 6.25 ns. Clock gates, their
  buffers and the SRAM clock pins take the trunk ahead of the branch
  buffers, which cut the insertion from 1.299 ns in the first pass to
  1.234 ns.
- Floorplan. Each coefficient bank's capture registers are fenced in two
  rows along its pin edge. Hold cells in front of SRAM inputs stand only on
  each SRAM's own branch.
- Flow constraints. The flow no longer times setup from ``scan_en`` and
  ``test_mode`` in the functional mode, which the sign-off never does.
- Views. 2.0's views, with the functional constraints at 160 MHz
  (``pfb_func.sdc``) and at 140 MHz (``pfb_func_140.sdc``), were released in
  ``views/`` and now stand unchanged in ``views/release_2_0``. Release 1.3's
  views moved to ``views/release_1_3``. GDS, netlists and SPEF are build
  results with their sums in ``flow/release_2_0.sha256``.

The figures come from rel-20a, ``make signoff`` at 7 threads from a clean
clone of the release commit cdb66f7 with an empty build folder, which ended
SIGNOFF PASS for ``pfb`` at the release bars (rebuilt views, 34 of 34
faults) and for ``pfb_t3``, with the project's own checks passing on both. A
second clean clone, rel-20b, gave the same sums of every release file
(``flow/release_2_0.sha256``). The power at the other corners and at
140 MHz, the 140 MHz timing, density and the stricter antenna deck come from
``make release-checks`` on the same layout (run checks-27,
runs/release_2_0.rst). The 140 MHz timing and power configurations that it
ran came with commit 470e845, after the release commit, and stay in release
2.0's history. ``make signoff-2.0`` judges the layout rebuilt from cdb66f7 by
that commit's configuration at the release bars, the drop-in check against
release 1.3 included. Its one run ended SIGNOFF PASS for ``pfb`` (32 passed,
lock and levels not applicable), with the drop-in check and the project's
own checks passing.

=========================================  ====================  ==================
Figure                                     ``pfb`` 2.0           ``pfb`` 1.3
=========================================  ====================  ==================
Core clock                                 160 MHz (6.25 ns)     140 MHz (7.142 ns)
Cells (sign-off count), cell area          32,775, 707,696 um2   32,081, 706,299 um2
Power, typical (slow, fast), 160 MHz       70.05 mW (58.39,
                                           87.07)
Power, typical, 140 MHz                    61.31 mW              60.63 mW
Setup, slow, func / shift                  +0.280 / +5.394 ns    +0.268 / +5.371 ns
Setup, slow, func at 7.142 ns              +1.172 ns             +0.268 ns
Hold, fast, func / shift                   +0.100 / +0.100 ns    +0.096 / +0.100 ns
Core clock insertion / skew, sign-off      1.234 / 0.138 ns      1.252 / 0.140 ns
SRAM clock lead over capture registers     0.348 to 0.409 ns     about 0.03 ns
Port register skew                         0.067 ns              0.066 ns
Static IR drop, VDD / VSS, 160 MHz         0.89% / 0.86%         0.74% (worst rail,
                                                                 140 MHz)
DRC, LVS, antennas                         0, clean, 0           0, clean, 0
Faults caught at the release               34 of 34              30 of 30
=========================================  ====================  ==================

The worst setup path at 160 MHz runs from the read pointer of the first FFT
stage into a word of its delay line (+0.280 ns); the SRAM reads keep +0.372
to +0.555 ns. The kit's extra DRC rules (run with the sign-off of full-27 and
again by ``make extra-rules``) and the stricter antenna deck found no marker.

Not run in ``pfb`` 2.0:

- Glitch power. The sign-off's power check takes its activity from a
  simulation without cell delays, so glitches are left out.
- An ECO on its spare cells; none was needed. Its 25 clusters of 17 cells
  are all free (the floorplan document, section Spare cells of release 2.0).
- Chip-level use of its views, and the chip's antenna check on the new
  wiring at the pins.

Open in ``pfb`` 2.0:

- The clock check's span after the tree is 0.185 ns, which keeps 15 ps of
  its 0.20 ns target, short of the 30 ps asked for; the extracted span is
  0.139 ns (runs/release_2_0.rst gives the three other tries).
- The unfilled block fails 13 of the kit's density rules (Activ 33.6%,
  Metal1 to Metal5 27.5, 15.5, 18.0, 17.6 and 8.5%, TopMetal1 3.2%,
  TopMetal2 none), each listed in signoff/pending with its figure for the
  chip's fill.
- The sign-off's RTL check leaves 583 of 19,108 compare points (mostly FFT
  and twiddle registers) to 20,000 random cycles; the final netlist is
  proved equal to the synthesized one, and the flow proves the placed
  netlist equal to the RTL in CI.
- Four clock-to-output arcs of ``pass_out_data`` in the slow timing model
  differ from the block's timing by about 2 ps and keep under 1 ps of their
  tolerance; the rule of 1 ps is reported, not required, on ``pfb``.
- At 140 MHz, 2,328 of 4,908 port paths have less slack than in 1.3, every
  one positive; the largest loss is 0.72 ns on the ``chan_input`` outputs,
  whose registers now sit about 1,000 um from the east pins
  (runs/release_2_0_ports_worse.txt).


pfb_t3 release 1.0
------------------

Release 1.0 of ``pfb_t3`` is the first release of the three-tap derivative:
the channelizer with three taps a branch and eight 256x32 history banks, with
the ports, clocks, budgets, latency (21 cycles) and pass-through delay of
``pfb`` 1.3, the function of 1.3 (``CONTROL`` and the clearing reads), the
identity 0x50463310 and its own outline of 1,844.64 x 1,152.90 um. Its RTL
is that of the freeze at commit 3a1ff9a, and its layout is that of its first
pass, byte for byte. The integration guide, section Three-tap derivative
pfb_t3, says what changes for the chip and for software.

What the release adds to the first pass:

- Hand-off views (now in ``views/release_t3_1_0``: LEF, Liberty at three
  corners, SDC of each mode, pin order; GDS, netlists and SPEF as build
  results with their sums in ``flow/release_t3_1_0.sha256``), checked
  against the layout as the
  four-tap views are, with every damaged copy caught. The timing models meet
  a rule of their own: an arc that differs from the block's timing by 1 ps or
  more keeps at least 1 ps of its tolerance (least 1.26 ps).
- Faults: every fault of the four-tap configuration that applies to the
  shared source and the layout, and five of the derivative's own (an odd
  coefficient word that stores bits 31:16, a window split at bit 24, the
  four-tap identity, a three-tap sum that drops a product and one that
  repeats one). The configuration plants 37, all at a release.
- The derivative's level signs off with ``--release``: rebuilt views and
  every fault.
- The kit's extra DRC rules, metal density, a stricter antenna deck and the
  power at slow and fast were run once on its GDS (runs/pfb_t3_closure.rst).

The figures come from rel-t3c, ``make signoff`` at 7 threads from a clean
clone of the release commit 0fdf19d with an empty build folder, which ended
SIGNOFF PASS for ``pfb_t3`` with ``--release`` and for ``pfb``, and the
project's own checks passed on both. A second clean clone, rel-t3d, gave the
same sums of every release file (``flow/release_t3_1_0.sha256``). Release
1.3's figures are those of full-16.

=========================================  ==================  ==================
Figure                                     ``pfb`` 1.3         ``pfb_t3`` 1.0
=========================================  ==================  ==================
Die                                        1,997.76 x          1,844.64 x
                                           1,247.40 um         1,152.90 um
Cells (sign-off count), cell area          32,081              30,243, 662,789 um2
Power, typical (slow, fast)                60.63 mW            55.82 mW (46.63,
                                                               68.84)
Setup, slow, func / shift                  +0.268 / +5.371 ns  +0.354 / +5.347 ns
Hold, fast, func / shift                   +0.096 / +0.100 ns  +0.101 / +0.101 ns
Core clock insertion / skew, sign-off      1.252 / 0.140 ns    1.282 / 0.146 ns
Port register skew                         0.066 ns            0.088 ns
Static IR drop, worst rail                 0.74%               0.84%
DRC, LVS, antennas                         0, clean, 0         0, clean, 0
Faults caught at the release               30 of 30            37 of 37
=========================================  ==================  ==================

The worst setup path of ``pfb_t3`` runs from the first twiddle stage's index
register into its cosine register (+0.354 ns); its worst hold path at fast
is a scan hop between two words of the third FFT stage's delay line
(+0.101 ns). An earlier release run
on commit 7052c53 (rel-t3a) had ended SIGNOFF FAIL with 25 of 37 faults
caught: its build folder was so large that the fault copies lacked the
finished database, netlist and views that the layout and view faults read.
The faults now name those files.

Not run in ``pfb_t3`` 1.0:

- An ECO on its spare cells; none was needed. Its 30 clusters and where a
  history fix would take its spares from are in runs/pfb_t3_closure.rst.
- Glitch power, and chip-level use of its views.

Open in ``pfb_t3`` 1.0:

- The rows beside the coefficient banks in the pocket columns are fed from
  one side and carry the block's worst drop (10.1 mV, 313 uA, 71% of the
  Metal1 limit). Feeding them from both sides raised the clock insertion to
  1.305 ns.
- The clock span after the tree keeps 14 ps of its 0.20 ns target, short of
  the 30 ps asked for; the routed span keeps 66 ps and sign-off reads 0.146
  ns.
- The unfilled block fails the kit's density rules (13 rules, listed in
  signoff/pending with each layer's drawn density); the chip's fill must
  bring them up.
- The sign-off's equivalence check leaves 502 of 17,876 compare points to
  random simulation; the placed netlist is proved equal to the RTL in CI.

Release 1.3
-----------

Release 1.3 adds the ``CONTROL`` register at word address 0x06. While its
bit ``read_clears`` is 1, a read of ``FRAME_ERRORS`` or ``SATURATIONS``
returns the count and clears the counter in the core cycle in which the read
takes its data, with the events of that cycle counted in the new value, so
that no event is lost between a read and a clearing write. The identity word
reads 0x50464213 (bits 7:4 the major and 3:0 the minor release); 1.0 to 1.2
read 0x50464201. With ``read_clears`` at 0, its value after a core reset,
the block behaves as release 1.2.

The change is a metal-only ECO on the layout of release 1.2. Every cell of
1.2, fill included, keeps its master and place; 13 of the 325 spare logic
cells carry the change, and only signal wiring on Metal1 to Metal5 and Via1
to Via4 differs. The grid's masks (TopVia1, TopMetal1) and every base layer
are those of 1.2.

What changed:

- Arrangement. main's RTL, constraints, testbench, model and scripts stay
  those of release 1.2, and ``make`` rebuilds 1.2's final database and checks
  it against the sums of its release runs. Every change of 1.3 is a patch in
  ``eco/`` that ``make eco-copy`` applies to a copy in the build folder, with
  its own design description; ``make eco-reference`` synthesizes the copy
  with 1.2's script into the reference netlist. The ECO has its own sign-off
  configuration, ``signoff/pfb_eco_1_3.toml``, with the same locked limits, a
  ``[frozen]`` table that keeps ports, pins, pin order, outline, base layers
  and the grid's masks of the rebuilt 1.2, and goals of no cell added,
  removed, resized or moved, at most 62.0 mW, 30 ps of setup and 80 ps of
  hold in every mode and corner, and 1.2's port register skew.
- RTL (patch). ``CONTROL`` with ``read_clears`` on the free clock, reset by
  the core reset and kept through a register reset; each counter's clock
  gate and clear select take a clearing read as a clearing write; the read
  multiplexer returns ``CONTROL`` and the new identity.
- ECO stage (``flow/eco_1_3.tcl``, ``flow/eco_logic.py``). The logic
  difference between the released netlist and the reference (38 points);
  the gate-level patch ``eco/gates_1_3.txt`` on released nets found by their
  function; mapping onto the nearest free spares, improved by moves and
  swaps; the flop's clock from an ungated leaf that had 6 sinks, its reset
  from the core reset after its bypass, and chain 4; incremental routing of
  the new branches, new nets on Metal1 to Metal3; timing with sign-off's
  extraction.
- Tests (patch). Two new bench tests, ``read_clear`` and
  ``read_clear_resets`` (a core and a register reset in each core cycle of a
  clearing read), the identity and unmapped-address changes, the four-state
  expectations, and ten faults of the new function. The floorplan, scan and
  clock checks exempt only unused spares, count the used flop, and tabulate
  what each cluster has left. ``make eco-masks`` lists the changed masks.
- Views. The abstract and the pin order are byte-identical to 1.2's; the
  timing models and mode constraints are new (the integration guide, section
  Updating from release 1.2). 1.2's views stay in ``views/release_1_2``.

The figures come from full-16, ``make signoff SIGNOFF_FLAGS=--record`` on a
clone of commit ff49263, which ended SIGNOFF PASS with 32 checks passed and
wrote runs/signoff.csv; the release 1.3 layout record gives the ECO's own
figures. The release run is given in the README.

=========================================  ==================  ==================
Figure                                     1.2 (full-12)       1.3 (full-16)
=========================================  ==================  ==================
Power, sustained workload                  60.62 mW            60.63 mW
Setup, slow, func / shift                  +0.469 / +5.371 ns  +0.268 / +5.371 ns
Hold, fast, func / shift                   +0.096 / +0.100 ns  +0.096 / +0.100 ns
Core clock insertion / skew, slow          1.252 / 0.140 ns    1.252 / 0.140 ns
Port register skew, slow                   0.066 ns            0.066 ns
Static IR drop, worst rail                 0.74%               0.74%
Cells added, removed, resized, moved       a new layout        0, 0, 0, 0
Spare cells in use                         none of 425         13 logic cells
Nets rerouted                              a new layout        36
Masks changed                              all                 Metal1-5, Via1-4
Scan chains, core                          779 flops each      779, chain 4 780
DRC, LVS, antennas                         0, clean, 0         0, clean, 0
Bench, coverage, mutants                   16 runs, 100/100%,  16 items, 100/100%,
                                           30/30, 20/20        30/30, 20/20
=========================================  ==================  ==================

The worst setup path now ends at ``read_data[4]``, through two spare cells;
the next at ``read_data[0]``, and the third is 1.2's worst path. Release 1.3
is signed off by full-17, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone of commit 3ca414e with an empty build folder, which ended
SIGNOFF PASS with 33 checks passed, ``frozen``, ``faults`` (30 of 30),
``rebuilt`` and ``record`` among them, and a final layout byte for byte
that of full-16. The kit's extra DRC rules, which a release run leaves out
at this size, ran once on the 1.3 GDS (run extra-drc-13): 862 rules, no
marker.

Not run in 1.3, beyond what 1.2 did not run:

- A timing simulation of the paths through the spare cells; sign-off times
  them.
- A clearing read cut by a register reset that the core did not execute: at
  the functional clocks the core always sees the request, so the bench
  accepts that outcome but never reaches it. ``FRAME_ERRORS`` was not read at
  65,535 (``SATURATIONS`` was).
- Other cut points or spare places that would keep Metal4, Metal5, Via3 and
  Via4 as released.

Open in 1.3:

- Nine masks change (Metal1 to Metal5, Via1 to Via4), 67 of the ECO's
  shapes on the upper four; the release 1.3 layout record gives the three
  tries to change fewer.
- The worst setup path of the block now runs through two spare cells into
  ``read_data[4]`` (+0.268 ns at sign-off, full-16), with less margin than
  1.2's worst path (+0.469 ns).
- The port register skew, the trunk timing difference, ``scan_in[1]``'s fast
  setup arc (0.02 ps inside the view check) and the pocket rows fed from one
  side stay as in 1.2.

Release 1.2
-----------

Release 1.2 draws 60.62 mW on the sustained workload at the typical corner,
12.2% less than release 1.1's 69.00 mW, with the same function, latency,
throughput, outline, pins and bench. It is a new layout of the current RTL by
the main flow, so main's RTL and scripts build the released database again,
and it carries 25 clusters of spare cells for a later metal-only ECO.

What changed:

- RTL. The FFT delay lines feed each group of words its write data through
  AND gates opened by the group's select, so that the D pins of words that
  do not load stay still (they drew an estimated 6.3 mW). Seven new clock
  gates behind the clock gate wrapper, with ``scan_en`` forcing them open,
  take 377 registers of the register file that load only on accesses or rare
  events. The saturation count forms count plus one and plus two from its
  own output. The specification lists every clock gate and its enable. The
  changed modules were proved equal to release 1.1's, and the bench,
  coverage and mutants are as in 1.1.
- Floorplan. The outline fixed at RTL freeze is written as numbers. A new
  stage places 25 spare clusters of 17 cells (a scan flop with reset, NAND,
  NOR, inverters, a multiplexer, AOI, OAI, XOR, a buffer and tie cells) on a
  5 x 5 grid before global placement, inputs tied low, named ``spare_``.
- Clock tree. The upper tree is built by script (an inverter trunk from the
  pin, region roots, feeders that reach the clock gates one level early, a
  buffer beside each gate) and balanced on global routes. Mean insertion at
  the slow corner fell from 1.628 to 1.252 ns, within the 1.3 ns target for
  the first time, and the span is 0.129 ns.
- Flow. The ECO stage reads the routed layout again and aims at 60 ps of
  setup and 100 ps of hold, so that sign-off reads at least 30 ps and 80 ps.
  ``make release-1.1`` rebuilds release 1.1 from commit 019c4b5 and checks it
  against its release run's sums.
- Checks. The floorplan check counts the spare clusters and fails on a
  missing one (a new fault), the clock check fails over the insertion
  target, and a new check fails on any unconnected input in the RTL (a
  review finding). CI runs the main flow through global placement again.

The figures come from full-12, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit 2e85cc7 with an empty build folder, which wrote
runs/signoff.csv and whose only failed item was the view netlist fault's
expected message (the fault was caught on another net, and the message was
updated). Release 1.2 is signed off by full-13, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit e710473 with an empty
build folder, which ended SIGNOFF PASS with 33 checks passed, ``frozen``,
``faults`` (23 of 23), ``rebuilt`` and ``record`` among them, and every
figure equal to full-12's.

=========================================  ==================  ==================
Figure                                     1.1 (full-9)        1.2 (full-12)
=========================================  ==================  ==================
Power, sustained workload                  69.00 mW            60.62 mW
Clock / sequential / combinational /       8.59 / 31.76 /      7.49 / 23.96 /
macro                                      17.72 / 10.94 mW    18.24 / 10.93 mW
Setup, slow, func / shift                  +0.196 / +4.983 ns  +0.469 / +5.371 ns
Hold, fast, func / shift                   +0.106 / +0.106 ns  +0.096 / +0.100 ns
Core clock insertion / skew, slow          1.628 / 0.189 ns    1.252 / 0.140 ns
Clock tree levels, buffers, gates          14, 1,167, 73       10, 1,179, 80
Port register skew, slow                   0.063 ns            0.066 ns
Static IR drop, worst rail                 0.81%               0.74%
Cells, synthesized / placed                30,773 / 40,780     32,061 / 42,519
Cell area                                  685,660 um2         706,299 um2
Spare cells                                none                425 in 25 clusters
DRC, LVS, antennas                         0, clean, 0         0, clean, 0
Kit's extra DRC rules                      not run             862 rules, 0
=========================================  ==================  ==================

The abstract keeps the outline and every pin, and the pin order is
byte-identical to 1.1's. The abstract's antenna figures and obstruction
windows, the timing models and the mode constraints are new; the integration
guide, section Updating from release 1.1, says what a chip must take over.

How release 1.1 was arranged: its RTL, documents and sign-off configuration
were changed in place on main, and release 1.0 was rebuilt from its commit as
the ECO's start. The requirements ask instead that the frozen design stay
unchanged, with the change as a patch applied to a copy under its own
sign-off configuration. Release 1.2 is a new layout, not an ECO, so it needs
neither; ``make release-1.0`` and ``make release-1.1`` rebuild both earlier
releases from their commits.

Not run in 1.2, beyond what 1.1 did not run:

- Power at the slow and fast corners, and glitch power.
- A timing simulation of the new clock gates' enables; the sign-off command
  times them.
- The metal density rules.
- The integration guide of release 1.1 gave its timing model ranges from
  single-bit ports only, which understated the bus ports' clock to output
  and hold ranges; the ranges of 1.2 are read over every bit by
  ``scripts/model_ranges.py``.

Open in 1.2:

- The port register skew is 0.066 ns at slow, 3 ps wider than 1.1's, set by
  the register file's read data behind its new clock gate (limit 0.5 ns).
- The clock check and the sign-off command time the long trunk wires
  differently; nothing in the flow bounds the sign-off skew itself.
- ``scan_in[1]``'s setup arc in the fast model differs from the block's own
  timing by 12.71 ps against a tolerance of 12.73 ps, so a change of that net
  could fail ``make views``.
- The identity word is the same in 1.0, 1.1 and 1.2.
- The rows beside the coefficient banks in the pocket columns are still fed
  from one side only.

Release 1.1
-----------

Release 1.1 adds the saturation count register ``SATURATIONS`` at word
address 0x05. It counts the output components, I and Q each, that the output
stage clipped since the core reset or the last write to it, stops at 65,535,
and is cleared by any write, which keeps the clips of its own core cycle.
The tile controller sets the output shift from that rate. Nothing else
changes at the ports. The specification, the interface description, the
reference model and the testbench describe and check the register.

The change was made as a functional ECO on the routed layout of release 1.0
(the functional ECO document). ``make release-1.0`` rebuilds that layout from
commit 7a1c410 and checks it against the release runs' sums. The stage takes
the resynthesized RTL into the layout with the router's netlist patch, adds 17
registers and 121 gates and ties in free sites with every 1.0 cell locked,
removes 16 gates of the read multiplexer, hangs the new registers on leaves
of the released clock, reset and scan enable trees, stitches them into scan
chain 4, balances the seven core chains to 779 flops each, and routes the
changed nets. The post-route ECO stage then repairs timing as in 1.0. The
release 1.1 record of the run records lists every change and the timing
before and after.

The figures below come from full-9, ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 5f8d603 with an empty build folder, which ended
SIGNOFF PASS with ``frozen``, ``faults`` (13 of 13 outside a release run) and
``rebuilt`` passing, and wrote runs/signoff.csv. Release 1.1 is signed off by
full-10, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 4942bbd with an empty build folder, which ended SIGNOFF PASS with 33
checks passed, ``frozen``, ``faults`` (22 of 22), ``rebuilt`` and ``record``
among them, and every figure equal to full-9's.

=========================================  ==================  ==================
Figure                                     1.0 (full-7)        1.1 (full-9)
=========================================  ==================  ==================
Setup, slow, func / shift                  +0.273 / +4.984 ns  +0.196 / +4.983 ns
Hold, fast, func / shift                   +0.081 / +0.081 ns  +0.106 / +0.106 ns
Core clock skew / insertion, slow          0.189 / 1.627 ns    0.189 / 1.628 ns
Power, sustained workload                  68.9 mW             69.0 mW
Static IR drop, VDD / VSS                  0.81% / 0.80%       0.81% / 0.80%
Cells, synthesized / placed                30,485 / 40,647     30,773 / 40,780
Cells added / removed / resized / moved    n/a                 149 / 16 / 1 / 0
Nets routed anew                           n/a                 324
Scan chains, core                          776 or 777 flops    779 flops each
DRC, LVS, antennas                         0, clean, 0         0, clean, 0
Faults planted and caught                  20 of 20            22 of 22 (full-10)
Committed views equal to rebuilt           7 of 7              7 of 7
=========================================  ==================  ==================

The abstract and pin order are those of 1.0, byte for byte. The timing models
and mode constraints are new, and the integration guide, section Updating
from release 1.0, lists what a chip must take over, with the port timing
against 1.0.

Not run in 1.1, beyond what 1.0 did not run:

- The bench's timed clears rest on simulation without delays. In a timing
  simulation the synchronizer can take its request one edge later, which the
  specification allows but no run exercised.
- Of the two outcomes that the interface description allows for a clearing
  write cut by a register reset, and for one met by a core reset, the bench
  reached one each.
- No check tests that each chain ends on a flop with a reset; the ECO stage
  applies the rule and its report names the ends it moved.
- CI runs the functional ECO and its checks, but not the post-route ECO stage
  or the sign-off of the finished layout, which only the whole run does.

Open in 1.1:

- The new count path, ``u_output.saturated_both`` to
  ``u_regs.saturations[14]``, is the worst setup path at +0.196 ns: a
  13-stage ripple increment behind a register 0.5 mm away. 1.0's worst path
  lost 73 ps to +0.200 ns, because its launch leaf took two new sinks.
- Software cannot tell 1.1 from 1.0 by the identity word, which the change
  left as it was.
- The open weaknesses of 1.0 below stand, except the hold margin on
  ``scan_in[1]``, which the ECO stage raised to the 80 ps aim.

Release 1.0
-----------


Release 1.0 is the channelizer block ``pfb``, a 32-input polyphase filterbank
with eight history SRAMs, a four-tap multiply-accumulate, a 64-point FFT,
12-bit channel output, the register port and the 131-bit pass-through bus, as
one flat hard block on IHP SG13G2 at 140 MHz. It is signed off: the release
run full-7, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit 00bf327 with an empty build folder, ended SIGNOFF PASS with nothing
pending. Its repeat full-8 on commit ab47e55, which adds only these notes,
the records and the CI set-up, gave the same verdict and figures. Both runs
are recorded in the release record of the run records.
The layout is the one first signed off by full-5 on commit f4d949d, and
later commits changed only the views, their checks and the documents.

Contents of 1.0
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, SRAMs, clock gates and synchronizers behind
       wrappers
     - ``rtl/``
   * - Bit-exact reference model and its tests
     - ``model/``
   * - Self-checking testbench (12 runs)
     - ``tb/``
   * - Constraints of the functional and scan shift modes, and of the flow
     - ``constraints/``
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, ECO and finishing scripts
     - ``flow/``, ``Makefile``, ``tools/``
   * - Sign-off configuration with the locked limits, and the project's own
       checks and faults
     - ``signoff/``, ``scripts/``, ``tests/``
   * - Hand-off views: abstract, timing models at three corners, pin order,
       mode constraints
     - ``views/``
   * - GDS, power and plain netlists, parasitics at three corners
     - built by ``make views``, not committed
   * - Specification, interface, floorplan, review findings, integration
       guide
     - ``doc/``
   * - Run table and run records
     - ``runs/``

Figures of 1.0
~~~~~~~~~~~~~~

Every figure below comes from full-7 on commit 00bf327 and equals that of
full-5 on commit f4d949d, unless the run column says otherwise.

==========================================  =============================  ======================================  ========
Figure                                      Limit or target                Result                                  Run
==========================================  =============================  ======================================  ========
Setup, slow 1.08 V 125 C, func / shift      0 ns at 7.142 / 40 ns          +0.273 / +4.984 ns                      full-7
Hold, fast 1.32 V -40 C, func / shift       0 ns                           +0.081 / +0.081 ns                      full-7
Core clock skew, slow                       0.20 ns (derived)              0.189 ns                                full-7
Core clock insertion, slow                  1.3 ns (derived)               1.627 ns, missed                        full-7
Port register skew, slow                    0.5 ns                         0.062 ns                                full-7
Latency, last sample to first channel       at most 24 cycles              21 cycles                               full-7
Pass-through latency                        exactly 2 cycles               2 cycles                                full-7
Throughput                                  1 channel a cycle              1.0                                     full-7
Power, sustained workload, typical          none                           68.9 mW                                 full-7
Static IR drop, fed at the strap ends       2%                             0.81% VDD, 0.80% VSS                    full-7
Die                                         1.6:1 at 52% utilization       1,997.76 x 1,247.40 um                  full-7
Cells, synthesized / placed                 64,000 at most                 30,485 / 40,647                         full-7
DRC, LVS, antennas                          no marker                      0, clean, 0                             full-7
Coverage, lines and branches                90%, 85%                       100%, 100%                              full-7
Mutants                                     70%                            100%                                    full-7
Faults planted and caught                   every one                      20 of 20                                full-7
Committed views equal to rebuilt            every one                      7 of 7                                  full-7
Timing models against block timing          tolerance per arc              every arc within, 4,884 compared        full-7
Continuous integration                      every step                     10 of 10                                CI on 8cf37be
==========================================  =============================  ======================================  ========

What was not run in 1.0
~~~~~~~~~~~~~~~~~~~~~~~

- No chip-level run has read the views. Pin access by a chip router, and the
  timing models at a chip's top, were not tried.
- Equivalence covers the functional mode only, and 577 of 19,054 compare
  points of the RTL against the netlist rest on 20,000 random cycles, not on
  a proof.
- DRC and LVS treat the SRAMs as black boxes. The kit's extra rules were not
  run, and metal density was not checked. The block carries no metal fill.
- The IR drop is static. Dynamic drop and electromigration of signal wires
  were not measured.
- Power leaves glitches out, because the activity comes from a simulation
  without cell delays.
- The kit's extraction rules are nominal only. The slow and fast RC are taken
  as 1.12 and 0.88 times the nominal capacitance.
- The kit has no SRAM model at -40 C. The fast corner reads the SRAMs' model
  at 1.32 V -55 C, so fast-corner figures on paths through the SRAMs rest on
  that model.
- No simulation with back-annotated delays was run. The testbench runs on
  the RTL and on both netlists without delays.

Open weaknesses of 1.0
~~~~~~~~~~~~~~~~~~~~~~

- The core clock's insertion delay is 1.627 ns at slow against the 1.3 ns that
  the floorplan derives. The tree builder pads the nearer regions against its
  own estimate of the gated branches. Six tree structures were tried.
- Two history SRAM pairs are clocked up to 0.06 ns after the registers' mean
  arrival, outside the derived window of 0 to 0.15 ns before it.
- The rows beside the coefficient banks in the pocket columns are fed from
  one side only: 58% of the Metal1 current limit and 6.1 mV of drop (full-3).
- The hold margin is 81 ps at fast, on ``scan_in[1]``, whose port net runs
  1.3 mm. The timing models are up to 7.6 ps optimistic in its setup.
- The worst setup path, +0.273 ns, ends in the first twiddle multiplier,
  whose partial-product adder is a 22-cell ripple carry.
- The timing models count the clock's insertion out of the reset setup arcs
  only after a correction in ``make views``, because the model writer counts
  it in. The clock-to-output arcs carry no on-chip variation derate.
- The abstract leaves TopMetal1 between the supply straps unobstructed.
