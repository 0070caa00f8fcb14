Output stage limits bench
=========================

An output stage that lets a shifted 2047 with its rounding bit set wrap to
-2048, neither clipped nor counted, passed every test of CI on commit
e8e5110. The fault is a one-line change of ``rtl/pfb_output.sv``::

   old: at_maximum = (upper == '0) && (shifted[OUT_WIDTH-2:0] == '1);
   new: at_maximum = (upper == '1) && (shifted[OUT_WIDTH-2:0] == '1);

Why no test saw it: the main bench's limits trial (``test=full_scale``)
reaches a shifted 2047 only at shift 0, where no rounding bit is added. The
model compares every channel bit for bit, so a channel at that value would
have failed a run; the twelve runs of the main bench, vector files included,
passed on the four-tap RTL with the fault (main-fault below), so none of
them sets one.

The test added is the bench ``pfb_limits_tb`` (tests/limits/README.rst): 55
cases at shifts 0 to 3 that put the channel value on both sides of every
limit of the 12-bit range, with the rounding bit set and clear, and check
every channel and the saturation count after each case. No RTL changed.

Runs
----

==============  =======  ===========================================================
Run             Commit   What
==============  =======  ===========================================================
main-fault      (work)   the main bench's twelve runs (``design.json``) on the
                         four-tap RTL with the fault, in the simulator that tools/
                         names at 6.25 ns: all twelve ended BENCH PASS
limits-34       db0482a  ``make check-limits`` on each level's RTL: BENCH PASS, 55
                         cases, 22 clipped, 21,376 channels compared by the model,
                         63 reads checked, no mismatch
limits-fault    db0482a  ``make check-limits-fault`` on each level: BENCH FAIL,
                         419 errors on both: 320 channel mismatches (-2048 read,
                         2047 expected, in the 64 channels of each of the five
                         cases with a shifted 2047 and its rounding bit set: X =
                         4095 at shift 1, 8190 and 8191 at shift 2, 16380 and
                         16383 at shift 3), 47 register mismatches (saturation
                         count reads, 128 short from the first of those cases
                         on) and 52 failures of the bench's own checks
limits-rel      db0482a  ``make check-limits`` on the RTL of release 3.0
                         (8fb46f3) and, at three taps, of ``pfb_t3`` 1.0
                         (0fdf19d): BENCH PASS on both. ``rtl/pfb_output.sv`` is
                         the same file in those commits and on main
ci-34           d254570  ``.ci/run`` in a clean clone with an empty HOME: 26
                         passed, with the new steps ``limits`` and
                         ``limits-pfb_t3``; the sign-off's coverage and mutant
                         checks run the bench as an extra bench and it passed
                         under their simulator too
final-34        d254570  ``make LEVEL=pfb signoff-level THREADS=7`` and ``make
                         LEVEL=pfb_t3 signoff-level THREADS=7`` side by side (what
                         ``make signoff`` runs one after the other)
==============  =======  ===========================================================

The layouts are those of final-33 (runs/main_after_3_0.rst), rebuilt by the
flow into an empty build folder: the final DEF sums are the same (``pfb``
1147ee18b212..., ``pfb_t3`` c4e7443d6594...).

Sign-off
--------

Final-34, on d254570 with the layouts above, ``pfb_t3`` at the release
bars as in final-33:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 613 s
   PASS  faults       17 of 17 items passed, 108 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfb: 33 passed; not applicable: levels
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  faults       38 of 38 items passed, 282 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfb_t3: 33 passed; not applicable: levels

The fault ``output_maximum_wraps`` passed on both levels ("the command exited
with 2 and printed 'check-limits: FAIL'"). The mutant check caught 30 of 30
drawn over all modules and 20 of 20 in control logic on both levels. On
``pfb`` the extra bench ran with the main bench, and the run notes that the
main bench alone also catches 100% of both draws; the derivative's run is at
the release bars, where only the main bench counts. The project's own checks passed on both levels. Every figure of
the sign-off equals final-33's (setup +0.276 / +0.303 ns, hold +0.101 /
+0.097 ns, 71.14 / 55.77 mW, cell area 733,560 / 660,070 um2 for ``pfb`` /
``pfb_t3``).

Not done: the limits bench runs on the RTL only, not on the synthesized or
final netlist (equivalence of each netlist to the RTL is proved by the
sign-off's equiv check), and it reaches shifts 0 to 3 only, since a frame
with one non-zero sample gives at most 32,385 with these coefficients.
