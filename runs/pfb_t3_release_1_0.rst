Derivative pfb_t3: release 1.0 runs
===================================

Release 1.0 of ``pfb_t3`` was signed off by ``make signoff THREADS=7`` from
clean clones of its release commit 0fdf19d, each with an empty build folder.
That target builds both levels from the sources to GDS, rebuilds release 1.3
for the four-tap level's frozen outline and pins, builds each level's views,
runs ``signoff/pfb.toml`` and ``signoff/pfb_t3.toml`` (the latter with
``--release``: rebuilt views and every fault), and then the project's own
checks on each level.

Runs
----

- rel-t3a, commit 7052c53, about 60 minutes: ``pfb`` SIGNOFF PASS;
  ``pfb_t3`` SIGNOFF FAIL, faults 25 of 37.
- rel-t3c, commit 0fdf19d, 57 minutes: SIGNOFF PASS ``pfb`` (32 passed) and
  ``pfb_t3`` (32 passed, ``--release``); the own checks passed on both.
- rel-t3d, commit 0fdf19d, 58 minutes: the same, with every release sum
  equal to rel-t3c's.
- rel-t3e, ``make release-t3-1.0 signoff-t3-1.0`` on main (commit 8b16139),
  3 and 20 minutes: the release rebuilt from 0fdf19d with every sum matched,
  and SIGNOFF PASS for its own configuration with ``--release`` (31 passed:
  rebuilt 7/7, faults 37/37, record 21/21; lock not applicable in the
  extracted tree, which has no lock folder beside it).

In rel-t3a every check of ``pfb_t3`` but ``faults`` passed. The sign-off
plants each fault in a copy of the project and its build folder, and a
build folder over 3 GB (this one held 5.9 GB: both levels and release 1.3)
is copied without the built files over 1 MB that the run itself does not
read. The layout faults then found no finished database or final netlist,
and the view faults no views, so they failed on the clean copy:

.. code-block:: text

   error turned_macro: the command fails without the fault: make[2]: *** [tests/faults/faults.mk:31: build/pfb_t3/fault/pfb_t3.odb] Error 1
   error withdrawn_macro: the command fails without the fault: check_withdrawn_macro: FAIL build/pfb_t3/pfb_t3/final.v is missing or empty
   error view_pin_moved: the command fails without the fault: make[2]: *** [Makefile:270: check-views] Error 1

Commit 0fdf19d names those files under ``needs`` in both configurations,
after which the twelve faults were caught on a 4.0 GB build folder.

Sign-off excerpts
-----------------

.. code-block:: text

   signoff 1.6d: pfb_t3 (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  slack        36 of 36 items passed, 191 s
   PASS  drc          3 of 3 items passed, 434 s
   PASS  bench        16 of 16 items passed, 459 s
   PASS  power        4 of 4 items passed, 500 s
   PASS  lvs          11 of 11 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  ir           2 of 2 items passed, 715 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       37 of 37 items passed, 392 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfb_t3: 32 passed; not applicable: frozen, levels

The run noted that the kit's extra DRC rules are left out at a release of
over 10,000 cells (run once as extra-drc-t3, without a marker), that the
density rules were not checked (density-t3), and that 502 of 17,876 compare
points of the equivalence check rest on 20,000 random cycles. The four-tap
level in the same run ended SIGNOFF PASS with 32 checks passed, frozen
against the rebuilt release 1.3 among them.

=====================================  ==================
Figure (rel-t3c)                       ``pfb_t3``
=====================================  ==================
Setup, worst                           +0.354 ns
Hold, worst                            +0.101 ns
Core clock insertion / skew, slow      1.282 / 0.146 ns
Port register skew                     0.088 ns
Clock slew, worst                      54 ps
Power, sustained, typical              55.82 mW
Static IR drop, worst rail             0.84%
Cell area (sign-off count)             662,789 um2
Cells of the synthesized netlist       30,243
Die area                               2,126,685 um2
=====================================  ==================

Every recorded figure lay within 2% of runs/signoff.csv (record 21 of 21).

Worst paths
-----------

Worst slack of each check, mode and corner in rel-t3c:

=====  =======  ======  ==========  =======================================================================
Mode   Corner   Check   Slack (ns)  Path
=====  =======  ======  ==========  =======================================================================
func   slow     setup   +0.354      ``u_fft.u_twiddle1.index_q[2]`` to ``u_fft.u_twiddle1.real_cosine_high_q[25]``
func   slow     hold    +0.292      ``u_history.mac_sample[8]`` to history bank 1's SRAM ``A_DIN[8]``
func   typical  setup   +2.330      ``pass_in_data[121]`` to ``u_pass.stage1_data[121]``
func   typical  hold    +0.181      ``scan_in[0]`` to ``u_regport.address_q[1]`` (SCD)
func   fast     setup   +2.571      ``pass_in_data[121]`` to ``u_pass.stage1_data[121]``
func   fast     hold    +0.101      FFT stage 3 delay word 3 bit 36 to word 4 bit 37 (SCD)
shift  slow     setup   +5.347      ``core_rst_n`` to ``u_core_reset.stage1_q``
shift  slow     hold    +0.329      ``reg_wdata[14]`` to ``u_regport.wdata_q[14]``
shift  typical  setup   +5.987      ``core_rst_n`` to ``u_core_reset.stage1_q``
shift  typical  hold    +0.181      ``scan_in[0]`` to ``u_regport.address_q[1]`` (SCD)
shift  fast     setup   +6.355      ``core_rst_n`` to ``u_core_reset.stage1_q``
shift  fast     hold    +0.101      FFT stage 3 delay word 3 bit 36 to word 4 bit 37 (SCD)
=====  =======  ======  ==========  =======================================================================

.. image:: pfb_t3_layout.png
   :width: 600
   :alt: The routed layout of pfb_t3 release 1.0

Sums
----

The two release runs gave the same sums of every release file, which
``flow/release_t3_1_0.sha256`` holds and ``make release-t3-1.0`` checks: the
final DEF, both final netlists, the synthesized netlist, the scan order, the
SPEF at three corners and the GDS (without its writing times). The four-tap
level's final DEF and netlists were equal between the two runs too, and
equal to full-22's.

.. code-block:: text

   cd4b66194993c5d40d36a2920caeadf7e799941188782269d3ecddada339eb2c  pfb_t3/pfb_t3/final.def
   d3666ec977a9c6ede2d6d8e9933b701f40d3eb7bb81197afd8f811a47c92b444  pfb_t3/pfb_t3/final.v
   285032ababc99a0dccdec061846d626b4a577f2ad9012e315dd2332a35715c51  pfb_t3/synth/pfb_t3.v
   91e46a39f8ff99bd78c5ed41ba543112075ef6b7c23b89dd14b8d3d84996aae6  pfb_t3/global_place/scan_chains.txt
   b5082a924db1ecd7963bab161d805a2e5eb5d186faeffe0eaacaeb08b08b1ca8  pfb_t3/views/pfb_t3_slow_1p08V_125C.spef
   f547a504d1e108333d6dd6928b308dad049ff6d6ec44214777fd0317102d44b1  pfb_t3/views/pfb_t3_typ_1p20V_25C.spef
   0080b94c316e1f992d0687db4373940c4c5196c7087b9034caa4e2ef6e64028c  pfb_t3/views/pfb_t3_fast_1p32V_m40C.spef
   233155578180adcf35294c7a92156cb3d6efa54766b077cc2c3857291694e536  pfb_t3/views/pfb_t3_power.v
   3f07e213175201580c3a5370c9b6fcc1ad14e7fd9388de085fe9c75e118dcb6a  pfb_t3/pfb_t3/final.gds

Own checks
----------

After each level's sign-off the project's own checks ran on its finished
layout and passed on both: RTL connections, the floorplan check (macros,
pins, corridor, spare clusters, scan wiring, no TopMetal2), the clock check,
the GDS against the DEF, the power sources against the strap ends, the scan
shift of all eight chains on the final netlist, the four-state start-up of the
RTL and the final netlist, and no withdrawn macro in any netlist or DEF.

.. code-block:: text

   check_connections: PASS every wire of the RTL has a driver
   check_floorplan: PASS
   check_clocks: PASS
   power_sources: PASS the sources are the strap ends of the layout
   check-scan: PASS
   check-fourstate: PASS
