Release 1.2 layout
==================

Release 1.2 lays the current RTL out anew by the main flow, in the outline
and with the pins of releases 1.0 and 1.1, to recover power and to carry
spare cells. The figures below come from full-12, the whole sign-off run of
commit 2e85cc7 from a clean clone with an empty build folder (``make signoff
SIGNOFF_FLAGS=--record``), whose layout is byte for byte that of the release
run full-13 (same final DEF and netlist). Release 1.1's figures are those of
full-9, and its power breakdown is the power record of release 1.1.

.. image:: release_1_2_spares.png
   :width: 600
   :alt: Placed and routed layout of release 1.2: history banks on the west
         edge, coefficient banks on the north and south edges, the corridor
         with its pockets, the TopMetal1 straps, and the 25 spare clusters in
         orange on a 5 x 5 grid east of the history column

What changed
------------

* The floorplan takes the outline fixed at RTL freeze as numbers. At the
  floorplan the cells after the scan swap and the macros fill 52.60% of the
  core (606,810 um2 of cells, 667,777 um2 of macros), against 52.06% at
  freeze.
* RTL: the FFT delay lines take their write data through AND gates for each
  group of words, and seven new clock gates take 377 registers of the
  register file. The saturation count forms count plus one and plus two
  from its own output. Synthesis gives 32,061 cells (30,773 in 1.1).
* A spare cell stage places 25 clusters of 17 cells (425 cells, 5,216 um2)
  before global placement (floorplan description, section Spare cells).
* The upper clock tree is built by script and balanced on global routes
  (floorplan description, section Clock trees; the release 1.2 clock
  record).
* The flow constraints leave out ``scan_en`` into the clock gates' test
  enables, and the ECO stage aims at 60 ps of setup and 100 ps of hold.

Power
-----

Sustained workload, typical corner, functional mode, the same window as
release 1.1 (51,544 to 110,044 ns of the workload run). Both columns are the
sign-off command's power check, broken down by ``scripts/power_breakdown.py``.

==============  ==============  ==============  ===========
Group           1.1 (full-9)    1.2 (full-12)   Change
==============  ==============  ==============  ===========
Clock network   8.59 mW         7.49 mW         -1.10 mW
Sequential      31.76 mW        23.96 mW        -7.80 mW
Combinational   17.72 mW        18.24 mW        +0.52 mW
Macros          10.94 mW        10.93 mW        -0.01 mW
Total           69.00 mW        60.62 mW        -8.39 mW (-12.2%)
==============  ==============  ==============  ===========

The goal of at most 62.0 mW is met. The steps, each a whole power check:

===========================================  ==========  ===================
Run                                          Power       Step
===========================================  ==========  ===================
full-9, release 1.1                          69.00 mW
b0, RTL of 1.1 laid out anew                 67.17 mW    -1.83 mW
i1, RTL of 1.2, release 1.0's clock tree     60.60 mW    -6.57 mW
full-12, RTL of 1.2, scripted clock tree     60.62 mW    +0.02 mW
===========================================  ==========  ===================

The RTL measures gave most of it. The delay lines' words, which held most of
their power in D pins that followed the write bus, fell with the sequential
group (stage 1 of the FFT from 4.95 to 2.01 mW, stage 2 from 2.68 to
1.88 mW), and the register file from 2.29 to 0.07 mW. On the same RTL the
scripted tree took the clock network from 8.03 mW (i1, release 1.0's tree)
to 7.49 mW, but the total stayed within 0.02 mW, because the combinational
group rose by 0.68 mW, mostly in repair buffers. The scripted tree has 1,179
buffers and inverters, 163 of them balancing pads, against 1,077 in i1.

==========================  ==========  ==========
Unit (mW)                   1.1         1.2
==========================  ==========  ==========
``u_history``               7.70        7.64
``u_coef``                  7.05        7.02
FFT stages 1 to 6, control  16.01       10.88
FFT twiddle units           12.79       12.76
``u_mac``                   4.65        4.62
``u_pass``                  2.79        2.79
``u_regs``                  2.29        0.07
``u_input``, ``u_output``   1.28        1.26
Clock tree cells            8.35        7.23
Repair buffers              5.23        5.68
Port buffers                0.44        0.50
Hold buffers                0.39        0.13
==========================  ==========  ==========

Repair buffers rose by 0.45 mW (3,341 to 3,963). Where they were added was
not broken down further. The hold buffers fell from 719 to 229, because
release 1.1 kept release 1.0's hold padding.

Core clock tree
---------------

===================================  ============  ============
Figure                               1.1           1.2
===================================  ============  ============
Levels of cells to the deepest sink  14            10
Tree buffers and inverters           1,167         1,179
Of them behind a clock gate          631           669
Clock gates                          73            80
Wire of the tree                     22.6 pF       19.3 pF
Clock network power                  8.59 mW       7.49 mW
Mean insertion, slow (clock check)   1.628 ns      1.252 ns
Span, slow (clock check)             n/r           0.129 ns
Latency, slow (sign-off)             1.628 ns      1.252 ns
Skew, slow (sign-off)                0.189 ns      0.140 ns
Port register skew, slow             0.063 ns      0.066 ns
Worst clock slew                     71.0 ps       84.3 ps
===================================  ============  ============

Both targets of the clock check are met (1.3 ns and 0.20 ns). The port
register skew is 3 ps wider than release 1.1's, set by
``u_regs.read_data[1]``, which is behind its new clock gate and arrives
0.066 ns before the mean; the limit is 0.5 ns.

Timing
------

Worst paths of full-12 at each mode and corner (sign-off command, extracted
parasitics, 5% OCV):

=====  =======  =======  ========  ======================================================
Mode   Corner   Check    Slack     Path
=====  =======  =======  ========  ======================================================
func   slow     setup    +0.469    ``u_fft.u_stage5.out_i[0]`` to a stage 6 delay word
func   slow     hold     +0.310    a stage 2 delay word to ``u_fft.u_twiddle2``
func   typical  setup    +2.446    ``pass_in_data[12]`` to ``u_pass.stage1_data[12]``
func   typical  hold     +0.178    ``reg_wdata[27]`` to ``u_regport.wdata_q[27]``
func   fast     setup    +2.652    ``pass_in_data[12]`` to ``u_pass.stage1_data[12]``
func   fast     hold     +0.096    ``u_input.read_bank[7]`` to history bank 7's SRAM
shift  slow     setup    +5.371    ``core_rst_n`` to ``u_core_reset.stage1_q``
shift  slow     hold     +0.310    as in func
shift  typical  setup    +6.007    ``core_rst_n`` to ``u_core_reset.stage1_q``
shift  typical  hold     +0.178    ``reg_wdata[27]`` to ``u_regport.wdata_q[27]``
shift  fast     setup    +6.371    ``core_rst_n`` to ``u_core_reset.stage1_q``
shift  fast     hold     +0.100    between two stage 3 delay words
=====  =======  =======  ========  ======================================================

Every mode and corner is above the aims of 30 ps of setup and 80 ps of hold.
The saturation count path, release 1.1's worst (+0.196 ns), has 1.4 ns of
setup slack with its next values formed from the count alone (layout i1).
The ECO stage added 60 cells, resized 3 and rerouted 147 nets.

Layout
------

=========================  ==============  ==============
Figure                     1.1             1.2
=========================  ==============  ==============
Synthesized cells          30,773          32,061
Placed cells, fill out     40,780          42,519
Cell area                  685,660 um2     706,299 um2
Utilization (routed)       55.9%           56.7%
Wire length                2.461 m         2.497 m
Static IR drop, worst      0.81%           0.74%
DRC, LVS, antennas         0, clean, 0     0, clean, 0
=========================  ==============  ==============

The cell area grew by 3.0%: the isolation gates (1,464), the spare cells
(5,216 um2), the new clock gates and the repair buffers. No cell that serves
the function was removed. Scan chains hold 82 (``reg_clk``) and 779 flops
each (seven ``core_clk`` chains); the 25 spare flops are on no chain.

The kit's extra DRC rules, which a release run of a block this size leaves
out, ran once on the final GDS of the same layout (``signoff run
signoff/pfb_extra_rules.toml --only drc``, run extra-drc-12 on the build of
commit b9fede2, whose final DEF and netlist equal full-12's): 862 rules, no
marker, 24.5 minutes.

Views
-----

``make views`` rebuilt every view and the view checks passed. The pin order
is byte-identical to release 1.1's. The abstract keeps the outline, every pin
and the straps; its antenna figures (the partial metal areas of 813 pins and
the maximum ratios of 189) and the windows of its obstructions follow the new
routing. The timing models and the mode constraints are new, because the
clock insertion fell by about 0.38 ns; the integration guide gives the new
ranges and the port timing against release 1.1.

Sign-off
--------

Full-12 ended SIGNOFF FAIL with 31 checks passed and one failed: the faults
check caught the damaged view netlist on ``scan_in[1]``, but the fault
expected the message on ``scan_in[6]``, the net of release 1.1's layout. The
fault now expects ``scan_in[1]``, and the spare cluster fault passes its
thread count to the flow settings; the faults check then passed 14 of 14 on
the full-12 build. The project's own checks passed after it.

Full-13, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit e710473 with an empty build folder, took 21 minutes and ended::

    PASS  faults       23 of 23 items passed, 228 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb: 33 passed; not applicable: levels

and the project's own checks passed after it. Its final DEF has the same
SHA-256 sum as full-12's.

Not run
-------

* Power at the slow and fast corners, and with glitches: the power check
  reads typical activity without cell delays.
* A timing simulation of the new clock gates' enables; they are timed by the
  sign-off command (every enable above 1.37 ns of setup on layout i1).
* The metal density rules.
