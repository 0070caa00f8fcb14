Glitch power of release 3.0
===========================

Release 3.0 draws 79.54 mW on the sustained workload at the typical corner
(1.20 V, 25 C, 6.25 ns) when its activity comes from a simulation with the
layout's delays, and 63.46 mW on the same workload without them. Glitches
therefore add 16.08 mW, 25.3% of the figure without delays. Both figures are
the layout tool's power on the routed database of run r37, whose layout has
the sums of the release runs rel-30e and rel-30f, with the typical
parasitics of its views. The sign-off's power check (70.72 mW on this
layout) leaves glitches out, since its activity comes from a simulation
without cell delays.

The figures come from ``make glitch-power THREADS=1 SIM_THREADS=1`` in r37's
build folder (run glitch-37), which took 5 min 50 s, almost all of it in the
timed simulation. Its report::

    run                             window_ns   covered_ns   pins_annotated   total_mW
    without delays            51513 to 102706    51190.125    148782/148782     63.457
    with delays               51513 to 102706    51192.475    148782/148782     79.536

    glitch_power_mW 16.079
    glitch_power_percent 25.34

    timing checks missed in the timed window 0, in the run up to its end 22

    delays annotated on 38203 of 38203 cells, 146607 of 146607 cell delays applied, 0 errors in the delay file

Method
------

``flow/sdf.tcl`` writes the delays of the routed database at the typical
corner with its extracted parasitics. The locked testbench then runs its
workload on the final netlist with the kit's cell and SRAM models, once with
those delays and once without them. Each run must pass and prints its
sustained window, and a second run of the same stimulus writes the activity
of that window alone. ``scripts/activity_power.tcl`` prices each activity
with the functional constraints, and ``scripts/glitch_report.py`` fails the
check if a run failed, an activity file misses its window by a clock cycle
or more, a cell or delay was not annotated, or fewer than 99% of the pins
took activity from the file. The simulator's activity file holds nets, and
the power tool's own reader matches pins, so the script gives each net's
toggles to every pin on it (tools/README.rst, Notes).

Results
-------

=============  ===============  ============  ==========
Group          Without delays   With delays   Glitch
=============  ===============  ============  ==========
Sequential     21.34 mW         25.33 mW      +3.99 mW
Combinational  20.33 mW         32.50 mW      +12.17 mW
Clock          9.35 mW          9.35 mW       +0.01 mW
Macro          12.45 mW         12.37 mW      -0.08 mW
Total          63.46 mW         79.54 mW      +16.08 mW
=============  ===============  ============  ==========

Of the glitch power, 8.82 mW is internal and 7.26 mW switching, and leakage
does not change. The sequential glitch power is internal alone, from
glitches at the registers' data pins. On the first cut's layout (run
rel-30a) the same check read 63.87 and 79.74 mW (+15.87 mW, 24.9%), where
the combinational glitches lay mostly in the arithmetic: nets driven by
``xnor2``, ``xor2``, ``nand2b`` and ``a21oi`` cells toggled 2.1 to 2.4 times
as often with delays as without.

Against the sign-off
--------------------

On the first cut's activity without delays, OpenROAD's power read 71.20 mW
against the sign-off's 71.19 mW, and the layout tool's 63.87 mW. The whole
difference lies in the registers' internal power at their clock pins, which
the layout tool counts at half of OpenROAD's (tools/README.rst, Notes). Read
by OpenROAD on the first cut, glitches added 18.37 mW (25.8%), because it
also doubles the internal power of the glitches at the registers' data pins.
Added to the sign-off's 70.72 mW, the glitches of the release layout would
give about 87 to 89 mW at the typical corner, over the configuration's goal
of 73.0 mW, which the sign-off judges without glitches.

Fault
-----

``make check-glitch-fault`` reads the timed activity under ``pfb_tb`` in place
of ``pfb_tb/dut``. The power tool then finds no pin of the file and falls back
to its default activity. The check fails, as it must::

    glitch_report: FAIL timed: activity annotated on 0 of 148782 pins (0.00%), below 99%
    check-glitch-fault: PASS, the activity under the wrong scope failed the check

Not checked
-----------

- The typical corner alone was simulated. The delays come from the views'
  parasitics, not from the sign-off's extraction.
- The simulator drops a pulse shorter than the delay of the cell that it
  passes (inertial delay). A real cell passes part of such a pulse, and
  nothing here measures how much.
- Every pin on a net takes the net's toggles, so a glitch that a wire's
  delay would hide from one load still counts at that load.
- The power tool computes internal energy from the slews of static timing,
  not from the slews of each glitch.
- 22 timing checks were missed before the window, all at about 3 ns from
  power-up: the setup of 18 capture registers of history banks 4 and 5 and
  of four clock gates of FFT stage 2's delay line at the first clock edge.
  None was missed in the window.
- The read data of coefficient bank 0 (128 nets) stays unknown through the
  window in both runs, because that bank is never loaded in the workload.
- One seed only.
