Derivative pfb_t3: first synthesis, floorplan and full pass
===========================================================

The derivative ``pfb_t3`` (three taps, eight 256x32 history banks) was
built from main's sources with ``make LEVEL=pfb_t3``. This record covers its
first synthesis, the floorplan and placement of that trial netlist, and the
first whole pass to GDS and sign-off.

First synthesis
---------------

The trial netlist is the RTL of commit 857582a; the later change of the
top's define (3a1ff9a) left the netlist's logic as it was. Instances count
the ten macros.

=====================================  ===========  ===========  ===============
Figure                                 ``pfb``      ``pfb_t3``   Plan for pfb_t3
=====================================  ===========  ===========  ===============
Instances after synthesis              32,091       30,253       about 29,000
Cell area after synthesis              529,149 um2  500,208 um2
Cell area after the scan swap          609,644 um2  577,211 um2  about 570,000
Flops                                  5,536        5,296
Clock gates                            82           82
Macros                                 667,777 um2  496,886 um2  496,886 um2
Worst slack, ideal clocks, no repair   -1.226 ns    -1.011 ns
=====================================  ===========  ===========  ===============

Three taps save 28,941 um2 of cells after synthesis and 32,433 um2 after
the scan swap, close to the plan's corrected estimate of about 25,000 um2
(the review's T-8). The instance count is 1,253 over the plan's estimate
and far below the ceiling of 58,000.

Floorplan of the trial netlist
------------------------------

The floorplan computed the outline from the netlist: 1,844.64 x 1,152.90 um
(1.600:1 on the die), core 1,825.44 x 1,130.22 um, 52.06% utilization.
The plan's history column fitted (the review's T-2):

.. code-block:: text

   floorplan: channel of banks 6 7: 122 wires leave it in the netlist, sized for 122, needs 36.6 um
   floorplan: channel of banks 4 5: 122 wires leave it in the netlist, sized for 145, needs 43.5 um
   floorplan: channel of banks 2 3: 122 wires leave it in the netlist, sized for 122, needs 36.6 um
   floorplan: channel of banks 0 1: 122 wires leave it in the netlist, sized for 122, needs 36.6 um
   floorplan: column needs 8 x 118.78 um of banks, 153.3 um of channels and 0.00 um of lane, 1103.5 um of 1130.2 um

The 122 wires of a pair are two banks of 8 address, 32 read data and 4
control wires, the pair's shared 32-bit write bus, the clock and the scan
enable; the channel of H4 and H5 also carries the 23 down-converter wires
through its mouth. The column leaves 26.7 um, and the channels were widened
to 43.27 um (50.17 um for H4 and H5) to fill the core height.

Placement
---------

``make LEVEL=pfb_t3 place`` timed the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and 0.21 ns of uncertainty: worst slack
+0.231 ns, no negative slack. The worst path runs from the read pointer of
FFT stage 1 through its delay line's read mux and butterfly sum; the
history read keeps +1.17 ns and the bank select +3.81 ns. No RTL path
called for a change. Global routing of the placement had no overflow. The
floorplan document gives the region densities, the clock tree stage's
figures and the congestion by layer.

.. image:: pfb_t3_placement.png
   :width: 600
   :alt: pfb_t3 after placement: the history column on the west edge, the
         coefficient banks north and south, the corridor with its pockets

.. image:: pfb_t3_congestion.png
   :width: 600
   :alt: Use of the busiest signal layer in each gcell of the global routes
         of the placed pfb_t3; the busiest strip lies east of the column
         between the channel mouths

First full pass, full-20
------------------------

Full-20 is ``make signoff`` at 8 threads from a clean clone of commit
6a971d4 with an empty build folder (61 minutes): both levels built from
main's sources to GDS, each level's whole sign-off, and the project's own
checks on each. On ``pfb_t3`` the router ended with no violation and no
antenna violation. Its sign-off:

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, crossings, antenna,
         grid, bench, parasitics, electrical, slack, corners, coverage,
         macros, clocks, constrained, exceptions, sdc, routing, lvs, power,
         gatesim, mutants, ir, drc (3 of 3), goals (5 of 5)
   N/A   frozen, rebuilt, levels, faults (1 fault is planted only at a release)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pfb_t3: run once with --record, and commit it
   SIGNOFF FAIL pfb_t3 (not signed off): 29 passed; failed: record

Worst slack of each mode and corner at sign-off:

=====================  ===========  =============================================
Mode, corner           Slack (ns)   Path
=====================  ===========  =============================================
func setup, slow       +0.354       FFT twiddle 1 index to its cosine register
func setup, typical    +2.330       ``pass_in_data[121]`` to its first stage
func setup, fast       +2.571       ``pass_in_data[121]`` to its first stage
func hold, slow        +0.292       history sample to bank 1's ``A_DIN[8]``
func hold, typical     +0.181       ``scan_in[0]`` to a register port flop
func hold, fast        +0.101       FFT stage 3 delay word, scan path
shift setup, slow      +5.347       ``core_rst_n`` to its synchronizer
shift setup, fast      +6.355       ``core_rst_n`` to its synchronizer
shift hold, slow       +0.329       ``reg_wdata[14]`` to its capture flop
shift hold, fast       +0.101       FFT stage 3 delay word, scan path
=====================  ===========  =============================================

Other figures of the run: power of the sustained workload 55.82 mW at the
typical corner, against 60.63 mW for release 1.3 (full-16) and 60.99 mW for
main's four-tap layout in the same run; static IR drop 0.84% on VDD and
0.82% on VSS; port register skew 0.055 ns (``core_clk``, slow); clock slew
at most 54 ps; 662,790 um2 of cells; 2.18 m of wire. The clock check gave a
mean insertion of 1.290 ns and a span of 0.134 ns at the slow corner
(targets 1.3 and 0.20 ns).

The project's own checks passed on ``pfb_t3`` (withdrawn macro, RTL
connections, clocks, GDS, power sources, scan shift through 8 chains,
four-state start-up) except the floorplan check:

.. code-block:: text

   check_floorplan: FAIL pass_reach: farthest pass-through flop 83.7 um from its pin (about 100 um, up to 115), 1 not traced

The output of ``u_pass.stage2_data[116]`` feeds its port buffer and a hold
buffer of the scan chain, and the trace from a flop to its port followed
only the last repeater on a net. It now follows every repeater (commit
523d143); on the same layout the check then passed with no flop
untraced.

The four-tap level in the same run ended SIGNOFF FAIL with 31 checks
passed and only ``record`` failed: its recorded setup slack was release
1.2's (+0.469 ns, full-12), and main's new four-tap layout reads +0.244 ns
(FFT twiddle 2 index to its cosine register). Its frozen check (ports, pins,
pin order and outline of the rebuilt release 1.3) passed, and its own
checks passed.

RTL freeze
----------

Full-20 called for no RTL change, so the derivative's RTL was frozen at
commit 3a1ff9a and its outline fixed as 1,844.64 x 1,152.90 um in its
settings, with two goals on the die's width and height (commit 70cc6b2).

Record runs, full-21
--------------------

Full-21 is the whole sign-off of each level with ``--record`` on commit
70cc6b2, in two clean clones side by side at 7 threads each (``make
LEVEL=pfb signoff-level SIGNOFF_FLAGS=--record`` and the same for
``pfb_t3``; 33 and 25 minutes). The two runs wrote the rows of ``pfb`` and
``pfb_t3`` in runs/signoff.csv, which replace release 1.2's rows of
``pfb``. Both gave the layouts and figures of full-20 (the trace change
moved no cell), and both ended SIGNOFF PASS with the project's own checks
passing after them:

.. code-block:: text

   PASS  goals        9 of 9 items passed
   SIGNOFF PASS pfb_t3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        11 of 11 items passed
   PASS  faults       14 of 14 items passed
   SIGNOFF PASS pfb: 31 passed; not applicable: rebuilt, levels, record

These are not release runs. The derivative's configuration holds one fault,
the bank rule, which runs only at a release, and no hand-off view, and its
spare cells were not yet used by an ECO. The sign-off's equivalence check
notes on both levels that some compare points rest on 20,000 random cycles
rather than a proof (``pfb_t3``: 502 of 17,876, ``pfb``: 582 of 19,108,
mostly FFT twiddle registers); the project's own equivalence check proves
each level's placed netlist in CI.

Full-22, ``make signoff`` at 8 threads from a clean clone of commit 346353a
(the records above) with an empty build folder (54 minutes), rebuilt
release 1.3, built both levels and ended:

.. code-block:: text

   PASS  faults       14 of 14 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pfb: 32 passed; not applicable: rebuilt, levels
   PASS  goals        9 of 9 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pfb_t3: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the project's own checks passing on both levels and every figure equal
to full-21's.

Not run on ``pfb_t3``: the kit's extra DRC rules, metal density, power at
the slow and fast corners, glitch power, the stricter antenna deck, and
any chip-level use.
