Main after release 3.0: register port, shift timing, the flow's gate
=====================================================================

Three faults found after release 3.0 are mended at their cause on both
levels, and each level is laid out once more with the mends:

* The register port loaded ``reg_rdata`` at the acknowledge of every
  transfer, writes included, so a write after a read cut by a register reset
  showed the cut read's word. It now loads it when a read completes
  (``rtl/pfb_regport.sv``; the specification, section RTL freeze of release
  2.0).
* No mode timed ``scan_en`` or ``test_mode``: the shift constraints held
  both at 1 by case analysis. The sign-off's ``shift`` mode now times both
  with their budget (the specification, section Test).
* The flow's gate on unconstrained endpoints read 0 for exactly one
  endpoint. It now reads the singular too, and ``make
  check-unconstrained-fault`` shows it failing.

The layouts are new runs of the flow from the same floorplans, not
functional ECOs, so no ECO script or patch was written for them. Outlines,
pins and pin order are those of release 3.0 and ``pfb_t3`` 1.0. Neither
layout is a release.

.. image:: main_layout.png
   :width: 700
   :alt: The routed four-tap layout of main after release 3.0, in release
         3.0's outline: the history column on the west edge, the corridor and
         its pockets, the coefficient pair on the north edge, the port
         register fences and the TopMetal1 straps

.. image:: main_pfb_t3_layout.png
   :width: 700
   :alt: The routed layout of pfb_t3 on main after release 3.0, in its
         release 1.0 outline

Runs
----

==============  =======  ===========================================================
Run             Commit   What
==============  =======  ===========================================================
m43             (work)   both levels to GDS (``make finish THREADS=7``) with the
                         register port change, the gate and the first form of the
                         shift constraints (false paths between the clocks'
                         delays on the two ports)
so-m43          (work)   the sign-off's slack and electrical checks of m43, both
                         levels
full-32x        b9a87f0  ``make signoff SIGNOFF_FLAGS=--record THREADS=7``,
                         stopped: ``pfb`` failed crossings, exceptions and
                         constrained on the shift constraints
ci-32x          b9a87f0  ``.ci/run`` in a clean clone: 22 passed, 2 failed (the
                         early sign-off of both levels, the same exceptions and
                         constrained failures)
m44             883f570  both levels to GDS again with the shift constraints'
                         final form; the shift constraints are an input of the
                         ECO stage, so every stage ran. Same cells and wires as
                         m43 (views equal but for the shift constraints)
so-m44          883f570  the sign-off's slack, electrical, crossings, exceptions,
                         constrained, sdc and clocks checks of m44, both levels
ci-32           7c42625  ``.ci/run`` in a clean clone: 24 passed
full-32         7c42625  ``make signoff SIGNOFF_FLAGS=--record THREADS=7``:
                         ``pfb`` SIGNOFF PASS; ``pfb_t3`` stopped with SIGNOFF
                         ERROR, since the sign-off refuses ``--record`` with the
                         level's ``--release``, and its view check failed
                         (below)
t3-dry          (work)   a dry run of make (``make -n``) of the derivative's
                         sign-off target, which ran the recipe, since it calls
                         make: a record and a release-bar run whose fault
                         commands inherited the dry-run flag and did nothing.
                         Neither counts
full-32 t3      (work)   ``make LEVEL=pfb_t3 signoff-level SIGNOFF_FLAGS=--record
                         THREADS=7`` with the record flags of 8f5abee: SIGNOFF
                         FAIL, 31 passed, the four view faults' command failing
                         without the fault (below)
t3-buf4         (work)   the derivative with ``sg13g2_buf_4`` at every output, to
                         GDS and views; not kept (below)
full-33         79549d9  ``make signoff SIGNOFF_FLAGS=--record THREADS=7``, both
                         levels without release bars, the record written
final-33        e75fa34  ``make signoff THREADS=7``, ``pfb_t3`` at the release bars
==============  =======  ===========================================================

The layouts of m44, full-32, full-33 and final-33 are the same: both levels'
final DEF sums match from run to run (``pfb``
1147ee18b212..., ``pfb_t3`` c4e7443d6594...).

Register port
-------------

The locked testbench's run ``test=reg_reset,identity`` cuts a read of
``STATUS`` after the port took it, then writes. With the old port it ended
BENCH FAIL with 2 errors on both levels (first handshake error at
``reg_clk`` edge 1176: ``reg_rdata`` changed for the write, to 0x00004411);
with the new one it passes on both (the simulator, seed 1, 194,848 ns). In
the sign-off runs the locked bench passed 16 of 16 items on both levels.

Scan shift timing
-----------------

The first form of the shift constraints gave ``scan_en`` and ``test_mode``
40% of the shift period on both clocks and cut each clock's delay paired
with the other clock's registers by false paths through the ports. The
sign-off then failed three checks (full-32x): constrained (those crossings
had no bound), exceptions (a bound through the ports in place of the false
paths matched no path in its audit, which credited the paths to the shared
7.142 ns crossing bound; early sign-off run on the placed design) and
crossings (the reset inputs' crossings in shift, now that ``test_mode`` is
free). The final form bounds every path from either port by one shift
period, without clock latency, with the 16 ns budget outside counting in
the arrival, and keeps the hold checks against each register's own clock.
The sign-off takes both ports as asynchronous in shift because of that
bound: ``test_mode`` has a ``[[crossing]]`` entry of the scheme that the
sign-off offers for a test mode that bypasses resets, which it takes on its
reason and does not verify, and the reset inputs have one for shift.

Worst paths from each port in ``shift`` (``make test-port-paths`` on the
record run's parasitics; recovery and removal at the registers' clear pins
count as setup and hold):

======  =========  =====  =======  =====================================  ======
Level   Port       Check  Slack    Endpoint                               Corner
======  =========  =====  =======  =====================================  ======
pfb     scan_en    setup  +4.918   ``scan_out[2]``                        slow
pfb     scan_en    hold   +0.167   a pass-through register's scan enable  fast
pfb     test_mode  setup  +18.887  ``u_history.issue_bank[6]`` clear      slow
pfb     test_mode  hold   +0.135   ``u_regport.u_ready_sync`` clear       fast
pfb_t3  scan_en    setup  +5.468   ``scan_out[6]``                        slow
pfb_t3  scan_en    hold   +0.143   ``scan_out[2]``                        fast
pfb_t3  test_mode  setup  +19.605  ``u_fft.u_stage1.count_q[5]`` clear    slow
pfb_t3  test_mode  hold   +0.148   ``u_regport.loaded_q`` clear           fast
======  =========  =====  =======  =====================================  ======

runs/main_test_ports.txt lists them at every corner.

Timing models
-------------

On the new derivative layout ``make LEVEL=pfb_t3 views`` failed its model
check's spare rule: two late clock-to-output arcs at slow
(``pass_out_data[50]`` and ``[48]`` fall) differed from the block's timing by
+1.77 and +1.82 ps, inside their tolerances of 2.59 and 2.72 ps but with
0.82 and 0.91 ps to spare, where the level asks for 1 ps (release 1.0's
least was 1.26 ps). The sign-off's four view faults of the level run that
check, which then failed without its fault too, so ``pfb_t3`` could not pass
(full-32 t3).

Cause: the model writer's late tables read a constant 1.06 ps over its early
tables at every table point, while the timer gives each output the same
earliest and latest arrival without derates. Over all outputs at slow, the
late arcs read +1.65 ps against the block and the early ones +0.04 ps.
Derates play no part: a model written without them had the same tables.

Tried: ``sg13g2_buf_4`` at the derivative's outputs in place of the smallest
buffer (t3-buf4) left the late bias as it was (+1.65 ps) and narrowed the
tolerances, so four arcs fell short (least 0.45 ps); measuring every table
point with the timer gave exact points but up to 39 ps of interpolation
error where an output's load index has only three points (0.0205, 0.18 and
0.3 pF around a 0.0305 pF load). OpenROAD's own model writer, read from the
DEF, missed the clock tree arcs by 24 to 41 ps. None was kept.

Kept: the late table of each output is its early table plus the timer's
spread between the latest and earliest arrival, which is 0 at every output
of both levels. The derivative's check then passes, with 2.97 ps as the
least spare of the arcs 1 ps or more off; the four-tap level reports 183
short arcs, all ``pass_in_data`` hold at slow (+1.02 ps, 0.34 ps to spare),
and no clock-to-output arc among them.

Sign-off
--------

Full-33 (``make signoff SIGNOFF_FLAGS=--record THREADS=7`` on 79549d9)
wrote runs/signoff.csv for both levels; ``pfb`` ended SIGNOFF PASS and
``pfb_t3`` failed the fault ``view_netlist_swap``, whose expected message
named release 1.0's nets (the swapped netlist was caught under the new
nets' names), which commit e75fa34 mended. Final-33, ``make signoff
THREADS=7`` on e75fa34, with ``pfb_t3`` at the release bars:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfb: 33 passed; not applicable: levels
   PASS  faults       37 of 37 items passed, 358 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pfb_t3: 33 passed; not applicable: levels

The project's own checks passed on both levels (connections, floorplan,
clocks, GDS, supply sources, scan shift, four-state start-up, and the
four-tap port registers: 403 ports within their reach). Sign-off figures
(full-33 and final-33 are the same):

==========================================  ===================  ===================
Figure                                      ``pfb``              ``pfb_t3``
==========================================  ===================  ===================
Setup at slow, func / shift                 +0.276 / +4.918 ns   +0.303 / +5.356 ns
Hold at fast, func and shift                +0.101 ns            +0.097 ns
Power, sustained workload, typical          71.14 mW             55.77 mW
Static drop, VDD / VSS                      1.65% / 1.64%        1.54% / 0.87%
Core clock mean arrival / skew, slow        1.225 / 0.194 ns     1.271 / 0.142 ns
Clock check span, registers                 0.195 ns             0.173 ns
Port register skew, core clock, slow        0.111 ns             0.053 ns
Clock slew, typical                         87.6 ps              53.7 ps
Cells synthesized / placed                  32,716 / 46,130      30,375 / 38,894
Cell area                                   733,560 um2          660,070 um2
RTL check, registers proved                 4,950 of 5,536       4,791 of 5,296
==========================================  ===================  ===================

The rest of each RTL check's registers rest on 64 random runs of 20,000
cycles, with no difference. runs/main_worst_paths.txt lists the five worst
paths of each mode, corner and check of final-33.

Not run on these layouts: power at the slow and fast corners, glitch power,
metal density, the kit's extra DRC rules, the stricter antenna deck, the
port comparison against release 2.0, and chip-level use of the views.
