Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, clock and power plans, and the design's own hazards. A second reading of
the plan added four cases (R-13 to R-16). Each finding below names the bench run
(``+test=NAME``), flow run or check that covers it. The bench runs are listed in
the testbench description, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-1
     - After power-up the coefficient pointer selects bank 0, whose contents are
       unknown, and frames leave with ``chan_valid`` high while bank 1 is still
       being loaded. After a core reset alone the pointer returns to bank 0 while
       the loaded set sits in bank 1. With the input idle a pending swap never
       clears and later writes are dropped.
     - serious
     - No sample is accepted after a core reset until a swap has been taken. A
       swap is taken at once while the block is clearing, hunting or waiting.
       A swap needs a bank loaded since the reset (R-14).
     - ``power_up``, ``core_reset``, ``coefficients`` (swap with the input
       idle); gate-level runs from random starts
   * - R-2
     - A core reset asserted while the acknowledge is in the ``reg_clk``
       synchronizer lets ``reg_ack`` rise while the core is in reset. A register
       reset clears address and data while the core's request synchronizer still
       passes a request.
     - serious
     - Replaced by the fix of R-13: no reset clears the other domain. The port
       takes no request and completes no transfer while its synchronized
       core-ready flag is low. A transfer executed before a core reset may
       complete within three ``reg_clk`` edges of it, with correct data, and
       address and data registers are not reset.
     - ``reset_sweep`` (each reset in each cycle of a transfer, both clock
       phases); the crossings check of sign-off
   * - R-3
     - A read of A is acknowledged, a core reset drops the acknowledge, the core
       reads A again while the controller has started a read of B and takes A's
       data.
     - serious
     - The ``reg_clk`` side owns each transfer: it drops its request when the
       acknowledge arrives, registers ``reg_rdata`` itself and takes a new request
       only after the acknowledge has returned low. Reads have no side effects and
       writes can be repeated.
     - ``reset_sweep`` (back-to-back reads of different addresses across core
       resets at every phase, each word checked against its address)
   * - R-4
     - ``reg_rdata`` launched by ``core_clk`` is never timed against its 20 ns
       budget, or gets about -20 ns of slack when the clocks are related.
     - serious
     - ``reg_rdata`` comes from a ``reg_clk`` register loaded when the
       synchronized acknowledge arrives. ``reg_ack`` rises one cycle later.
     - early and full timing runs of sign-off (``reg_rdata`` on ``reg_clk``);
       crossings lists the data as qualified
   * - R-5
     - A channelizer reset clears the pass-through valid flops, so the
       beamformer's words in flight and during the reset are lost.
     - serious
     - The pass-through stages have no reset. ``pass_out_*`` follows
       ``pass_in_*`` by exactly two cycles in every case.
     - every bench run checks each pass-through word and its latency, including
       the reset runs; the four-state run after reset
   * - R-6
     - A swap is taken, a register reset hides the acknowledge, the controller
       repeats the request and the old set becomes active again.
     - serious
     - A swap request names its target bank and is ignored when that bank is
       already active.
     - ``reg_reset`` (swap repeated after a register reset, active bank and
       channels checked)
   * - R-7
     - A TopMetal1 strap inside the pass-through corridor takes Metal2 and Metal4
       tracks at every via stack, leaving about 11 bits without a track. One
       scan flop per row puts each register bank about 495 um from its pins.
     - serious
     - No TopMetal1 strap inside the corridor, and pockets at both ends hold the
       register banks within about 100 um of their pins.
     - floorplan check (corridor free of macros and straps, bank distance to
       pins); global route of the corridor without overflow
   * - R-8
     - The east strip is packed at about 62% while the middle column sits near
       14%, so the FFT's densest logic meets routing overflow.
     - serious
     - The corridor lies after the second FFT stage, so the two largest delay
       lines fill the middle column. The floorplan document gives each region's
       density.
     - placement run with the density per region (runs/)
   * - R-9
     - A build with three taps names the 256x32 history macro, which the flow
       platform's folders lack.
     - moderate
     - The set-up takes every macro view from the kit's SRAM library and removes
       the withdrawn 512x64 there.
     - first synthesis and floorplan runs; the withdrawn-macro check, seen to
       fail on a netlist that names the 512x64
   * - R-10
     - Netlist simulations do not see the bank-rule assertion, and the bench may
       not watch the macro pins.
     - minor
     - Accepted. The rule rests on the assertion in every RTL run and on the
       equivalence proofs for netlists.
     - every RTL bench run; equivalence of the final netlist to the RTL; the
       assertion seen to fire once on a broken copy of the history unit
   * - R-11
     - The SRAM clock-to-output was quoted at the table's best case (5.26 ns). At
       real slew and load it is about 5.35 ns, 5.6 ns with the derate.
     - minor
     - Figure corrected. The output goes straight into a capture register at the
       macro, which leaves about 1 ns.
     - placed and routed timing reports of the capture paths at the slow corner
   * - R-12
     - The drawn outline, 1,990 by 1,240 um, gives 51.4% and not 52%.
     - minor
     - The outline is computed from the measured cell area at RTL freeze.
     - utilization figure of the floorplan check
   * - R-13
     - A reset that clears the other domain's synchronizer changes a signal
       asynchronously to the clock that samples it. A core reset just before a
       ``reg_clk`` edge can leave the port's request and state flops disagreeing,
       so the port hangs. A register reset about 1 ns before a ``core_clk`` edge
       can change the coefficient address while the old enable still reaches the
       macro and overwrite a loaded word.
     - serious
     - No reset clears anything of the other domain. Levels fall through their
       synchronizers, address, data and read-data registers are not reset, and
       the port watches a synchronized core-ready flag. Minimum reset lengths
       cover three cycles of each clock.
     - crossings check of sign-off (each raw reset reaches only its own
       synchronizer); ``reset_sweep``
   * - R-14
     - Any swap opens the input, also to a bank that was not loaded since the
       reset. A core reset during loading leaves half of the new set in each bank,
       and a later swap mixes them without any error bit.
     - serious
     - Each bank has a loaded flag, cleared by a core reset and set once all 128
       words have been written since. A swap to a bank without it is refused and
       ``swap_refused`` is set.
     - ``power_up`` (swap to an unloaded bank), ``core_reset`` (reset during
       loading)
   * - R-15
     - An asynchronously asserted core reset clears the ``chan_`` flops at
       slightly different times, so the beamformer can sample ``chan_valid`` high
       with a partly cleared index or value.
     - serious
     - Both reset synchronizers assert as well as release on a clock edge, so the
       outputs change only after an edge. The minimum reset length includes this
       delay.
     - timing runs (reset paths timed as recovery and removal, outputs against
       their budget); ``core_reset``
   * - R-16
     - A written output shift applies at once, in the middle of a frame and apart
       from its coefficient set, so a frame leaves with two scales.
     - moderate
     - A written shift is applied by the swap rule, at the first accepted
       index-0 sample of input 0, and travels with each frame to the output
       stage.
     - ``coefficients`` (shift written with a swap, every channel checked)

Implementation review
---------------------

The signed-off layout of full-3 was read as a block owner reads it before hand
over. Each finding below names the run, check or test that covers it. The
runs are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C-1
     - The clock trees are the tree builder's default build. The core clock's
       skew is 0.498 ns at the slow corner, 2 ps inside the 0.5 ns allowance,
       with the history capture registers at the far ends of leaves that reach
       down the channels and the SRAM clock pins 0.2 ns before the mean. Any
       ECO or tool change can push it over.
     - serious
     - The floorplan document derives a skew target (0.20 ns at slow), an SRAM
       clock window and an insertion target (1.3 ns). The tree is built from
       region roots found by query, with the capture gates at the centre of
       their registers, and early branches are padded on the global routes.
       Skew is 0.188 ns by sign-off. Insertion is 1.615 ns and misses its
       target; six structures were tried and the cause is recorded.
     - clock structure record (tree-1 to tree-4); ``make check-clocks``
       (skew target); clocks check of sign-off
   * - C-2
     - There is no ECO stage, so the last violations of a layout can only be
       mended by a new run of the whole flow.
     - serious
     - ``flow/eco.tcl`` runs between routing and the GDS merge on every build.
       It times both modes at three corners with sign-off's extraction,
       repairs setup, hold and electrical misses, legalizes and routes
       incrementally, and reports every change.
     - ECO record; ``make check-eco`` (a damaged copy repaired and routed
       clean); ``eco/eco.rpt`` of every build
   * - C-3
     - The sign-off faults check has nothing to judge, so no planted fault
       shows that the bench and the project's own checks can fail.
     - serious
     - ``[[fault]]`` entries for the design's own hazards (history read and
       write-back in one macro, a swap or shift in mid-frame, a swap to an
       unloaded bank, a one-stage pass-through, a bypassed reset
       synchronizer) and for each project check on a bad input.
     - faults check of sign-off
   * - C-4
     - The floorplan document gives clock figures of an earlier layout, and no
       record lists the worst paths of the signed-off layout.
     - moderate
     - Every figure names its run. The record of the final whole run lists the
       ten worst setup paths at slow and hold paths at fast in both modes, and
       the README names the worst setup and hold paths with the next step on
       each.
     - final whole run record; README
   * - C-5
     - The sign-off power sources are copied coordinates. A moved strap leaves
       the IR check fed at stale points without failing.
     - moderate
     - ``make check-power-sources`` compares them with the strap ends of the
       layout in CI and in ``make signoff``. The floorplan document derives
       the rail and stack currents, the cuts at each crossing, and why the
       core has no Metal5 straps.
     - ``make ci-flow``; ``make signoff``; faults check (a moved source)
   * - C-6
     - Fast-corner hold has 61 ps and skew 2 ps of room.
     - moderate
     - Skew now has 312 ps of room against the 0.5 ns allowance. The ECO keeps
       80 ps of hold at every corner. The paths that set the remaining margins
       are named in the final whole run record.
     - final whole run record

Release 1.1 review
------------------

The changed specification, RTL, bench and the functional ECO of release 1.1
were read against the requirements before the release run, with concrete
cases worked through them, the bench run on the new RTL and four faults
planted in the counter (a clip flagged at an unrounded 2047, a clear decoded
on address bits 3:0 only, the both-clipped flag without the valid flag, a
clear that keeps only the both-clipped step). The last three were caught at
once and the first led to R-22.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-17
     - A channel with I and Q both clipped counts two. At 65,534 such a channel
       must give 65,535 and not wrap to 0, and later clips must leave 65,535.
     - moderate
     - The counter adds 0, 1 or 2 in a 17-bit sum and takes 65,535 when bit 16
       is set. A clear from 65,535 gives 0.
     - ``full_scale`` (I alone, Q alone, both, both in one cycle, 65,534 by
       one, the limit by two, held, cleared from the limit); fault
       ``saturation_count_wraps``
   * - R-18
     - A clearing write executes in the cycle in which the last channel of a
       burst of clips is on the ``chan_`` ports. A clear that drops that
       cycle's clips, or lands a cycle early or late, leaves 0 or twice the
       cycle's clips instead of 2 (or 1).
     - moderate
     - The clear loads the clips of its own cycle. The specification, section
       Register port, gives the execute and read-data cycles, and the run
       checks a read inside the burst to the cycle before it times the write.
     - ``full_scale`` (timed clears at 2 and 1 clips a cycle); fault
       ``saturation_clear_loses_clip``
   * - R-19
     - Between frames the output stage still sees stale values that clip while
       ``chan_valid`` is low. A both-clipped flag without the valid
       qualification makes a clear in an idle cycle load 2.
     - minor
     - Both flags are qualified by the valid flag, and only channels on the
       ports count. A copy without the qualification fails the bench.
     - ``registers``
   * - R-20
     - A register reset clears the count, a ``STATUS`` write of bit 6 clears
       it, its clear clears bit 6, a write of zero leaves it, bits 31:16 are
       not zero, or a write to another address clears it.
     - minor
     - None needed. The count lives in the core domain, is cleared apart from
       bit 6 by a write of any data to 0x05 alone, and reads zero above bit
       15. A decode of address bits 3:0 alone fails the bench.
     - ``full_scale``, ``registers``, ``random``
   * - R-21
     - A core reset arrives while the count moves and a read of it is in
       flight.
     - minor
     - The interface description, section Where requests meet, allows the old
       count or a read executed again. A read or clear executed again meets
       0, because no channel leaves before a coefficient set is loaded again.
     - ``full_scale`` (core reset during a read, reads after it)
   * - R-22
     - A channel that lands exactly on 2047 or -2048 is not clipped and must
       not count. An output stage that flags an unrounded 2047, or a -2048
       rounded from a shifted -2049, as clipped gives the same channel values
       and passed all twelve runs.
     - moderate
     - ``full_scale`` now plays frames whose every channel is exactly 2047 or
       -2048 (no count), one that clips (128 counted), and a shift-1 frame
       that rounds -2049 to -2048. Both output-stage changes fail it.
     - ``full_scale``
   * - R-23
     - The controller reads the count and then clears it. The clips between the
       read's data cycle and the clear are counted by neither. A clear
       repeated after a register reset also discards the clips between its
       two executions, against the rule that every write can be repeated.
     - minor
     - Write to clear is as requested. The specification, section Register
       port, exempts counter clears from the repeat rule, and the interface
       description, section Where requests meet, gives what each case loses.
       A write that subtracts the written value would lose nothing, but the
       change asks for a clear.
     - documents only
   * - R-24
     - A clearing ``SATURATIONS`` write cut by a register reset, and one met by
       a core reset, have outcomes in the interface description but no run.
     - minor
     - ``full_scale`` cuts one of each while clips flow and checks the count
       against either allowed outcome. Only the outcome "executed" has been
       seen for the cut write, and only "executed again" for the core reset:
       at these clock rates the core always takes a request that the port has
       raised for a whole ``reg_clk`` cycle.
     - ``full_scale``
   * - R-25
     - The specification, section Register port, said that the synchronized
       request rises on the second ``core_clk`` edge. A level that changes
       within the first flop's setup window arrives on the third in a timing
       simulation or in silicon.
     - minor
     - The text now says second or third, and checks at the ports rely on the
       interface description's bounds. The bench takes ``reg_clk`` edges at
       least 0.2 ns from a ``core_clk`` edge. No delay-annotated simulation
       was run.
     - ``full_scale`` at RTL and on netlists without delays
   * - R-26
     - Balancing the core chains after the ECO moves flops across chain ends,
       so a chain can end on a flop without a reset (three did in a trial
       build), against the specification, section Test.
     - minor
     - The functional ECO moves runs of flops from between a chain's first
       and last flops, so every chain keeps its released ends, which the scan
       stage chose as flops with a reset that are no first synchronizer
       stage. The plan describes the balancing. The floorplan and scan check
       tests the first stage by name and the wiring against the order; no
       check tests the reset of each chain's last flop.
     - ``make check-floorplan``; the scan order against release 1.0's
   * - R-27
     - New registers stitched before the first flop of a chain that then gives
       flops from its start would take the chain's input net from a flop that
       had moved, leaving ``scan_in`` open.
     - minor
     - The ECO stitches only between a chain's first and last flops, the
       balance keeps both, and the input nets are read before any rewiring.
       No ``scan_in`` net changes its loads.
     - ``make check-floorplan`` (scan wiring, corridor cells), ``make
       check-scan``
   * - R-28
     - The count path becomes the worst setup path of the block: the count
       registers missed by up to 1.2 ns after the patch, and
       ``u_output.saturated_both`` to the count registers, a 13-stage ripple
       increment after a 0.5 ns launch from a leaf about 0.18 ns later than
       theirs, meets by less than 1.0's worst path.
     - moderate
     - The ECO stage repairs it above its 30 ps aim, and the release record
       names the path and its margin against 1.0's. Forming the count plus
       one and plus two ahead of the flags would shorten it, but the update
       edge is fixed by the specification and no stage can be added.
     - sign-off ``slack``; ECO stage report; release record
   * - R-29
     - Seventeen new registers on released leaves, their resets on leaves 100
       to 210 um away, and rewired scan connections can move skew and break
       hold in shift mode.
     - moderate
     - Leaves take new sinks only below the fanout limit of 8, within the
       region of the nearest released sink. Skew and hold are measured again.
     - ``make check-clocks``; sign-off ``clocks``, ``slack`` (both modes,
       three corners), ``electrical``
   * - R-30
     - The netlist patch keeps a cell that no longer serves, removes one that
       does, or hangs a new register's reset on another domain's reset net;
       released cells move.
     - serious
     - The patch starts from the new netlist with the released scan
       structure, a sweep removes cells that drive nothing, released cells
       are locked while new ones are legalized, and ``frozen`` allows only
       the 17 new registers and the 16 named removed gates. The names under
       ``except`` come from the stage's own report, so an unexpected removal
       of one of those names would not fail.
     - sign-off ``equiv``, ``rtl``, ``frozen``; ``make check-scan``
   * - R-31
     - The ECO keeps the abstract and pin order but changes the timing models
       and mode constraints, and ``rebuilt`` cannot show that the abstract
       equals 1.0's once the views are committed again.
     - minor
     - The plan states which views change. The committed abstract and pin
       order are unchanged since release 1.0, and the integration guide says
       what to take over, with the port timing against 1.0.
     - ``git diff 7a1c410 019c4b5 -- views/pfb.lef views/pfb_pins.txt``
       (empty, release 1.0 against 1.1); sign-off ``rebuilt``; ``make
       release-ports``
   * - R-32
     - The ECO starts from a rebuild of 1.0. After a tool or kit update the
       rebuild can differ from the delivered 1.0 without a failure, and a
       shallow clone cannot extract the commit.
     - moderate
     - ``make release-1.0`` stops unless the final DEF, final netlist,
       synthesized netlist and scan order have the release runs' SHA-256
       sums, and unless the commit is in the clone. CI fetches the full
       history of a shallow clone first.
     - ``make release-1.0``; ``make signoff-1.0``
   * - R-33
     - CI took the changed RTL through a new floorplan and placement that is
       never delivered, and the functional ECO ran only in a whole sign-off
       run.
     - moderate
     - In release 1.1, CI built 1.0, ran the functional ECO and held its
       result to the floorplan and scan targets. Release 1.2 is delivered
       from the main flow again, so CI takes that flow through global
       placement once more.
     - ``.ci/run``
   * - R-34
     - The identity word stays 0x50464201, and 1.0 reads 0x05 as zero, so
       software cannot tell the releases apart by their registers.
     - minor
     - None in this release: the change is the counter alone. The
       integration guide says so.
     - not covered
   * - R-35
     - The crossing reason of ``u_regs.read_data`` said that read data is
       written two core cycles before the acknowledge rises; both are loaded
       on the same edge.
     - minor
     - The reason is corrected. The crossing stays safe, because
       ``reg_rdata`` loads only after the acknowledge has passed two
       ``reg_clk`` flops.
     - sign-off ``crossings``; ``full_scale`` (read inside a burst)
   * - R-36
     - Balancing the chains hangs a run of flops from the register file behind
       ``u_pass.stage2_valid``, whose output is also ``pass_out_valid``. Its
       new 0.3 mm scan wire made the port's clock to output 162 ps later at
       slow in a trial build, which the chip's budget for that port would
       have to absorb.
     - moderate
     - No flop that drives an output port gets another scan load, neither as
       the flop before an inserted run nor as a run's last flop. The largest
       change of an output's timing against 1.0 is now 11.7 ps at slow.
     - ``make release-ports`` (the port timing table of the integration
       guide)

Release 1.2 review
------------------

The plan of savings (floorplan description, section Power) and the RTL that
carries it were given, with the specification, to a reading that had no part
in them, with the task of breaking them: register loads skipped behind the
new clock gates, scan and reset behaviour of the new gates, the timing of
their enables, and the latency. Each changed module was proved equal to its
release 1.1 form from any equal state with ``scan_en`` low (the register
file at 687 of 687 points, the delay line at every depth used, seven
deliberately broken copies failing), and the whole block, old and new side by
side in the simulator, gave the same outputs and register contents for three
seeds of up to 1.37 million cycles, with counters held at 65,535, resets in
mid-traffic and swaps and writes while a swap was pending. Every new gate's
enable met setup with at least 1.37 ns at the slow corner on layout i1, and
its test enable followed ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R-37
     - The register file took a ``scan_en`` input for its new clock gates, but
       the top level did not connect it in the first working copy. The gates'
       test enables then float: in the four-state simulator with the kit's
       gate model ``FRAME_ERRORS`` and ``SATURATIONS`` counted up in every cycle
       from cycle 45. Neither the bench nor the four-state check saw it,
       because the simulator ties an open input low.
     - serious
     - The top level connects it. A new check elaborates the RTL and fails on
       any wire that is read but driven by nothing; it fails on a copy whose
       instances lost their ``scan_en`` connections.
     - ``make check-connections``, ``make check-connections-fault`` (CI)
   * - R-38
     - The clock check passed a layout whose core clock insertion was 1.695 ns
       (run i1), because it tested only the spread around the mean, not the
       1.3 ns target of the floorplan description.
     - moderate
     - The clock check fails when the mean insertion at the slow corner is
       over the target, which ``flow/settings.tcl`` holds; it fails on run b0
       (1.531 ns).
     - ``make check-clocks``
   * - R-39
     - The specification said that every register behind a new gate takes the
       same value in every cycle as on the free clock. With ``scan_en`` high
       the counters, loaded flags and read data load in every cycle, and
       unselected delay-line words load zero.
     - minor
     - The specification now states it for ``scan_en`` low. In shift mode the
       flops take scan data, so the difference is never seen in function.
     - documents only; equivalence holds ``scan_en`` at 0
   * - R-40
     - The clock check's scan enable tree count took the 25 spare flops as
       scan flops that the tree misses (5,535 of 5,560).
     - minor
     - The check leaves out the spare flops by their prefix, as the floorplan
       check and the scan bench do.
     - ``make check-clocks``

Release 1.3 review
------------------

The plan of release 1.3 (the ``CONTROL`` register with ``read_clears``,
read-and-clear of both event counters, and the identity word 0x50464213, as
a metal-only ECO with the spare cells of release 1.2) was reviewed twice.
The first reading had the requirements, the plan and the released
documents; its findings are E-1 to E-5. The second had no part in the plan
and read the built change: the RTL patch, the specification, the gate-level
patch on spares, the ECO stage and its report. It proved the ECO netlist
equal to the patched RTL with the equivalence checker (two broken copies
failing), compared it with the reference over 131,072 random patterns (0 of
8,116 points differ), ran its own unit bench of the register file (3,410
reads, three broken copies failing), shifted all eight chains and ran the
four-state start-up on the ECO netlist. Its findings are R13-1 to R13-10.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - A register reset cuts a read-clear: with ``read_clears`` at 1 and
       ``FRAME_ERRORS`` at 37, the core executes the read and clears the
       counter, but the port is in reset when the acknowledge arrives, so
       the 37 events are lost. The specification said that reads have no
       side effects.
     - serious
     - The specification and the interface description state the outcome,
       and "reads have no side effects" holds only while ``read_clears`` is
       0.
     - bench ``+test=reset_sweep,read_clear_resets``: a register reset in
       each core cycle of a read-clear transfer, both outcomes accepted and
       the count checked against the model for the one that happened
   * - E-2
     - Freezing Via4 and Metal5 rests on a wrong premise: Metal5 is the
       core's horizontal signal layer, and the nets that the ECO taps may
       already use it.
     - serious
     - ``[frozen]`` keeps the grid's masks (TopVia1, TopMetal1) and the base
       layers. The ECO keeps the wiring of every touched net and routes only
       the new branches; the changed masks are listed with their shape
       counts.
     - sign-off ``frozen``; ``make eco-masks`` (fails on a copy with a
       TopMetal1 shape, ``make check-masks-fault``)
   * - E-3
     - The 1.2 bench writes 0xFFFFFFFF to 0x06 and expects zero, and the
       bench, model and four-state run expect the identity of 1.2. The plan
       left coverage and mutants out for the new RTL.
     - moderate
     - The testbench patch takes 0x06 out of the unmapped addresses and
       changes the identity value in the bench, model and four-state
       expectations. Coverage and mutants run on the patched copy.
     - CI: lock, design, bench, coverage and mutants of the ECO
       configuration; four-state run on the ECO netlist
       (``make check-eco-1.3``)
   * - E-4
     - The CONTROL flop left off the chains breaks full scan, and the
       floorplan check exempted every flop named ``spare_*``. Its reset
       taken ahead of the test-mode bypass would hold it in reset in shift.
     - moderate
     - The flop joins chain 4 (780 flops against 779), SCE on ``scan_en``,
       with the scan order written again, and takes the register file's
       reset. The scan and floorplan checks exempt only unused spares.
     - ``make check-eco-1.3`` (scan shift through every chain, floorplan
       ``scan_cover``, ``scan_enables``, ``spare_flop_resets``); faults
       ``eco_1_3_control_off_chain``, ``eco_1_3_control_unlisted``,
       ``eco_1_3_control_scan_enable_tied``, ``eco_1_3_control_raw_reset``
   * - E-5
     - A full clock leaf cannot take another sink within the fanout limit
       of 8, and new wire on a leaf slows its other sinks.
     - moderate
     - The flop's clock comes from an ungated leaf with at most seven sinks
       (six before the ECO), and every path of that leaf's flops is timed
       again in the ECO stage.
     - sign-off ``electrical`` and ``slack``; clock check ``spare_clocks``
       and the insertion and skew targets with the used flop counted; faults
       ``eco_1_3_control_far_clock``, ``eco_1_3_control_gated_clock``
   * - R13-1
     - ``make signoff`` did not run the ECO configuration, and the own checks
       pointed at the database, scan order and four-state bench of 1.2.
     - moderate
     - ``make signoff`` judges the ECO layout with
       ``signoff/pfb_eco_1_3.toml`` and runs ``make check-eco-1.3`` with the
       ECO's scan order and the patched four-state bench.
     - the release run of 1.3
   * - R13-2
     - The ECO stage chose the new flop's reset net by distance alone, among
       every reset net of the register file, some of which are tied high.
     - minor
     - The stage groups the nets by their source and takes only those of the
       core reset after its bypass (66 nets).
     - floorplan ``spare_flop_resets``; fault ``eco_1_3_control_raw_reset``
   * - R13-3
     - The ECO stage allowed a leaf of eight sinks after the change, the clock
       check only seven.
     - minor
     - Both allow seven other sinks, which keeps the leaf within the fanout
       limit.
     - clock check ``spare_clocks``, ``clock_fanout``
   * - R13-4
     - The ECO report's leaf columns named clock pins, so they held no path.
     - minor
     - They name the leaf's flops.
     - the ECO report
   * - R13-5
     - Mapping each gate on its own made ``read_data[0]`` the block's worst
       setup path (+0.172 ns), with about 920 um of new wire on it.
     - minor
     - The ECO stage moves and swaps gates among free spares while the
       estimated wire falls (8,402 to 4,454 um).
     - the ECO report's timing table; sign-off ``slack``
   * - R13-6
     - The new register-reset sweep grows the bench from about 304,000 to
       825,000 cycles; the gate-level runs and mutants repeat it.
     - moderate
     - None needed: the whole bench takes 6.0 s of RTL simulation, and the
       gate-level runs (24 items) and mutants pass within the sign-off
       command's time-outs (record run full-15). The register-reset sweep
       steps over core cycles, not over ``reg_clk`` phases, and stays so.
     - the sign-off run times of ``bench``, ``gatesim`` and ``mutants``
   * - R13-7
     - The interface description said that a read completes if ``reg_ack``
       rises; an acknowledge on the first edge of a register reset lasts one
       ``reg_clk`` cycle.
     - minor
     - The row states that the data must be taken in that cycle, else the
       read counts as cut.
     - documents only
   * - R13-8
     - The register-reset sweep never reaches the outcome in which a cut read
       was not executed (0 of 114 cases), so the model's branch that keeps the
       count is not exercised.
     - note
     - None in the function: at the functional clocks a request that the
       port took stays high for a full ``reg_clk`` cycle, so the core always
       sees it. Listed as a limit of the bench.
     - not covered
   * - R13-9
     - No step compared the ECO netlist with the reference before sign-off.
     - note
     - ``make eco-finish`` compares them and fails on any differing point.
     - ``flow/eco_logic.py difference`` in ``eco-finish``; sign-off ``equiv``
   * - R13-10
     - The floorplan description said that every core chain has 779 flops,
       and the release notes had no entry for 1.3.
     - minor
     - Both documents are updated.
     - documents only

Main's sources now hold the function of release 1.3, and the ECO's files are
no longer part of main. The ECO checks named above (``make check-eco-1.3``,
``make eco-masks``, ``make check-masks-fault``, the ``eco_1_3`` faults and the
ECO's sign-off configuration) stay in release 1.3's commit and run on the
rebuilt release through ``make signoff-1.3``. The bench run named for E-1 is
main's own, and main's CI runs lock, design, bench, coverage and mutants on
the configuration of each level, as E-3 asks.

Derivative pfb_t3 review
------------------------

The plan of the derivative ``pfb_t3`` (three taps, eight 256x32 history banks,
its own outline and sign-off, built from main's sources once they hold release
1.3's function) was reviewed once before design work. The reading had only the
requirements, the plan, the released documents and RTL, and the kit's views of
the macros, and it hunted faults in ordinary operation, at limits and resets,
and against the budgets. It also worked these cases and found them sound: the
macro sizes and areas, the 52% outline arithmetic, the 256x32 read path with at
least 1.3 ns left at the slow corner and its input hold (0.91 ns at slow,
0.34 ns at fast), the two-sample history word and its write-back, the tap
mapping and the bank rule with D = 3, the sum of three products in 26 bits,
the 21-cycle latency with three MAC stages, the pin count of each edge of the
smaller die, the cell ceiling against about 40,800 layout cells, and the
channel widths. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T-1
     - With a bank word of ``TAPS x 16`` = 48 bits the window's halves meet at
       bit 24. Writing 0x12345678 to 0x80 and then 0x00009ABC to 0x81 leaves
       ``h1`` at 0x0034, and 0x81 reads back 0x009ABC00. A 48-bit word also
       does not match the macro's 64-bit ports.
     - serious
     - The bank word stays 64 bits on both levels, split at bit 32, and only
       the MAC's coefficient input is ``TAPS x 16`` bits wide. On ``pfb_t3``
       the masks of bits 63:48 are held low, and bits 31:16 of the odd words
       read zero.
     - bench ``coefficient_window`` on both levels, in the run
       ``test=power_up,coefficient_window``: all 128 words with nonzero ``h1[15:8]``, loaded even word
       first into one bank and odd word first into the other, every word read
       back, and frames through both sets; the reference model's
       hand-computed three-tap cases with ``h1`` = 0x7F00; the faults
       ``window_split_at_bit_24`` and ``odd_word_keeps_high_half`` of
       signoff/pfb_t3.toml
   * - T-2
     - No arrangement of the history banks was known to fit. The 1.6:1 ratio
       holds for the die, not the core, so at 52% the core is about 1,111 to
       1,127 um high, while the four-tap column with write data for each bank
       and the lane for the ``ddc_*`` pins needs 950.2 + 4 x 45.6 + 11.3 =
       1,144 um.
     - serious
     - Channels sized for each pair's shared write bus (about 120 wires,
       36.0 um) and the ``ddc_*`` pins through a channel mouth bring the
       column to about 1,094 um. The floorplan computes the column's need from
       the netlist and stops when it does not fit. A failure leads to a new
       arrangement of the history, never to another outline or utilization.
     - floorplan stage of the derivative's trial netlist, with the column and
       outline-ratio figures in the floorplan document and the run record;
       floorplan check on ``pfb_t3`` in CI
   * - T-3
     - A parameter on a new top cannot choose the taps, because ``TAPS`` is a
       localparam of the design package that every unit imports. The units
       keep four taps, the history wrapper keeps naming the 256x48, and a
       wrapper top adds a hierarchy level that breaks the flow's queries.
     - moderate
     - The define ``PFB_TAPS`` sets ``TAPS`` in the package, a generate on
       ``TAPS`` picks the history macro, and ``PFB_T3`` names the top. The
       top and the macro masters of each level come from its own settings.
     - ``make ci-macros`` on both levels in CI (``pfb``: 8 x 256x48 and
       2 x 64x64; ``pfb_t3``: 8 x 256x32 and 2 x 64x64, with no 256x48 and
       no 512x64), each seen to fail with the other level's list; equivalence
       of each level's netlist to its RTL (``make ci-equivalence``)
   * - T-4
     - Taking 1.3's function into main breaks main's ``make signoff``. The sum
       check of the 1.2 rebuild fails on main's new sources, and the patch of
       the 1.3 ECO fails on sources that already hold it. Layout checks left
       as not run would count as failures.
     - moderate
     - In the same change releases 1.2 and 1.3 are rebuilt from their release
       commits, checked against their sums and signed off by each commit's own
       configuration. Main's ``make signoff`` builds both levels from main's
       sources and runs each level's configuration, with every miss in
       signoff/pending.
     - ``make signoff`` from a clean checkout of main; ``make release-1.2``
       and ``make release-1.3`` against their sums, and ``make signoff-1.2``
       and ``make signoff-1.3``
   * - T-5
     - The project's checks hold the die of the released block (1,997.76 x
       1,247.40 um), so the floorplan check fails on the derivative's
       outline.
     - moderate
     - Each level's die and macro masters come from its own settings
       (flow/levels). The derivative's die is computed by the floorplan until
       its RTL freeze, and is then fixed there and in its locked limits.
     - floorplan check on the ``pfb_t3`` build in CI
   * - T-6
     - Four-tap software loses ``h3`` without notice. Bits 31:8 of the
       identity read "PFB" and bits 7:0 the release, so a 1.3 driver accepts
       any "PFB" value, writes ``h3`` and ``h2`` to the odd words, ``h3`` is
       dropped and the swap is taken with no error bit.
     - moderate
     - The derivative's identity is 0x50463310 ("PF3", release 1.0), whose
       bits 31:8 differ from those of ``pfb``. The interface description
       states what four-tap software sees on ``pfb_t3``.
     - bench ``identity`` on both levels, in the run
       ``test=reg_reset,identity``, which reads the identity, writes odd
       words with nonzero bits 31:16 and reads zero back there on ``pfb_t3``;
       the fault ``identity_of_four_taps`` of signoff/pfb_t3.toml
   * - T-7
     - The plan's first latency table adds up to 20 cycles and the
       specification's to 21, while the derivative's limit is exactly 21.
     - minor
     - The specification's table governs, and the derivative keeps every
       stage.
     - the workload's latency figure, equal to 21 on both levels, against the
       locked latency goal of each level
   * - T-8
     - The plan's estimate of the cell area that three taps save was about
       twice too high (49,000 um2 against about 25,000 um2).
     - minor
     - The estimate is corrected, and the outline is taken from the measured
       area only.
     - the derivative's first synthesis record (runs/)

Speed grade review
------------------

The design of the speed grade (release 2.0 of ``pfb``, the four-tap block
closed at 160 MHz in the outline and with the pins of release 1.3, the
latency held at exactly 21 cycles and the testbench locked) was reviewed
once before work on it began. The reading had only the requirements, the
proposed design, the block's documents, RTL, constraints, sign-off
configuration and run records, and the kit's Liberty data, and it hunted
faults in ordinary operation, at limits, resets and mode changes, and against
the budgets. It
also worked these cases and found them sound: the register port's crossings
at 160 MHz (address and data taken at least 12.5 ns after their launch, read
data 100 ns after its launch), the minimum reset lengths (150 ns still
governs), the port budgets with 2.35 to 3.35 ns left inside the block, the
setup of the SRAM inputs with their hold cells, scan shift at 25 MHz, and
forming the twiddle value, the read pointers and the shift decode a cycle
early with the ports unchanged and the latency at 21. The design was fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - The SRAM reads do not close at 6.25 ns by themselves. The first budget
       counted 0.1 ns of setup and one clock leaf, but the capture registers
       are scan flops with about 0.33 ns of setup at slow, behind the
       capture clock gate, while ``A_CLK`` takes the ungated clock. The
       history read then needs 5.31 x 1.05 + 0.33 + 0.01 + 0.05 = 5.97 ns of
       the 6.04 ns, which leaves 0.07 ns. The coefficient read, whose
       registers were not held at the pins, had 0.52 ns when placed at
       7.142 ns, so about -0.37 ns at 6.25 ns. It holds no logic to remove,
       and the latency allows no extra stage.
     - serious
     - Each coefficient bank's capture registers, capture gate and enable
       gates are fenced at the bank's pin edge. Each of the ten SRAM clock
       pins leads its own capture registers by a designed 0.3 ns, which the
       inputs' spare setup pays. The span target leaves the SRAM clock pins
       out, and their lead and its spread are reported apart. SRAM hold
       cells go on each macro's own branch.
     - trial placement trial-160b at 6.25 ns with the lead modelled, every
       history and coefficient read path listed in its record in runs/; on
       the release layout, sign-off slack at slow after the clock tree (reads
       +0.372 to +0.555 ns in the timing record of full-27, whose layout the
       release runs rel-20a and rel-20b rebuilt sum for sum) and item
       ``sram_lead`` of ``make check-clocks`` (leads 0.348 to 0.409 ns)
   * - S-2
     - The flow times ``scan_en`` and ``test_mode`` at 40% of the
       functional period, which at 6.25 ns takes 0.535 ns more from their
       paths. ``scan_en`` to the history SRAM enables reads about -0.19 ns
       and to the scan flops about -0.03 ns, although the sign-off never
       times these paths in ``func``, where case analysis holds both ports
       at 0. Repair would buffer the ``scan_en`` tree for nothing, and an
       offset between flow and sign-off read on the worst paths would
       compare different paths.
     - moderate
     - The flow's constraints cut the setup checks from both ports at the
       core clock, as they already did to the clock gates' SCE pins, and
       keep their hold checks. The sign-off times them in ``shift`` at
       40 ns. The offset is measured on paths that both check.
     - the flow's timing record of trial-160b, with no ``scan_en`` or
       ``test_mode`` path among the worst, and the flow-to-sign-off offset
       on shared endpoints and for each mode and corner in the same record
       (runs/speed_grade_trial.rst); on the release layout, the flow's cts
       record against the sign-off's in the timing record of full-27, with no
       ``scan_en`` or ``test_mode`` path among the worst
   * - S-3
     - The locked pending list holds one row ``*``, so a bench row can be
       listed. A retiming that takes the output shift a cycle late fails the
       locked bench, yet CI's run of lock, design and bench then reads
       SIGNOFF OPEN with exit status 0, and the change lands.
     - moderate
     - The open row stays, since timing and layout misses must be listed
       while the block closes, and the bench's content stays locked. An RTL
       change that fails the bench, equivalence, coverage or mutants does
       not land, and a release run allows nothing open.
     - every landing: the sign-off run with ``--only
       lock,design,bench,coverage,mutants`` on both levels in CI passes, and
       no bench, equivalence, coverage or mutant row stands in
       signoff/pending; the release runs rel-20a and rel-20b of ``make
       signoff`` with ``--release`` on both levels
   * - S-4
     - The power goal of 62.0 mW was set at 140 MHz and fails at 6.25 ns.
       Main's layout drew 60.995 mW at 140 MHz, about 69.7 mW at 160 MHz. A
       140 MHz figure cannot come from a configuration that includes
       ``signoff/pfb.toml``, whose workload runs at the level's period, and
       the baseline of 60.63 mW first used was that of release 1.3, not of
       main.
     - moderate
     - The four-tap configuration holds the workload to at most 73.0 mW at
       160 MHz, from main's 60.995 mW. A configuration of its own, whose
       mode and workload run at 7.142 ns, measures the same layout at
       140 MHz against 62.0 mW. Buffers added for speed are justified by
       their paths.
     - the power goal of 73.0 mW in signoff/pfb.toml (70.05 mW in full-27,
       the release layout); signoff/pfb_power_140.toml, which came with
       commit 470e845 and stays in release 2.0's history, on the release
       layout (61.31 mW at 140 MHz, run checks-27)
   * - S-5
     - RTL changes shared with ``pfb_t3`` force it to be laid out again, but
       its configuration froze nothing. Its channel widths follow the
       netlist's wire counts, so one wire more or fewer moves all 23
       ``ddc_*`` pins by a track, and no check fails.
     - minor
     - signoff/pfb_t3.toml holds the outline, ports, pins and pin order to
       release 1.0 of ``pfb_t3``, rebuilt from its commit.
     - the ``[frozen]`` check of signoff/pfb_t3.toml against release 1.0
       rebuilt by ``make release-t3-1.0``, in the whole sign-off run of
       ``pfb_t3`` (full-25 t3, and in the release runs rel-20a and rel-20b)
   * - S-6
     - Three statements of the proposed design were wrong. Not every clock-gate enable
       comes from a register, since the control, status and counter gates
       take framing logic and the 128-input ``bank_loaded`` AND, with at
       least 0.48 ns left at 6.25 ns. Hold delay on a shared
       ``access_address`` stem once cost the register read path 0.45 ns at
       7.142 ns. The identity's low byte was documented as the block's
       release, while release 2.0 keeps 0x13.
     - minor
     - The gate enables are watched in the timing reports, SRAM hold cells
       go only on each macro's own branch, and the interface description
       documents the low byte as the release of the function.
     - sign-off slack at slow on the clock-gate enables and on the register
       read path: +0.693 ns, +1.34 to +2.13 ns for the control, status and
       counter gates, and +0.859 ns in full-24; +0.674 ns, +1.367 to
       +2.112 ns and +1.021 ns on the release layout (timing record of
       full-27). The clock check's item ``sram_hold_branches``, which failed
       on the layout before the hold cells were kept on the SRAMs' own
       branches, passes on the release layout (43 cells, none shared). The
       identity row of the interface description, section Register map

The trial placements and the first full pass at 6.25 ns left no path class
for the RTL to fix, so the speed grade needed no RTL change, and no register
was formed a cycle early (specification, section Speed grade).

Area recovery review
--------------------

The design of the area recovery (release 3.0 of ``pfb``, release 2.0's
function at 160 MHz in an outline of at most 2.00 mm2, with new pin
positions on the same edges in the same order, the RTL and the testbench
unchanged) was reviewed once before work on it began. Two readings had only
the requirements, the proposed design and the block's documents, settings
and run records. One worked through ordinary operation, limits and budgets,
the other limits, mode changes and budgets, and both found the fault of the
south edge (A-1). They also worked these cases and found them sound, on the
arrangement before the fix where the layout matters: the area budget (a die
of 1,603.2 x 1,247.40 um and 1,999,832 um2, a core of 1,939,956 um2, 66.0%
utilization at the floorplan, 25.4 um of width to spare beside the column),
the logic rows at about 64% at sign-off and 56% at global placement, the
TopMetal1 pitch of 186.96 um in the new core, the static drop at about 1.1
to 1.4% with the densest rail at about half of the Metal1 limit and the
pocket rows at about 67%, the ``chan_*``, ``ddc_*`` and ``pass_in_*`` pins,
the clock trunk to the north channels, the SRAM clock lead window, the
latency, function, scan and resets, ``[frozen]`` with ``ports`` and
``pin_order`` as the check of a new outline, the rebuild of release 2.0 from
its own commit, and CI at about 8 to 9 minutes. The design was fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A-1
     - The south pins do not fit the first arrangement. Keeping the history
       column makes the die 1,247.40 um tall and so at most 1,603.2 um
       wide. With the column, coefficient bank C1 (784.48 um) and the south
       pocket in one row, the pocket ends at x 1,568.16 um. The pin order
       puts the 97 pins from ``core_clk`` to ``reg_rdata[31]`` east of the
       ``pass_out_*`` pins, and at 1.92 um pitch from 20 um east of the
       pocket they run to x 1,772.64 um, 89 of them off the die. West of
       the pocket the south edge is all macro, and even with a pin on every
       Metal2 track the die would need 2.03 mm2.
     - serious
     - The corridor and its pockets move directly east of the history
       column, and the coefficient banks become a facing pair on the north
       edge east of the north pocket, so the south edge east of the south
       pocket is free of macros. The floorplan stops on a pin off the die,
       over a macro or over a fence other than its own. Every candidate is
       judged with the south pins placed.
     - the floorplan's pin stop on every trial; the floorplan check's items
       ``pin_sides`` and ``pass_pins`` in CI at global placement; the
       ``[frozen]`` items ``ports`` and ``pin_order`` against release 2.0
       rebuilt from its commit, in the first whole sign-off run (full-30);
       the fault ``swapped_south_pins``, which trades two south pins and
       fails ``frozen:pin_order``
   * - A-2
     - The gates tied to release 1.3's outline fail on the first run in the
       new one: the drop-in check in ``make signoff`` (an outline of 1,603.2
       against 1,997.76 um), its CI step on the committed views, its fault
       ``dropin_pin_moved``, whose expected message names x 1,996.760, the
       floorplan check's ratio (1.6 within 0.005) and utilization (52%
       within one point), and the feed points of the 140 MHz power
       configuration at x 1,762.88 and 1,949.84 um, which lie off the new
       die and which no check compares.
     - moderate
     - The drop-in check with its fault and CI step, and the 140 MHz timing
       and power configurations, belong to release 2.0 and stay in its
       history, where ``make signoff-2.0`` runs them on the rebuilt release.
       Main's ``pfb`` holds its ports and pin order to release 2.0 by
       ``[frozen]`` instead, with a fault of its own. The floorplan check
       holds the level's own ratio and utilization. Release 2.0's views move
       to ``views/release_2_0``.
     - CI without the drop-in step on the first landing in the new
       outline; the ``faults`` item of ``make signoff`` whole in full-30;
       the fault ``swapped_south_pins`` seen failing ``frozen:pin_order``;
       the floorplan check's items ``outline_ratio`` (1.2852 within 0.005)
       and ``utilization`` (65.98% within one point) in CI and in full-30
   * - A-3
     - The design allowed an RTL change with a reason, yet promised
       ``pfb_t3`` byte for byte. One source serves both levels, and the
       channel widths of ``pfb_t3`` follow its netlist's wire counts, so one
       changed wire moves its column and its ``ddc_*`` pins and fails its
       ``[frozen]`` ``pins``. Nothing checked the claim, since the release
       runs compared sums by hand.
     - moderate
     - The RTL does not change in this work, and every new setting belongs
       to the ``pfb`` level. ``make signoff`` checks the ``pfb_t3`` build
       against the sums of its release 1.0. Should an RTL change be needed
       after all, ``pfb_t3`` is laid out again under its own configuration
       and the documents stop calling it byte for byte.
     - ``make LEVEL=pfb_t3 check-release-sums`` inside ``make signoff``,
       against flow/release_t3_1_0.sha256; the fault ``gds_unlike_release``,
       a copy whose GDS has one shape more, seen failing it; ``[frozen]`` of
       ``pfb_t3``, 4 of 4 items, in full-30. The register port change after
       release 3.0 then laid ``pfb_t3`` out again: that check and its fault
       left ``make signoff``, ``make release-t3-1.0`` checks the release's
       sums from its commit, and ``[frozen]`` passed 4 of 4 items in full-33
   * - A-4
     - A bus over a coefficient bank on Metal5, between the macro's straps,
       cannot be routed. The bus runs north to south, while Metal5 runs east
       to west and carries 2.0 um straps every 10 um across each bank (about
       six over the 64.36 um bank). Taking them out over a window of about
       79 um would cut that part of the bank's Metal4 supply pins from
       TopMetal1.
     - moderate
     - Dropped as a candidate. A second candidate, had one been needed,
       would have been the split column.
     - none needed; the floorplan document, section Release 3.0 in
       2.00 mm2, says why the candidate was not tried
   * - A-5
     - The spare grid at release 2.0's tile size of 280 um gives 4 x 5 = 20
       clusters (340 cells, not 425) over the 987.52 um east of the column.
       The centres of the west column's tiles fall at the corridor, and the
       farthest row point lies about 271.5 um from a cluster, beyond the
       270 um reach.
     - minor
     - The ``pfb`` level's tile size is at most 246 um (``spare_pitch``),
       which gives 5 x 5 tiles and keeps 25 clusters of 17 cells within
       270 um of every row point.
     - the floorplan check's items ``spare_clusters``, ``spare_places``,
       ``spare_ties`` and ``spare_reach`` on the trial placement in CI and on
       the first full pass (full-30)

Results. In full-30 the floorplan's pin stop held on every trial, and the
sign-off's ``[frozen]`` passed ``ports`` and ``pin_order`` against release
2.0 with no change, while the fault ``swapped_south_pins`` failed
``frozen:pin_order`` (A-1). CI on the new floorplan ran without the drop-in
step and passed its 23 steps, the floorplan check passed ``outline_ratio``
and ``utilization`` at the level's values, and ``make signoff-2.0`` judged
release 2.0 with its own drop-in check (A-2). ``make signoff`` found main's
``pfb_t3`` build equal to all nine sums of its release 1.0, the fault
``gds_unlike_release`` failed the check, and ``pfb_t3``'s ``[frozen]``
passed 4 of 4 (A-3, full-31). The spare items passed on the trial placement
and on the finished layout, whose farthest row point lies 250.6 um from a
cluster (A-5). Full-30 failed only ``rebuilt`` on ``pfb``, on a view that an
earlier build had left in the build folder; full-31, the two levels' whole
runs on the same commit after it was removed, ended SIGNOFF PASS on both
(``pfb`` 33 passed, faults 16 of 16; ``pfb_t3`` at the release bars, 33
passed, faults 38 of 38).

Findings of release 3.0's first pass
------------------------------------

The first full pass of release 3.0 (full-30, full-31, runs/release_3_0_first_pass.rst)
signed off on both levels but left four findings in its record, each of
which was taken to its cause before the release. The first cut of the
release (runs/release_3_0_first_cut.rst) closed R3-2 and R3-4 and left R3-1
and R3-3 open; the second cut (runs/release_3_0.rst) closed them. R3-5 came
from the glitch power check, which the release checks ran for the first
time.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The route stage's global route after the clock tree left 37 tracks of
       overflow (Metal2 27, Metal4 10) at the north pocket (x 648 to 677 um,
       y 1,166 to 1,195 um, 108%), where placement had left 2, so detailed
       routing started with overflow. Cause: the pass-through registers
       filled the pocket's rows next to the north pins; hold repair after
       the tree turned 127 of the 131 input buffers into delay cells, and
       legalization pushed them below the registers, so each bit's wire ran
       from the pin past its register and back. The tree put 22 buffers and
       repair one hold cell into the same fence.
     - moderate
     - Six rows along each pocket's pins for its port buffers and the hold
       buffers ahead of the input registers (level setting
       ``floor_pass_pin_rows``); the registers take the rows below. A
       deeper pocket at 45% density instead (run r1) read 61 tracks.
       The first cut then read 2 tracks in one gcell beside coefficient
       bank 1's north-west corner, where the corridor's east strap pair
       stood 4.3 um from the bank and its via stacks took the tracks on
       which the pair's read data turn south. The TopMetal1 pitch now puts
       that pair 1 um from the pockets (``pdn_top_clearance_east``,
       180.12 um), and the vias from Metal1 to TopMetal1 take five cuts
       across each strap instead of seven (``pdn_top_via_columns``), which
       leaves about one more vertical track under every strap; moving the
       bank east overflowed the gap at the core's east edge.
     - the route stage's global route: 0 tracks in the release runs
       rel-30c and rel-30d (2 on the first cut, 37 on the first pass); the
       congestion maps of the tree stage's layout (runs/release_3_0.rst)
   * - R3-2
     - The register span read 0.222 ns on the sign-off's parasitics against
       the 0.20 ns target (the clock check's estimate 0.171 ns). Cause: the
       estimates that the tree's balance reads (the kit's extraction rules
       on the global routes) put the registers 52 to 94 ps before the
       extraction at the slow corner, and the branch to the north-east
       tiles 112 to 124 ps before it. The balance therefore gave that
       branch's trunk a pad that on the extraction made it the latest, and
       the route stage's balance added to it. The clock check's estimate
       read that branch 53 to 55 ps early, so its span passed.
     - moderate
     - The route stage no longer balances; the ECO stage balances on its
       own extraction by the sizes of the tree's pads alone: stronger cells
       on the latest register's path, weaker ones on the earliest's, while
       the span exceeds 0.17 ns. The clock check extracts a routed layout as
       the ECO stage does. On the release layout the ECO stage resized six
       pads and took the span from 0.245 to 0.193 ns. New pads on the routed
       layout were tried and overshot (runs r2, r4, e5 and r6), because a
       split net has no extracted wire until it is routed. For the second
       cut's strap pitch, the trunk's wires take twice the width and
       spacing (``cts_trunk_width``), the ECO stage and the clock check
       extract as sign-off does, and the balance takes no size that puts
       the mean over its target or an SRAM's lead outside its window.
     - the sign-off's parasitics of the release runs (span 0.197 ns, mean
       1.299 ns, leads 0.335 to 0.397 ns), the clock check on the same
       extraction, and the check's span item failing on the first pass's
       layout (0.225 ns)
   * - R3-3
     - One hold endpoint ended 1 ps under the ECO stage's 0.10 ns aim
       (``u_mac.out_i[15]`` scan input, sign-off +0.096 ns at fast).
     - minor
     - A pin that hold repair leaves under the aim gets a delay cell where
       its setup slack allows (``eco_hold_pad_cell``). The first cut's ECO
       stage read +0.101 ns and sign-off +0.087 ns, because each round read
       its extraction under the name that its scenes already timed, which
       leaves them on the first extraction. Each extraction now takes a name
       of its own (``eco_retime_rounds``), and with the wide trunk wires the
       ECO stage extracts as sign-off does (``flow_extraction``).
     - the sign-off's hold at the fast corner of the release runs
       (+0.101 ns in both modes); the ECO report
   * - R3-4
     - Static drop rose from 0.89% to 1.63% (VSS) at the west ends of the
       rows east of the column, fed from one side over about 177 um, and
       the largest Metal1 rail current is 85% of its limit in the north
       pocket rows.
     - minor
     - Within the limits; the floorplan document, section Power grid of
       release 3.0, states the feed of those rows, each rail's margin and
       that no second feed was tried, with the reason.
     - the sign-off's drop and current figures of the release runs, and the
       power runs of the release checks (runs/release_3_0.rst)
   * - R3-5
     - Glitch power, measured for the first time (``make glitch-power``):
       the sustained workload at the typical corner draws 16.08 mW (25%) more
       with the layout's delays than without, so the release would draw
       about 87 to 89 mW against the goal of 73.0 mW, which the sign-off
       judges on activity without delays.
     - moderate
     - None in this release. The glitches lie mostly on the nets of
       arithmetic cells (``xnor2``, ``xor2``, ``nand2b``, ``a21oi``), and
       curbing them would change the RTL, which is frozen for this release.
     - the glitch power check and its fault (runs/glitch_power_3_0.rst)
