First routed layout
===================

These runs took the full RTL through the whole flow to a merged GDS
(``make finish``) and ran the sign-off layout checks on it
(``make signoff-layout``: slack, electrical, clocks, placement, macros, grid,
routing and antenna). The floorplan is the one of the channel routing record,
and each run starts from synthesis. A run takes about 2.5 minutes to the GDS on
8 threads, and the checks 4 to 5 minutes.

.. image:: first_route.png

Results of route-4
------------------

================================  ======================================
Figure                            Value
================================  ======================================
Placed cells                      39,888 (675,465 um2 without fill)
Utilization                       55.4% of the core, macros included
Global route overflow             2 tracks on Metal4 (0.3 adjustment)
Router violations                 0
Antenna violations                0 (1,258 diodes at SRAM pins, 1 added)
Signal wire                       2.52 m, 286,965 vias
Setup, slow corner                +0.362 ns
Hold, fast corner                 +0.081 ns (shift mode +0.088 ns)
``core_clk`` insertion            1.29 to 1.65 ns slow, 0.59 to 0.75 ns fast
``core_clk`` skew (sign-off)      0.413 ns; port registers within 0.22 ns
``reg_clk`` insertion             0.56 to 0.58 ns slow
Clock slew at the registers       64 ps at the typical corner
TopMetal2 shapes in the GDS       0
================================  ======================================

The worst setup path runs in the first twiddle multiplier, from
``u_fft.u_twiddle1.index_q[2]`` to ``real_cosine_high_q[25]``. The worst hold
path at the fast corner ends at ``A_ADDR[3]`` of H2. Every sign-off layout
check passed its items. Each check still fails its own pending row, which says
that the check has nothing to wait for any more.

Port buffers (route-1 to route-2)
---------------------------------

Route-1 failed two items::

    fail port_buffers: 53 ports meet logic with no buffer or pad between:
         chan_i[1], chan_i[2], chan_input[0], chan_input[1], chan_input[2] and 48 more
    fail hold/func/fast_1p32V_m40C: -0.008124 ns (at least 0), scan_in[1] to
         u_history.g_bank[1].u_sram.dout_q[9]$_DFF_P_/SCD

The placement stage now buffers every port but the clocks. The buffers of the
``ddc_*`` pins stay in the lane, which got one row, and those of the
pass-through pins in the pockets. The buffer on ``scan_in[1]`` also lengthens
the path to the first flop of chain 1, a capture register of H1 whose clock
arrives 0.36 ns after the mean. Route-2 passed both items, with +0.499 ns of
setup and +0.008 ns of hold.

Estimates against extraction (route-3 to route-4)
-------------------------------------------------

Route-3 ran the same scripts on a newer netlist and failed setup at sign-off::

    fail setup/func/slow_1p08V_125C: -0.45072 ns (at least 0),
         u_regs.access_address[0]$_DFFE_PP_/Q to u_regs.read_data[12]$_DFFE_PP_/D;
         9 of 11856 endpoints miss, by 1.241 ns in all

The routing stage had read +0.19 ns on the same layout. The path carries three
hold delay cells (1.6 ns) that hold repair put on ``access_address[0]`` for the
coefficient SRAM's address pins, and it ends through a ``sg13g2_nand3_1`` that
drives 88 fF with a 1.2 ns slew. The flow estimated wires from
``setRC.tcl``'s per-layer values, while sign-off extracts with the kit's rules
and takes the maximum RC at the slow corner, about 11% above nominal.

The clock tree and routing stages now estimate wires from the kit's extraction
rules, and setup repair keeps a margin of 0.1 ns. Route-4 met setup by
+0.362 ns and hold by +0.081 ns at sign-off, and the flow's own figures at the
routing stage (+0.275 ns and +0.100 ns for ``core_clk``) came within 0.09 ns of
them. The tree built on these estimates is also shallower: 1.19 to 1.35 ns of
insertion by the tree builder's estimate, against 1.28 to 1.50 ns before.

Findings
--------

- The flow constraints leave ``scan_en`` free at the functional period. The
  scan output gate added at stitching then gives a path from ``scan_en`` to
  ``scan_out[0]``, a ``reg_clk`` port with a 20 ns output budget, that misses
  by 17.5 ns in the flow's reports, and the path from ``scan_en`` through the
  SRAM enable gates is timed at 140 MHz. Neither exists in a sign-off mode,
  but repair spends buffers on the second.
- Hold repair puts delay cells on shared stems, such as
  ``u_regs.access_address``, which also start setup-critical paths.
- The column of history banks fits the core height with 3.9 um to spare. A cell
  area 1.3% below this run stops the floorplan.

Not checked
-----------

drc, lvs, power, ir and the timing checks of the whole sign-off were not run.
The stricter antenna deck of the closing notes, which sees the SRAM pins, was
not run on the GDS. The equivalence of the routed netlist to the RTL is not
proved.
