First full pass at 160 MHz
==========================

Main's four-tap block was taken from its sources to GDS at a core period of
6.25 ns and signed off whole by ``signoff/pfb.toml`` in release 1.3's outline
and pins. The RTL is that of commit 3a1ff9a, unchanged by the speed grade
(the trial placement's record decided that, see the trial record).

.. image:: speed_grade_layout.png
   :width: 700
   :alt: The routed four-tap layout at 160 MHz: the history column on the
         west edge with its four channels, the coefficient banks north and
         south with their capture fences along the pin edges, the corridor
         and pockets of the pass-through bus, and the TopMetal1 straps

Runs
----

============  =======  ==========================================================  ======================
Run           Commit   What changed                                                Verdict
============  =======  ==========================================================  ======================
trial-160b    fbcd21d  the trial flow to GDS, ``--only slack,electrical,clocks``    3 of 3 passed
full-23       db70bf5  hold cells kept on the SRAMs' own branches; whole run        FAIL: faults 9 of 14
full-24       111c88d  synthesis at high effort; the derivative's release flow      SIGNOFF PASS
power-140     111c88d  the layout of full-24 at 140 MHz, ``--only power,ir``        2 of 2 passed
============  =======  ==========================================================  ======================

full-23 passed every check but the faults: the project's floorplan check
failed on the clean layout (utilization 53.01% at the floorplan against 52%
within one point, 616,689 um2 of cells after the scan swap at the default
synthesis effort, 609,644 um2 at 140 MHz in full-22), so the four layout
faults that run it could not be judged, and the fault ``view_netlist_swap``
expected its swapped pin on ``scan_in[1]`` where the new netlist has
``scan_in[3]``. Synthesis at high effort took the cells to 612,251 um2
(52.82%) and the ECO stage's setup at slow from +0.26 to +0.30 ns; the fault
now expects the pin alone. full-24 is the first full pass.

full-24: ``make signoff-level LEVEL=pfb THREADS=7 SIGNOFF_FLAGS=--record``,
28.6 minutes, then the project's own checks on the same layout (all passed):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed, 1087 s
   PASS  faults       14 of 14 items passed, 77 s
   figures: ... synth_cells=32775 ... power_mw=70.032 period_ns=6.25 setup_slack_ns=0.30816 hold_slack_ns=0.098807
   SIGNOFF PASS pfb: 31 passed; not applicable: rebuilt, levels, record

Timing
------

Worst path of each mode and corner (full-24):

======  ======  =============  ============================================================================
Mode    Corner  Slack (ns)     Path
======  ======  =============  ============================================================================
func    slow    setup +0.308   ``u_fft.u_stage1`` read pointer to delay-line word ``g_word[14].word_q[15]``
func    typ     setup +1.398   ``pass_in_data[95]`` to ``u_pass.stage1_data[95]``
func    fast    setup +1.651   ``pass_in_data[95]`` to ``u_pass.stage1_data[95]``
func    slow    hold +0.296    ``u_regs.access_wdata[30]`` to coefficient bank 1
func    typ     hold +0.175    ``u_regs.access_wdata[13]`` to coefficient bank 1
func    fast    hold +0.099    ``u_regs.access_wdata[13]`` to coefficient bank 1
shift   slow    setup +5.335   ``core_rst_n`` to the reset synchronizer's first flop
shift   typ     setup +5.977   the same
shift   fast    setup +6.348   the same
shift   slow    hold +0.335    ``u_input.sample_i[7]`` to ``u_input.read_sample[15]``
shift   typ     hold +0.188    ``reg_wdata[27]`` to ``u_regport.wdata_q[27]``
shift   fast    hold +0.099    delay-line word to delay-line word on a scan chain
======  ======  =============  ============================================================================

At slow, no endpoint lies within 0.3 ns of failing but two (+0.308 and
+0.311 ns). The nearest classes (sign-off parasitics, the record of
``make timing-record RECORD_STAGE=signoff``) are the FFT delay-line words and
stage outputs from their read pointers (+0.308 to +0.372 ns), the twiddle
products from the twiddle index (+0.329 ns) and the MAC products and sums
(+0.379 to +0.386 ns).

Watched paths at slow: the worst clock-gate enable keeps +0.693 ns (an FFT
stage 1 delay-line gate from its counter); the control, status, frame-error
and saturation gates keep +1.344, +1.917, +1.883 and +2.126 ns; the capture
gates of the banks +4.31 to +4.80 ns. The register read path into
``u_regs.read_data`` keeps +0.859 ns (from ``access_address[0]``).

SRAM reads and the lead
-----------------------

=================  =================  ============  =====================
Bank               Read, sign-off     Lead (ns)     Inputs, sign-off
=================  =================  ============  =====================
coefficient 0      +0.438 ns          0.411         +1.414 ns
coefficient 1      +0.609 ns          0.414         +2.423 ns
history 0          +0.431 ns          0.358         +1.876 ns
history 1          +0.432 ns          0.368         +1.924 ns
history 2          +0.446 ns          0.386         +2.240 ns
history 3          +0.442 ns          0.371         +2.246 ns
history 4          +0.425 ns          0.350         +2.233 ns
history 5          +0.437 ns          0.358         +1.641 ns
history 6          +0.464 ns          0.384         +1.846 ns
history 7          +0.423 ns          0.372         +1.510 ns
=================  =================  ============  =====================

The reads and inputs are the sign-off's slack at slow on each macro's worst
read and worst input path. The leads are the clock check's, from each SRAM
clock pin to the mean clock of its own capture registers at slow (0.350 to
0.414 ns, spread 0.063 ns, window 0.25 to 0.45 ns). With release 1.3's flow
at 6.25 ns (trial-160a) the leads were -0.024 to +0.021 ns and the reads,
timed on that run's sign-off parasitics, -0.018 ns (coefficient bank 0) to
+0.113 ns; the sign-off itself read -0.014 ns on coefficient bank 0.

Clock tree
----------

=====================================  ==============  ==========================
Figure                                 Target          full-24
=====================================  ==============  ==========================
Insertion, sign-off, slow              1.3 ns          1.299 ns
Skew, sign-off, slow                   0.20 ns         0.156 ns
Registers' span, clock check           0.20 ns         0.176 ns (1.225 to 1.402)
Registers' mean arrival, clock check   1.3 ns          1.287 ns
Clock-gate pins, clock check           apart           0.630 to 1.002 ns
SRAM clock pins, clock check           apart           0.876 to 1.032 ns
Port register skew                     300 ps          61 ps
Clock slew                             150 ps          77 ps
Hold cells in front of SRAM inputs     own branches    52, none feeding other logic
=====================================  ==============  ==========================

The sign-off's insertion of 1.299 ns leaves 1 ps under its target.

Power, drop and cells
---------------------

==================================  ==================  ==================  ==================
Figure                              full-22, 140 MHz    full-24, 160 MHz    power-140, 140 MHz
==================================  ==================  ==================  ==================
Power, sustained workload, typical  60.995 mW           70.032 mW           61.294 mW
Clock                               7.98 mW             8.92 mW             7.81 mW
Sequential                          23.97 mW            27.52 mW            24.08 mW
Combinational                       18.11 mW            21.15 mW            18.51 mW
Macros                              10.93 mW            12.44 mW            10.89 mW
Worst static drop                   1.20%               0.89% (10.7 mV)     0.78% (9.4 mV)
Synthesized cells                   32,081              32,775              the same layout
Cell area (no fill)                 705,139 um2         706,012 um2
Repair buffers, hold cells          6,173, 313          5,712, 114
==================================  ==================  ==================  ==================

The goal at 160 MHz is at most 73.0 mW: 70.03 mW is 0.5% above the 69.7 mW
that full-22 scales to. At 140 MHz (power-140: ``make power-140``, the
functional mode and the workload at 7.142 ns, the workload window 58.5 us
against 51.2 us at 160 MHz) the same layout draws 61.29 mW, under release
1.2's goal of 62.0 mW and 0.30 mW (0.5%) above main's layout at 140 MHz, so
it can take release 1.3's place in a 140 MHz tile for power as well. The
synthesized netlist has 694 cells more than at 140 MHz (the ceiling is
64,000), and the layout has fewer repair buffers (rebuffer, fanout and slew
buffers) and fewer hold cells than full-22, so no buffer was added for speed
beyond what synthesis builds into the logic.

Releases rebuilt
----------------

``make release-1.3`` and ``make release-t3-1.0`` on main (commit fbcd21d,
flows at 8 and 7 threads) rebuilt both releases from their commits, and
every sum matched its release file: release 1.2 inside 1.3 (final DEF,
netlist, synthesized netlist, scan order, GDS without writing times), the
ECO of release 1.3 (the same five), and ``pfb_t3`` 1.0 (final DEF, netlist,
synthesized netlist, scan order, the SPEF of three corners, the power
netlist, GDS without writing times). full-24 held the four-tap layout to the
rebuilt release 1.3, and full-25 t3 the derivative to its rebuilt release
1.0.

Not run
-------

Glitch power (the workload runs without cell delays), the kit's extra DRC
rules, metal density and a stricter antenna deck on the four-tap layout at
160 MHz, views at 160 MHz, and chip-level use. The sign-off's equivalence
check leaves some compare points to random simulation.
