Whole sign-off run on the DRC-clean layout (full-2)
===================================================

This was ``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit
6ed8279, with the lane row and SRAM Metal1 margins of the DRC record and the
supplies fed at the two ends of each TopMetal1 strap. The sign-off command ran
whole, in both modes at the three corners, and then the project's own checks.
It took 32 minutes on 8 threads, 1,763 s of it in the DRC deck, and wrote the
main figures to runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 339 s
   PASS  power        4 of 4 items passed, 361 s
   PASS  rtl          7 of 7 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  lvs          11 of 11 items passed, 636 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  drc          3 of 3 items passed, 1763 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfb: 28 passed; not applicable: lock, frozen, rebuilt, levels,
   faults, record

The lock check was not applicable in this run, because the Makefile then ran
the command from a folder of links that has no locked files beside it. The
same sources passed the lock check from the project's root
(``signoff run signoff/pfb.toml --only lock``), and ``make signoff`` now runs
from the root when the build is in build/.

After the command, every project check passed: no withdrawn macro in any
netlist, the floorplan and scan targets on the routed database, clock skew and
insertion, no TopMetal2 shape in the GDS, the scan shift through all eight
chains of the final netlist, and the four-state start-up run on the RTL and the
final netlist.

=============================  ============================  ============================
Figure                         full-1                        full-2
=============================  ============================  ============================
Setup slack, slow corner       +0.262 ns func, +5.288 shift  +0.185 ns func, +5.269 shift
Hold slack, fast corner        +0.075 ns func, +0.078 shift  +0.061 ns func, +0.061 shift
Clock skew, latency            0.443 ns, 1.336 ns            0.498 ns, 1.361 ns
Port registers from mean       0.277 ns                      0.260 ns
Placed cells, cell area        40,047, 673,523 um2           39,826, 671,876 um2
Utilization                    55.4%                         55.3%
Wire length, vias              2.53 m, 292,756               2.43 m, 289,396
Power, sustained workload      68.2 mW                       67.5 mW
Static IR drop                 0.50% (whole straps)          0.82% (strap ends)
DRC markers                    66                            0
=============================  ============================  ============================

Weaknesses
----------

The clock skew of 0.498 ns sits just under the 0.5 ns that the clocks check
allows for registers at ports in a block with macros, and the tree's own skew
bound of 0.15 ns is not met. The capture registers in the history channels,
at the far ends of their leaves, set it. Hold at the fast corner has 61 ps.
Both pass, with little room for a later change.

Repeat from the project's root (full-3)
---------------------------------------

``make signoff`` was run again on commit e2748c3, with no change to the layout,
now from the project's root. It took 22 minutes and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of full-2, and the project's checks passed after it.
