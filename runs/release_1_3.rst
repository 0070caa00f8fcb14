Release 1.3: the metal-only ECO
===============================

Release 1.3 adds the ``CONTROL`` register (``read_clears``), read-and-clear
of ``FRAME_ERRORS`` and ``SATURATIONS``, and the identity word 0x50464213
to the layout of release 1.2, on its spare cells and with new wiring only.
The start is release 1.2's final database, which ``make`` rebuilds from
main's files and checks against the sums of 1.2's release runs. The figures
below come from the ECO stage's report and from the record run full-16
(``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit ff49263, 28
minutes), which ended SIGNOFF PASS with 32 checks passed and wrote the
figures of ``pfb_eco_1_3`` in runs/signoff.csv. Its final DEF and netlist
are byte for byte those of the build that the tables were read from.

The record run before it, full-15 on commit 555438a, passed every check
but one goal: ``cells_removed`` was 1, because the ECO had taken every load
off a tie cell and removed its net, and the sign-off command counts a cell
with no connection as removed. The ECO stage now moves an input of an
unused spare of the same cluster onto such a tie (below).

.. image:: release_1_3_changes.png
   :width: 700
   :alt: The south-middle of the core around the register file: the 13 spare
         cells that the ECO uses in red, in clusters spare_1_0, spare_1_1 and
         spare_2_0, and the wires of the 36 changed nets in teal

Logic difference
----------------

The released netlist and the reference netlist of the patched RTL differ at
38 points over 131,072 random patterns, as ``eco/differs_1_3.txt`` expects:
the registers of both counters and their clock gates' enables (34), read
data bits 0, 1 and 4, and the new register ``u_regs.read_clears``. The
other 8,077 points compare equal. The gate-level patch (``eco/gates_1_3.txt``)
reads nets of the released netlist that it finds by their function: the
decode of ``access_valid & access_write`` (``_00766_``), of address bits 7:4
and 3:0 (``_00774_``, ``_26502_``), of address 0 (``_03066_``), and the two
nets of a clearing write (``_01999_``, ``_02013_``), each the only net of its
function. After the ECO, the final netlist and the reference agree at all
8,116 points, and sign-off's equivalence check proves them equal.

Spares used
-----------

The first mapping took the nearest free spare of each kind in turn, for
8,402 um of estimated new wire; moves and swaps among free spares brought
it to 4,454 um.

============  ========  ======================  =========================
Gate          Kind      Spare                   Function
============  ========  ======================  =========================
address_six   nor2      spare_2_0_nor2_0        address = 0x06
register_wr.  inv       spare_2_0_inv_0         access_valid & write
write_ctl_n   nand2     spare_2_0_nand2_1       not (write to 0x06)
control_next  mux2      spare_2_0_mux2_0        hold of read_clears
read_clears   sdfrbpq   spare_2_0_sdfrbpq_0     the CONTROL register
clear_any_n   a21oi     spare_2_0_a21oi_0       not (write, or read with
                                                read_clears)
control_rd_n  nand2     spare_2_0_nand2_0       not (read of 0x06 sees 1)
bit0_n, bit0  inv,      spare_1_0_inv_1,        read data bit 0: CONTROL
              nand2     spare_1_0_nand2_1
bit1_n, bit1  inv,      spare_1_0_inv_0,        read data bit 1: identity
              nand2     spare_1_0_nand2_0
bit4_n, bit4  inv,      spare_1_1_inv_1,        read data bit 4: identity
              o21ai     spare_1_1_o21ai_0
============  ========  ======================  =========================

13 of the 325 spare logic cells are used: 7 in spare_2_0, 4 in spare_1_0 and
2 in spare_1_1. The floorplan check's table of what each cluster has left
(``checks/spares_left.rpt``) gives 312 free: 24 flops, 46 NAND2, 49 NOR2, 46
inverters, 24 multiplexers, 24 AOI, 24 OAI, 25 XOR and 25 buffers. Cluster
spare_2_0 has one NOR2, one inverter, one OAI, the XOR and the buffer left.

The pins of 1.2 that take new signals: ``_28435_/A`` and ``_28449_/A``, the
``~(access_valid & access_write)`` inputs of the two clearing-write ORs, take
``clear_any_n``, which opens each counter's clock gate and selects its clear
for a write or a clearing read; the inputs of the repair buffers that alone
drive read data bits 0, 1 and 4 take the new bits, so that the buffers'
long wires stay.

The flop takes its clock from ``clknet_leaf_18_clock_root_middle_east_south``,
an ungated core clock leaf that had 6 sinks, 163 um away; its reset from
``net5671``, one of the 66 reset nets of the register file, all from the core
reset after its test bypass; its scan enable from ``net5302``; and its place
in chain 4, between ``u_regs.written[152]`` and ``u_regs.written[148]``
(780 flops against 779 on the other core chains). The ECO took every load
off one tie cell; the input of an unused NOR2 of its cluster moved to it,
because a cell with no connection counts as removed.

Nets and masks
--------------

36 nets changed their wires: 13 new ones, 8 released nets that gained a
branch (the decode nets ``_00774_``, ``_26502_`` and ``_03066_``,
``_01638_``, ``access_wdata[0]``, the clock leaf, the reset and scan enable
nets), 4 that lost pins (``_00766_``, which also feeds the new inverter, and
the three nets ahead of the read-data buffers), chain 4's net after
``written[152]``, 8 tie nets, and 2 nets that the router moved to make way
(``_25986_``, ``net5311``). The
new nets keep to Metal1 to Metal3. The released nets kept most of their
wires: ``_00766_`` 33 of 47 shapes, ``_26502_`` 54 of 54, the clock leaf 36
of 36.

``make eco-masks`` compares the GDS of 1.3 with that of 1.2 layer by layer:
no cell and no instance changed, and TopVia1, TopMetal1 and every base
layer are as released.

==============  ====  =============  =============  =====  =======
Layer           GDS   Shapes in 1.2  Shapes in 1.3  Added  Removed
==============  ====  =============  =============  =====  =======
Metal1          8/0   199,040        199,034        58     64
Via1            19/0  163,527        163,549        36     14
Metal2          10/0  477,781        477,964        281    98
Via2            29/0  145,624        145,709        112    27
Metal3          30/0  262,494        262,662        240    72
Via3            49/0  40,198         40,213         25     10
Metal4          50/0  66,433         66,461         46     18
Via4            66/0  162,421        162,423        4      2
Metal5          67/0  32,589         32,592         6      3
==============  ====  =============  =============  =====  =======

Nine masks change. Three tries were made to change fewer:

#. The first layout mapped each gate to the nearest spare, cut the read-data
   nets at the flops and let the router use every layer: 208 shapes on
   Metal4, Metal5, Via3 and Via4, setup +0.172 ns through the patch at the
   ECO stage.
#. The released nets that gain a branch were kept to Metal1-Metal3 as well
   as the new ones: the router routed 35 nets anew and removed their Metal4
   and Metal5 wires, which is worse.
#. New gates drove the read-data nets in place of their buffers, to keep
   those nets' wires: the router routed these two-pin nets anew, with their
   Metal5 shapes.

The layout kept (mapping by wire, cuts ahead of the buffers, new nets on
Metal1-Metal3) has 67 shapes of the ECO stage's count on the four upper
masks (68 before the tie fix of full-16). They cannot all go:
the net cut ahead of ``read_data[0]``'s buffer runs on Metal5 in 1.2, and
branches of the released decode nets reach Metal4. Removing Metal4, Metal5,
Via3 and Via4 from the change would need other cut points or spare places,
which were not tried.

Timing
------

The ECO stage times the layout with sign-off's extraction in every mode and
corner, and apart the paths through the new cells and those of the clock
leaf's flops (ns).

======  ======  =========  ========  ===========  ==========  ==========  =========
Mode    Corner  Setup      Hold      Patch setup  Patch hold  Leaf setup  Leaf hold
======  ======  =========  ========  ===========  ==========  ==========  =========
func    slow    +0.202     +0.312    +0.202       +0.645      +0.908      +0.441
func    typ     +2.441     +0.179    +2.849       +0.362      +3.194      +0.263
func    fast    +2.646     +0.100    +4.325       +0.204      +4.526      +0.153
shift   slow    +5.359     +0.313    +33.060      +0.645      +33.766     +0.442
shift   typ     +5.998     +0.179    +35.707      +0.362      +36.052     +0.263
shift   fast    +6.362     +0.100    +37.183      +0.204      +37.384     +0.153
======  ======  =========  ========  ===========  ==========  ==========  =========

At the ECO stage the worst setup path runs from ``access_address`` through
the read multiplexer and the spare inverter and NAND2 of bit 0 into
``read_data[0]``; 1.2's worst path read +0.469 ns at sign-off. Sign-off
reads these slacks (run full-16):

======  ======  ==========  ==========
Mode    Corner  Setup (ns)  Hold (ns)
======  ======  ==========  ==========
func    slow    +0.268      +0.310
func    typ     +2.446      +0.178
func    fast    +2.652      +0.096
shift   slow    +5.371      +0.310
shift   typ     +6.007      +0.178
shift   fast    +6.371      +0.100
======  ======  ==========  ==========

At sign-off the worst setup path ends at ``read_data[4]`` (+0.268 ns), through
the spare inverter and OAI of bit 4, and the next at ``read_data[0]``
(+0.366 ns); the third is release 1.2's worst path (+0.469 ns). Hold is
release 1.2's (+0.096 ns into history bank 7's SRAM at fast). No slew,
capacitance or fanout limit is broken, the port registers lie within
0.066 ns of the mean arrival (goal 0.066 ns), and the sustained workload
draws 60.63 mW (1.2: 60.62 mW).

The ECO stage's own timing read the worst setup 66 ps below sign-off
(+0.202 against +0.268 ns), on the safe side; 1.2's flow had read up to
28 ps above it. Hold agreed to the picosecond.

Checks of the ECO layout
------------------------

Router violations 0, antenna violations 0 (no repair needed), cells added,
moved and removed 0 at the stage and at sign-off's ``frozen``. The project's
checks on the layout (``make check-eco-1.3``): floorplan and spares PASS
(chains 779 x 6 and 780, the used flop on a listed chain with ``scan_en``
and the register file's reset), clocks PASS (mean insertion 1.252 ns, span
0.133 ns, the used flop counted at 1.318 ns on a leaf of 7 sinks), scan shift
through all eight chains PASS, four-state start-up of the patched RTL and of
the ECO netlist PASS, power sources, TopMetal2, withdrawn macro and RTL
connections PASS.

The release run full-17 (clean clone of commit 3ca414e, empty build folder)
ended SIGNOFF PASS with 33 checks passed, faults 30 of 30 and record 21 of
21, with the same final DEF and netlist. The kit's extra DRC rules (run
extra-drc-13) found no marker in 862 rules.

What was not run: a timing simulation of the new paths, metal density,
power at the slow and fast corners, and a try of cut points that keep Metal4
and Metal5 as released.
