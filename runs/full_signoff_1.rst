First whole sign-off run (full-1)
=================================

This was the first ``make signoff`` of the routed layout route-4 (flow of commit
3c865d0), with the sign-off command run whole in both modes at the slow,
typical and fast corners, followed by the project's own checks. It took 26
minutes on 8 threads, 1,538 s of it in the DRC deck. The testbench was the one
of that day, with its last changes still being made, so its figures were
checked again by the later runs.

Every check passed its items except the kit's DRC deck. The other failures
were only pending rows that nothing failed under any more, and those rows were
removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 143 s
   PASS  clocks       16 of 16 items passed, 257 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 502 s
   OPEN  drc          3 of 5 items passed, 1538 s
     fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one
          line is wider than 0.15 um and the parallel run is more than 1.0 um is
          0.22 um' at (410.15, 748.26) in pfb, (545.80, 748.26) in pfb
     fail rule/NW.b1: 64 of '5.1.NW.b1 : Min. PWell width between NWell regions
          (different net) is 1.8 um' at (454.97, 628.62) in pfb, (395.96, 628.62)
          in pfb, (362.24, 628.62) in pfb and 61 more
     note: density was not checked

Main figures
------------

=============================  ==========================================
Figure                         full-1
=============================  ==========================================
Setup slack, slow corner       +0.262 ns (func), +5.288 ns (shift)
Hold slack, fast corner        +0.075 ns (func), +0.078 ns (shift)
Clock skew, latency            0.443 ns, 1.336 ns (core_clk, slow)
Clock slew at registers        72.8 ps (typical)
Port registers from mean       0.277 ns
Cells (synthesis, placed)      30,485, 40,047
Cell area, utilization         673,523 um2, 55.4%
Die                            1,997.76 x 1,247.40 um
Power (sustained workload)     68.2 mW
Static IR drop                 0.50% (fed over the whole straps)
Router violations, antennas    0, 0
DRC markers                    66
Coverage, mutants              100% lines and branches, 100% and 100%
Latency, pass-through          21 cycles, 2 cycles, 1.0 channel a cycle
=============================  ==========================================

The drop of 0.50% was computed with the block fed over the whole length of its
TopMetal1 pins, which the specification does not promise. The sources were then
set to the two ends of each strap, as the specification's Power section now
states.

The project's own checks (withdrawn macro, floorplan and scan targets on the
routed database, clock skew and insertion, no TopMetal2 shape, scan shift
through all eight chains of the final netlist, four-state start-up on the RTL
and the final netlist) all passed after the sign-off command.

Diagnosis and next step
-----------------------

The 64 NW.b1 markers lie on one line, y = 628.6 um, along the one-row lane that
carries the down-converter pins between the (H4, H5) and (H2, H3) pairs. The
two M1.e markers lie at y = 748.3 um. Both are being traced to their cause in
the flow, and the deck is run again on the fixed layout.
