Release 1.0 sign-off run
========================

full-7 is the release run of Turret-PFB 1.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of commit 00bf327, with build/
empty at the start. It ran from 22:02 to 22:16 UTC, 13 min 23 s for
synthesis, the layout flow, the views, the whole sign-off run and the
project's own checks, and ended SIGNOFF PASS with 32 checks passed.
signoff/pending was empty.

The run differs from full-5 and full-6 in what it judges, not in the layout.
It built the hand-off views before the command ran, and the command compared
the seven committed views with them (``rebuilt``, 7 of 7 equal). The faults
check planted 20 faults, the seven release faults in the RTL, nine on the
project's own checks and four on the view checks, and each was caught. The
record check found every figure within its bound of runs/signoff.csv (full-5),
and every figure of the run equals full-5's.

The command's verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  crossings    8 of 8 items passed, 77 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  antenna      1 of 1 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  corners      12 of 12 items passed, 125 s
    PASS  macros       11 of 11 items passed, 144 s
    PASS  constrained  19 of 19 items passed, 240 s
    PASS  exceptions   3 of 3 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 241 s
    PASS  sdc          21 of 21 items passed, 248 s
    PASS  routing      6 of 6 items passed, 317 s
    PASS  power        4 of 4 items passed, 366 s
    PASS  rtl          7 of 7 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  mutants      2 of 2 items passed, 473 s
    PASS  ir           2 of 2 items passed, 504 s
    PASS  drc          3 of 3 items passed, 513 s
    PASS  lvs          11 of 11 items passed, 547 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       20 of 20 items passed, 86 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pfb: 32 passed; not applicable: frozen, levels

Two checks were not applicable. ``frozen`` has nothing to judge, because the
configuration names no frozen block or netlist. ``levels`` has nothing to
judge, because the block is flat: its only macros are the kit's SRAMs, which
come with their own netlists.

The command's notes say what its checks left out:

- equivalence compares the functional mode only (scan enable and test mode
  low), without the ``scan_out`` ports, and 577 of 19,054 compare points of
  the RTL check rest on 20,000 random cycles rather than a proof (bits of the
  first twiddle multiplier);
- four mutants were set aside by rule, each touching only idle SRAM pins,
  unused reads, word order or scan mode;
- the crossings check does not search the shift mode, and judges structure
  only;
- DRC and LVS treat the SRAMs as black boxes, the kit's extra rules were not
  run (over 10,000 cells), and metal density was not checked;
- the router's checker skips some LEF58 enclosure rules, and nets with a
  non-default rule were held to the LEF's spacing;
- power counts activity from a run without cell delays, so glitch power is
  left out, and the IR drop is static, fed at the 22 strap ends of each rail;
- the extraction rules are nominal only, with the slow and fast RC taken as
  1.12 and 0.88 times the capacitance;
- ``core_rst_n`` and ``reg_rst_n`` are timed by their delay bound alone.

After the command, ``make views`` had passed its four checks (abstract
against the DEF, formats, timing models against the block's timing, netlists
against the DEF), and the project's checks passed: no withdrawn macro, the
floorplan and scan targets, the clock tree (skew 0.189 ns at slow, insertion
1.627 ns), no TopMetal2 shape, the power sources at the strap ends, scan
shift through all eight chains of the final netlist, and the four-state
start-up of the RTL and the netlist.

==================================  =================  ================
Figure                              full-5             full-7
==================================  =================  ================
Setup WNS, slow, func               +0.273 ns          +0.273 ns
Hold WNS, fast, func / shift        +0.081 / +0.081    +0.081 / +0.081
Clock skew, slow                    0.189 ns           0.189 ns
Power, sustained workload           68.9 mW            68.9 mW
IR drop, VDD                        0.81%              0.81%
Placed cells                        40,647             40,647
DRC markers, LVS                    0, clean           0, clean
Faults caught                       16 of 16 (full-6)  20 of 20
Committed views equal to rebuilt    not compared       7 of 7
==================================  =================  ================

full-8 repeated the release run on commit ab47e55, which adds only the
release notes, the records and the CI set-up to 00bf327, again from a clean
clone with an empty build folder (13 min 10 s). It ended SIGNOFF PASS with 32
checks passed, the same two not applicable, rebuilt 7 of 7, faults 20 of 20
and record 21 of 21, and the view and project checks passed.
