Release 1.1: functional ECO and sign-off
========================================

Release 1.1 adds the ``SATURATIONS`` register to the routed layout of release
1.0 by a functional ECO, as the functional ECO document describes. This record
gives the rebuilt start, the trials that shaped the ECO stage, what the ECO
added and where, the frozen figures, the timing before and after with the
paths that lost margin, and the release run.

.. image:: release_1_1_changes.png
   :width: 600
   :alt: The layout of release 1.1 with the cells of the functional ECO in
         orange and the repair cells of the ECO stage in magenta, below the
         middle of the core between the history column and the corridor

.. image:: release_1_1_changes_zoom.png
   :width: 600
   :alt: Close-up of the register file and output stage area with the new
         cells marked

Both pictures come from ``make eco-picture`` on the build of full-9. Orange
marks the 138 cells of the functional ECO, magenta the 11 cells that the ECO
stage added after it.

Start: release 1.0 rebuilt
--------------------------

``make release-1.0`` extracted commit 7a1c410 and built it at 8 threads in
1 min 21 s. Its final DEF, final netlist, synthesized netlist and scan order
have the SHA-256 sums of the release runs full-7 and full-8, which the target
now checks. rebuild-1 ran that commit's own ``make signoff`` on the rebuild,
with the rebuild outside the extracted tree, and every figure of
runs/signoff.csv came out equal to full-7's:

=============================  ===============  ===============
Figure                         full-7           rebuild-1
=============================  ===============  ===============
Setup, slow, func              +0.273 ns        +0.273 ns
Hold, fast, func and shift     +0.081 ns        +0.081 ns
Synthesized cells              30,485           30,485
Cell area                      683,504 um2      683,504 um2
Wire length                    2,443,744 um     2,443,744 um
Power, sustained workload      68.87 mW         68.87 mW
Bench cycles, latency          15,568, 21       15,568, 21
Timed endpoints, exceptions    23,873, 8        23,873, 8
=============================  ===============  ===============

rebuild-1 ended SIGNOFF FAIL on two of its faults only (pin_off_edge and
turned_macro): with the build outside the extracted tree, the faults' copies
shared one build folder, so one fault's damaged database reached another's
check. The rebuild now lies inside the extracted tree, as in a clean clone,
and rebuild-2, ``make signoff-1.0`` on that arrangement, ended SIGNOFF PASS
with 31 checks passed: faults 13 of 13, record 21 of 21 against
runs/signoff.csv of 1.0, and the project's own checks after it. Lock and
frozen were not applicable there (no lock beside the extracted tree, and
1.0 freezes nothing).

Trials
------

eco-1, the first build of the functional ECO, kept every released cell in
place, and sign-off passed the layout, timing, equivalence and frozen checks
on it (+0.133 ns setup, +0.106 ns hold). Four builds after it changed the
stage:

- The netlist patch hung 13 new registers' resets on one reset net (21
  loads) and left their clock pins open. The stage now hangs clock, reset and
  scan enable on leaves of the released trees with room under the fanout
  limit of 8.
- One endpoint of 1.0 read 0.079 ns of hold in the ECO stage, against its aim
  of 0.08 ns. Its repair padded 27 ends across the die, and the abstract's
  antenna figures of nine output pins and two obstruction edges changed.
  Hold repair now pads only the ends that miss, and one buffer mended that
  end.
- The 17 new registers made chain 4 17 flops longer than the others, against
  the balanced lengths of the specification. The stage now balances the core
  chains again. Moving flops from each chain's end to the next chain's start
  left three chains ending on flops without a reset and changed the loads of
  a ``scan_in`` buffer in the corridor (the floorplan check's
  ``corridor_cells``). Keeping each chain's first flop and ending it on the
  last flop with a reset mended both, but gave ``u_pass.stage2_valid`` a
  0.3 mm scan wire to the register file, so that ``pass_out_valid``'s clock
  to output grew by 162 ps at slow, and chain 6 then ended on a flop moved
  from 47 places back.
- Runs of flops now move from between a chain's first and last flops to the
  place in the neighbour where they add the least wire, and no flop that
  drives an output port gets another scan load. Every chain keeps its
  released ends, and no output's port timing moved by more than 12 ps.

full-9 is the last of these builds, from a clean clone.

The functional ECO
------------------

Synthesis of the changed RTL gave 30,773 cells (30,485 for 1.0). The netlist
patch, on the reference netlist with the released chains, changed 51 of
30,378 register, macro and port inputs, proved 2,815 nets of the new netlist
equal to nets of the layout, and added 92 gates and 17 registers::

    ECO-0020: Of 30378 inputs of registers, blocks and output ports 51 get
      another signal. 92 gates of the new netlist come, 0 signals are mended
      by a few gates, 30 inputs of gates move. The solver proved 2815 nets
      equal and gave up on 0.
    ECO-0023: Of 40657 cells 16 go and 138 come; 15 pins of cells that stay
      change nets; 214 nets have other pins.

The 138 cells are the 17 registers (``u_regs.saturations[15:0]`` and
``u_output.saturated_both``, swapped for ``sg13g2_sdfrbpq_1``), 110 gates of
the count, its clear and the read multiplexer, and 11 tie cells that hold
inputs of those gates. The 16 gates removed were the read multiplexer's for
the unused address. The sweep found nothing else that drives nothing. The
new cells went into free sites between 962 and 1,602 um in x and 208 and 473
um in y, with every released cell locked. Four cells found no free site
within 12 rows of where the patch put them, the farthest
(``u_regs.saturations[14]``) 117.5 um away.

- Clock: each register joined a leaf of the region root
  ``clock_root_middle_east_south`` that had fewer than 8 sinks, 17 to 104 um
  from the leaf's driver. Nine leaves went to 8 sinks.
- Reset and scan enable: leaves of the released trees, 98 to 209 um and 6 to
  91 um from their drivers.
- Scan: the registers joined chain 4 before
  ``u_fft.u_twiddle1.imag_sine_low_q[9]`` (980 um of scan wire), and 29 flops
  then moved in six runs between neighbouring chains, so every core chain
  holds 779 flops (776 or 777 before). Every chain keeps its released first
  and last flops, and 18 scan inputs were wired anew. The floorplan and scan
  check and the scan shift of the final netlist pass.
- Routing: 254 nets changed their pins and 307 were routed anew, with no
  router or antenna violation.

The ECO stage then found 16 count registers missing setup by up to 1.251 ns
(``u_regs.saturations[1]``), five fanout limits broken by new gates, and the
1.0 endpoint at 0.079 ns of hold. One round added nine fanout buffers, one
slew buffer and one hold buffer, resized six new cells and one released
inverter (``_26590_``), and met every aim (+0.123 ns of setup and +0.108 ns of
hold by its own timing).

Frozen figures
--------------

Sign-off compared the final layout with the final DEF of the rebuilt 1.0.
Ports, pin shapes, pin order, outline, placement and clock tree are kept,
apart from the names under ``except``.

===================  =====  ================================================
Figure               Count  Cells or nets
===================  =====  ================================================
cells_added          149    138 of the functional ECO, 11 of the ECO stage
cells_removed        16     the read multiplexer gates under ``except``
cells_resized        1      ``_26590_``, inv_1 to inv_2, by the ECO stage
cells_moved          0
nets_rerouted        324
===================  =====  ================================================

Timing, release 1.0 against 1.1
-------------------------------

Sign-off's worst slack of each mode and corner, full-7 against full-9:

=====  ======  ===========  ===========  ==========  ==========
Mode   Corner  Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
=====  ======  ===========  ===========  ==========  ==========
func   slow    +0.273       +0.196       +0.347      +0.347
func   typ     +2.263       +2.263       +0.185      +0.190
func   fast    +2.533       +2.533       +0.081      +0.106
shift  slow    +4.984       +4.983       +0.347      +0.347
shift  typ     +5.775       +5.774       +0.185      +0.190
shift  fast    +6.223       +6.223       +0.081      +0.106
=====  ======  ===========  ===========  ==========  ==========

Every figure stays above the ECO stage's aims of 30 ps of setup and 80 ps of
hold. Two paths lost setup margin:

- ``u_output.saturated_both`` to ``u_regs.saturations[14]``, +0.196 ns, is
  the new worst path. It is new logic: the register's 0.51 ns launch, a
  13-stage ripple increment of NAND and NOR gates, and the saturation and
  clear selection, 6.16 ns of data path in all, to a register that found its
  site 117.5 um from its loads. The ECO stage's own timing read the block at
  +0.123 ns.
- ``u_fft.u_twiddle1.imag_cosine_low_q[1]`` to
  ``u_fft.u_twiddle1.imag_low_q[20]``, 1.0's worst path, went from +0.273 to
  +0.200 ns (73 ps less). Its launch register hangs on ``clknet_leaf_19``,
  which took two new count registers and went from 6 to 8 sinks (30.9 to
  46.6 fF): the launch edge arrives 27 ps later with a 24 ps slower slew, the
  register's clock to output grew by 16 ps, and the slower edge carries
  through the path.

Hold improved, because the ECO stage mended the 1.0 endpoint at 0.079 ns
(``scan_in[1]`` into chain 1). The worst hold end is now ``scan_in[6]`` into
``u_pass.stage2_valid``, the first flop of chain 6, at +0.106 ns.

Clock tree, power and drop
--------------------------

=================================  ============  ============
Figure                             full-7        full-9
=================================  ============  ============
Core clock skew, slow              0.189 ns      0.189 ns
Core clock insertion, slow         1.627 ns      1.628 ns
Port register skew                 0.062 ns      0.063 ns
Worst clock slew                   62.7 ps       71.0 ps
Register and SRAM clock span       0.168 ns      0.168 ns
Power, sustained workload          68.87 mW      69.00 mW
Clock power                        8.56 mW       8.59 mW
Static IR drop, VDD                0.811%        0.812%
Placed cells                       40,647        40,780
Cell area                          683,504 um2   685,660 um2
Wire length                        2,443,744 um  2,460,651 um
=================================  ============  ============

The span of register and SRAM clock arrivals comes from ``make
check-clocks`` (1.0's from rebuild-1, the same layout as full-7). The clock
slew grew at the leaves that took new sinks, and no limit binds it.

Views
-----

The abstract and pin order built from full-9 equal those of release 1.0 byte
for byte. The timing models and mode constraints changed: the port timing
against 1.0 is tabled in the integration guide, section Updating from
release 1.0.

Release run
-----------

full-10 is the release run of Turret-PFB 1.1: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of commit 4942bbd, with build/
empty at the start. It ran from 01:31 to 01:46 UTC, 15 min 23 s for the
rebuild of release 1.0, synthesis, the functional ECO, the ECO stage, the
views, the whole sign-off run and the project's own checks, and ended SIGNOFF
PASS with 33 checks passed. signoff/pending was empty. Every figure equals
full-9's, so the record check found all 21 within their bounds. The command's
verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  crossings    8 of 8 items passed, 103 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  slack        36 of 36 items passed, 127 s
    PASS  macros       11 of 11 items passed, 133 s
    PASS  frozen       7 of 7 items passed, 179 s
    PASS  constrained  19 of 19 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 209 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  sdc          21 of 21 items passed, 210 s
    PASS  power        4 of 4 items passed, 331 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  rtl          7 of 7 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  ir           2 of 2 items passed, 527 s
    PASS  drc          3 of 3 items passed, 555 s
    PASS  lvs          11 of 11 items passed, 561 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       22 of 22 items passed, 125 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb: 33 passed; not applicable: levels

``frozen`` passed all seven items: ports, pins, pin order and outline with no
change, placement with the 16 removed gates and the clock tree with the 17
new registers allowed by ``except``. ``equiv`` compared the final netlist
with the resynthesized RTL and ``rtl`` with the new RTL. The faults check
planted 22 faults, the nine release faults in the RTL (the two of the
counter among them), nine on the project's own checks and four on the view
checks, and each was caught. ``levels`` has nothing to judge, because the
block is flat.

The command's notes are those of release 1.0 (equivalence in the functional
mode only, 577 compare points of the RTL check resting on random cycles,
SRAMs as black boxes, the kit's extra DRC rules not run and density not
checked, glitch power left out, a static drop at the strap ends, nominal
extraction rules). After the command, ``make views`` had passed its four
checks, and the project's checks passed: no withdrawn macro, the floorplan
and scan targets with the functional ECO's scan order, the clock tree (span
0.168 ns against 0.20 ns), no TopMetal2 shape, the power sources at the
strap ends, scan shift through all eight chains of the final netlist, and
the four-state start-up of the RTL and the netlist.

Not run: a timing simulation of the timed clears, a chip-level use of the
new views, and the functional ECO on any layout but release 1.0's.

