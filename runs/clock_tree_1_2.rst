Clock tree of release 1.2
=========================

Release 1.1 reached its registers 1.628 ns after the ``core_clk`` pin at the
slow corner, against the 1.3 ns that the floorplan description derives, with
14 levels and 1,167 tree buffers. This record follows the tree of release 1.2
from the first new layout to the structure that met both targets. Every run
was judged on the global routes of the route stage by ``make check-clocks``
(mean arrival of the registers, and the span of register and SRAM clock pins,
at the slow corner), and the chosen ones also by the sign-off command's slack
and clocks checks (``make signoff-layout``).

Cause
-----

Run b0 laid out the RTL of release 1.1 by the main flow in the fixed outline,
with release 1.0's tree: twelve region roots and the tree builder below them
with a skew bound of 0.05 ns. It reached a mean of 1.531 ns with a span of
0.207 ns. A listing of every clock cell with its slow arrival showed why::

    channel 6 SRAM     root out 0.728 ns, then buf_1, buf_2, buf_4, buf_4,
                       buf_1, buf_4 (padding), pin at 1.419 ns
    stage 2 word bit   root in 0.656 ns, two stages, gate 0.986 ns, then
                       inv_2, inv_4, inv_4, inv_8 to the register at 1.529 ns

Each stage costs 0.13 to 0.2 ns at the slow corner. The latest unpadded sinks
were the FFT delay-line words: six stages to the word's clock gate and four
inverter stages behind the gate's weak output for 38 registers. The tree
builder padded every other branch up to them, the corridor roots to 1.29 ns
at their inputs.

Attempts
--------

==========  ===============================================  ==========  ========  ===================================
Run         Tree                                             Mean (ns)   Span      Cause of the result
==========  ===============================================  ==========  ========  ===================================
b0          release 1.0's tree (region roots, builder)       1.531       0.207     stages behind the gates, padding
c1          b0, builder without inverters                    1.665       0.195     buffers slower than inverter pairs
c2          c1, only buf_4 to buf_16                         1.812       0.202     larger cells, more padding
c3          b0, builder skew bound 0.10 ns                   1.742       0.241     more padding, not less
c4          no region roots, builder from the pin            1.495       0.205     same gated branches
c5          c4 without inverters                             1.571       0.166     slower stages
t1          scripted trunk and roots, builder below          1.164       0.837     nothing balanced, four inverter
                                                                                   stages behind each gate (0.82 ns)
t3, t4      gate feeders of 8 gates, fanout 8 on the roots   1.19        0.62      far channels late, 0.33 ns slew at
                                                                                   the branches
t6, t7      one driver per branch at the pin, buf_8 after    max 1.34              sharper slew on the long wires
            each gate
t10         balancing on global routes, buffers only         1.235       0.186     met, clock cells 7.2 mW (estimate)
t11         inverters allowed, pads timed at the sinks       1.226       0.136     met, 5.9 mW
t20         t11 on the release 1.2 RTL                       1.293       0.251     pads behind the 1.9 mm channel
                                                                                   wire read slower than estimated
t26         stronger pads before large inputs, repeaters     1.263       0.150     met; sign-off skew 0.214 ns
            on wires over 1.5 mm
t27         repeaters on wires over 1.0 mm                   1.336       0.143     insertion over the target
t30         repeaters on wires over 1.25 mm                  1.241       0.150     met; sign-off setup +0.012 ns,
                                                                                   hold +0.074 ns, flow's scan_en
                                                                                   path -1.31 ns
t32, t35    t30, scan_en to the gates left out of the flow   1.252       0.129     met (kept)
            constraints, ECO aims 60 and 100 ps
t33         t35 with a balancing aim of 0.07 ns              1.314       0.209     padding raises the mean
t34         t35 with a balancing aim of 0.05 ns              1.305       0.131     padding raises the mean
==========  ===============================================  ==========  ========  ===================================

Runs b0 and c1 to c5 used the RTL of release 1.1 on b0's placement, t1 to
t19 the same placement, and t20 on the RTL of release 1.2 on run i1's
placement; t32 to t35 were placed anew with the flow constraints of t32.

The settings of the tree builder alone (c1 to c5) moved the mean between
1.50 and 1.81 ns, since each kept its stages behind the gates and padded the
rest to them. The structure that met the targets builds the upper tree by
script, as the floorplan description (section Clock trees) gives it: a
trunk of inverters at the pin and strong buffers at the branch centres,
roots for the free registers, feeders that reach the clock gates one level
earlier, a buffer beside each gate, the tree builder below, and balancing on
global routes that pads the early parts of each tree, timing each pad at
the sinks.

Two side effects were found on the way. The clock gates of the far history
channels now get their clock 0.7 ns before their registers, so the flow's
functional-clock check of ``scan_en`` into the gates' test enables failed by
1.31 ns (run t30) and repair strung 48 buffers along the 2 mm from the pin.
That path exists only in shift mode, whose constraints time it, so the flow
constraints leave it out as they did the scan-out path. And the ECO stage's
slack read up to 28 ps of setup and 16 ps of hold above the sign-off
command's on this tree (run t30: +0.04 against +0.012 ns, +0.09 against
+0.074 ns), so the stage aims at 60 ps and 100 ps to leave 30 ps and 80 ps
at sign-off.

Result
------

Run t35, the flow of commit 35dfe8a on the RTL of release 1.2:

==============================  ===========  ===========  ==============
Figure                          t21          t35          Target
==============================  ===========  ===========  ==============
Mean insertion, slow (check)    1.695 ns     1.252 ns     1.3 ns
Span, slow (check)              0.223 ns     0.129 ns     0.20 ns
Latency, slow (sign-off)        1.750 ns     1.252 ns
Skew, slow (sign-off)           0.166 ns     0.140 ns
Port register skew (sign-off)   0.065 ns     0.066 ns     1.1: 0.063 ns
Clock slew (sign-off)           61 ps        84 ps        150 ps
Setup / hold (sign-off)         +0.216 /     +0.469 /     +0.03 / +0.08
                                +0.081 ns    +0.096 ns
==============================  ===========  ===========  ==============

Run t21 is release 1.0's tree on the same RTL (run i1's flow). The figures of
the released layout are in the release 1.2 record.

Not checked
-----------

The check and the sign-off command time the tree differently: on run t26
the check read a span of 0.150 ns where sign-off read a skew of 0.214 ns,
because the two timers disagree on the long trunk wires. The chosen
repeater reach keeps both under 0.20 ns on the runs above, but nothing in
the flow bounds the sign-off skew itself. The port register skew of t35
(0.066 ns, set by ``u_regs.read_data[1]`` behind its new clock gate) is
3 ps wider than release 1.1's 0.063 ns; the balancing treats port
registers like every other sink.
