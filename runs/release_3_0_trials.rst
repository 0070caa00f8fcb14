Floorplan trials of release 3.0
===============================

Release 3.0 lays the four-tap block out anew in at most 2.00 mm2. The history
column is kept, so the die stays 1,247.40 um tall, and 2.00 mm2 then allows
1,603.2 um of width (1,999,832 um2, 1.2852:1). Every trial below used that
outline and the plan's arrangement: the corridor and its pockets directly east
of the column, the coefficient banks a facing pair on the north edge east of
the north pocket, and the south edge east of the south pocket free for the 97
south pins. Each was placed at 6.25 ns with scan flops, clock gates, OCV,
uncertainty and the SRAM clock lead modelled, and globally routed on the
placement by ``make congestion PICTURE_STAGE=place`` (overflow allowed, so that
the map shows where it lies). Worst and total negative slack are those of the
placement stage at the slow corner with ideal clocks.

Trials A to J5 and the first two candidates were run from working copies of
the flow with the settings named, on commits 26d0c02 to 15a4a22; the settings
that no trial kept (the MAC register fence, the pair flush east) were taken
out of the flow again. The three candidates' full records were written by
``make trial`` (``flow/trial_record.tcl``, ``scripts/trial_summary.py``):
``release_3_0_trial_first.txt``, ``release_3_0_trial_narrow.txt`` and
``release_3_0_trial_chosen.txt`` beside this file, each with the outline and
utilization, the placed density of each region, the global route's figures,
the slack histogram and the 20 worst paths, every history and coefficient read
path, the port registers, every port group's worst path and an estimate of
power.

Trials
------

=========  ===========================================================  =============  ========  ========  ===========
Trial      Change against the trial it builds on                        Overflow       WNS (ns)  TNS (ns)  Wire (um)
                                                                        (tracks /
                                                                        edges)
=========  ===========================================================  =============  ========  ========  ===========
A          the arrangement as first scripted: one fence over the        2,316 / 1,443  -0.34     -0.56     3,696,591
           whole coefficient channel (56.70 um, the netlist's 184
           wires), a fence for the ``chan_*`` port registers
A3         channel sized as the history channels (276 wires), logic at  1,243 / 579    -0.44     -4.04     3,487,812
           30% beside the corridor for 150 um below the pair,
           routability-driven placement, register-port and
           down-converter port register fences
B          A3 with none of the placer's own repair buffers kept         1,875 / 1,155  -0.09     -0.25     3,570,195
C          B with pockets of 126.72 x 113.40 um, the pair moved west    2,251 / 938    -0.18     -0.69     3,556,506
D          B with 15% kept back on Metal4 and Metal5 instead of 30%     703 / 306      -0.13     -0.51     3,616,449
E          B with the MAC registers fenced under the pair               1,094 / 558    -0.38     -2.64     3,600,086
F          D and E                                                      560 / 211      -0.15     -0.50     3,596,787
G          F, channel for 230 wires, the pair 4 um from the pocket      733 / 397      -0.11     -0.43     3,713,735
H          F, the pair 4 um from the pocket                             1,078 / 672    -0.28     -1.99     3,661,425
I          H, channel for 320 wires                                     1,027 / 566    -0.57     -4.82     3,642,456
J1         F, logic at 10% beside the corridor over 300 um below the    337 / 170      -0.46     -7.16     3,563,725
           pair
J2         J1, the pair flush with the core's east edge                 375 / 178      -0.69     -3.03     3,673,557
J3         J1, two-row capture fences along each bank's pin edge and    27 / 26        -4.01     -230.74   3,314,527
           the channel between them kept for wires at 10%
J4         J3 without the MAC register fence                            7 / 6          -0.19     -2.09     3,262,337
J5         J3 with the MAC register fence 240 um wide                   20 / 18        -3.26     -41.37    3,335,052
first      candidate 1: J3's capture fences, none of the congestion     203 / 183      -0.13     -1.47     3,409,379
           fixes (30% kept back everywhere, channel for the netlist's
           184 wires, no thinning, no routability-driven placement)
narrow     candidate 2: J4 with pockets of 126.72 x 113.40 um and a     70 / 62        -0.15     -0.39     3,338,397
           strap gap east of the north pocket
chosen     candidate 3: J4 with a 22 um gap between the north pocket    2 / 2          -0.10     -0.10     3,263,436
           and the pair for a TopMetal1 strap pair, and spares allowed
           in the thinned rows
=========  ===========================================================  =============  ========  ========  ===========

Trial A2 (A with the register-port and down-converter fences) stopped in the
placer, whose timing-driven repair buffered a net into a fence that had held
no movable cell (the tool notes). B onwards keep none of those buffers; the
placement stage repairs the design after global placement as before.

Cause and fix
-------------

On trial A the overflow lay in the corner between the top history channel's
mouth, the north pocket and the west end of the coefficient pair, and in the
20 um strip east of the pair (``release_3_0_first_congestion.png`` shows the
same corner on the first candidate). Counting the global routes through a
15 um tall cut across that corner (x 606 to 790 um, y 1,030 to 1,045 um) on
trial F gave 667 nets: 220 of them leave the coefficient capture registers,
131 are the pass-through bits and most of the rest are local logic. With one
fence over the whole channel the placer drew the capture registers toward the
channel's west mouth, so their read wires ran along the channel and down
through the corner. Holding each bank's 64 capture registers in two rows along
its pin edge (J3) keeps each read wire short and sends the registers' outputs
through the channel's free middle, and the overflow fell from 337 to 27
tracks. Fencing the MAC's registers under the pair stretched the adder between
them over the fence (-4.01 ns on J3, -3.26 ns at 240 um), so J4 leaves them to
the placer. The thinned rows beside the corridor and the 15% kept back on
Metal4 and Metal5 take out the rest of the corner's load.

On every trial up to the chosen one the power grid generator drew TopMetal1
straps into the corridor (x 694.58 and 703.70 um) to feed the rows between
the column and the pair, which no strap reached: the pocket rows beside
coefficient bank 0 and the rows beside history bank 7's top. Those straps
break the corridor's keep-out, and their ends inside the die are no feed
point the chip can give. The chosen floorplan leaves 22 um between the north
pocket and the pair, where the grid's pitch of 186.96 um puts a pair of
straps (VDD at x 786.80 um), and the grid is then 9 pairs that run the full
height. The east strip beside the pair shrinks from 20.48 to 8.0 um, which the
routes did not miss (2 tracks of overflow).

Candidates
----------

============================  ==================  ==================  ==================
At placement, slow corner      first               narrow              chosen
============================  ==================  ==================  ==================
Overflow, tracks / edges       203 / 183           70 / 62             2 / 2
Worst Metal4 gcell             128.6%              115.7%              100.0%
Worst setup slack              -0.132 ns           -0.147 ns           -0.100 ns
Failing endpoints              26                  5                   1
Coefficient reads              +0.565, +0.557 ns   +0.555, +0.017 ns   +0.565, +0.555 ns
History reads                  +0.431 to +0.449    +0.389 to +0.455    +0.354 to +0.429
Port registers                 PASS                PASS                PASS
Wire length (global route)     3,409,379 um        3,338,397 um        3,263,436 um
Strap in the corridor          yes                 no                  no
============================  ==================  ==================  ==================

The chosen candidate is the one taken to the first full pass. The narrow
pockets gave the pair's east strip 57 um, but their deeper north pocket
reached down into the corner and one coefficient read kept only 17 ps. The
split column (two columns of two pairs) was not tried: the overflow of the
first trials sat at the coefficient pair's mouths, which the split column
keeps on the north edge, and the capture fences of J3 cleared it. A bus over a
coefficient bank is no candidate, because Metal5 runs east to west there and
carries the bank's straps.

The outline is the full 2.00 mm2. The arrangement needs about 1,599 um of
die width (the margins, the column, the pocket, the 22 um strap gap, the
784.48 um pair and its halo), which leaves 8.0 um of core east of the pair;
a narrower die would not hold it.

J1 was also taken through routing as a test. The route stage's global route,
after the clock tree, ended at 779 tracks of overflow, most of it in the strip
east of the pair, and detailed routing still reached no violation in five
iterations.

.. image:: release_3_0_chosen_placement.png
   :width: 600
   :alt: Placement of the chosen candidate

.. image:: release_3_0_chosen_congestion.png
   :width: 600
   :alt: Busiest signal layer of each gcell on the chosen candidate's global
         route

.. image:: release_3_0_first_placement.png
   :width: 600
   :alt: Placement of candidate first

.. image:: release_3_0_first_congestion.png
   :width: 600
   :alt: Congestion of candidate first, hottest in the corner west of the
         coefficient pair

.. image:: release_3_0_narrow_placement.png
   :width: 600
   :alt: Placement of candidate narrow

.. image:: release_3_0_narrow_congestion.png
   :width: 600
   :alt: Congestion of candidate narrow

