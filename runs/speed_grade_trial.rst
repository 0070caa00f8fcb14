Trial placement at 160 MHz
==========================

Main's four-tap RTL, unchanged since release 1.3's function was taken into
it, was placed at a core period of 6.25 ns at the slow corner (1.08 V, 125 C,
maximum RC) with its scan flops and clock gates, 5% OCV, 210 ps of setup
uncertainty and, in the last trial, the SRAM clock lead modelled as a
-0.3 ns latency at each SRAM clock pin. Clocks are ideal at placement, and
wires are estimated from the placement. The record decided the RTL work of
the speed grade: none was needed.

============  =======  ==========================================================
Run           Commit   Flow
============  =======  ==========================================================
trial-160a    2a0b151  release 1.3's flow with the core period at 6.25 ns:
                       ``scan_en`` and ``test_mode`` timed at the functional
                       input budget, no fence at the coefficient banks, SRAM
                       clocks balanced with the registers (0.03 ns lead)
trial-160c    4736a28  trial-160a with the flow's setup checks from ``scan_en``
                       and ``test_mode`` cut at the core clock
trial-160b    fbcd21d  trial-160c with the coefficient capture registers fenced
                       at their banks and a 0.3 ns SRAM clock lead; its
                       placement is that of the first full pass (full-23)
============  =======  ==========================================================

Each record was written by ``make timing-record`` (flow/timing_record.tcl and
scripts/timing_record.py) on the placed database.

Results
-------

=======================================  ===========  ===========  ===========
Placed, slow corner                      trial-160a   trial-160c   trial-160b
=======================================  ===========  ===========  ===========
Worst setup slack                        -0.484 ns    +0.067 ns    +0.082 ns
Failing endpoints                        126          0            0
Endpoints below 5% of the period         1,313        697          56
(0.3125 ns)
Core-clock setup endpoints timed         17,871       12,417       12,417
History reads, worst to best             +0.060 to    +0.079 to    +0.349 to
                                         +0.148 ns    +0.169 ns    +0.436 ns
Coefficient reads                        -0.014,      +0.164,      +0.425,
                                         +0.213 ns    +0.197 ns    +0.562 ns
=======================================  ===========  ===========  ===========

In trial-160a the flow timed ``scan_en`` and ``test_mode`` with the
functional input budget (40% of 6.25 ns), which the sign-off never does in
``func``. Its worst path ran from ``scan_en`` to a history SRAM's ``A_MEN``
(-0.484 ns), and it timed 5,454 endpoints more than with the cut, reached
from those ports. The same RTL also missed in the FFT:

=====================================================  ==========  ==========  ==========
Path class (endpoint register, from register)          trial-160a  trial-160c  trial-160b
=====================================================  ==========  ==========  ==========
History SRAM enables, from ``scan_en``                 -0.484 ns   not timed   not timed
FFT stage 2 outputs, from the read pointer             -0.379 ns   +0.110 ns   +0.306 ns
Twiddle 2 products, from the twiddle index             -0.251 ns   +0.195 ns   +0.356 ns
FFT stage 2 delay-line words, from the read pointer    -0.203 ns   +0.207 ns   +0.443 ns
FFT stage 1 outputs, from the read pointer             -0.148 ns   +0.217 ns   +0.373 ns
Twiddle 1 products, from the twiddle index             -0.120 ns   +0.067 ns   +0.109 ns
History capture registers, from ``scan_en``            -0.089 ns   not timed   not timed
Coefficient capture registers, from the SRAM           -0.014 ns   +0.164 ns   +0.425 ns
History capture registers, from the SRAM               +0.060 ns   +0.079 ns   +0.349 ns
Twiddle outputs, from the twiddle sums                 +0.056 ns   +0.215 ns   +0.082 ns
MAC sums, from the products                            +0.275 ns   +0.224 ns   +0.350 ns
=====================================================  ==========  ==========  ==========

The 126 failing endpoints of trial-160a by unit and pipeline stage:

=========  =============================================================  ============================
Endpoints  Unit and stage (endpoint register)                             From
=========  =============================================================  ============================
88         FFT stage 2, delay-line words (``g_word[*].word_q``)           read pointer
9          FFT stage 2, outputs (``out_i``, ``out_q``)                    read pointer
4          FFT stages 1 and 3, outputs                                    read pointer
11         twiddle unit 1, products and high sum                          twiddle index, products
1          twiddle unit 2, product                                        twiddle index
6          history banks, SRAM enables (``A_MEN``)                        ``scan_en``
4          history capture registers, scan enable pins (``SCE``)          ``scan_en``
4          coefficient capture registers                                  SRAM read data
=========  =============================================================  ============================

With the cut alone (trial-160c) no endpoint failed, so every functional miss
of trial-160a came with the flow's own ``scan_en`` paths, which the synthesis
and the timing-driven placement had spent their effort on. The cut removed
the only failing class, and no RTL change was needed to reach the target of
placed timing within 5% of the period (-0.31 ns). The same RTL placed twice
differs by up to 0.2 ns on a class (trial-160c against trial-160b), so the
fence and the lead also moved the FFT classes. The SRAM reads gained 0.26 to
0.27 ns from the lead and, on the coefficient banks, the fence.

Slack histogram and path classes of trial-160b
----------------------------------------------

================  =========
Slack (ns)        Endpoints
================  =========
+0.0 to +0.1              1
+0.1 to +0.2              7
+0.2 to +0.3             41
+0.3 to +0.5            601
+0.5 to +1.0          1,479
+1.0 to +2.0          1,798
+2.0 and above        8,490
================  =========

=======  ===========  ==================================================  ==================
Worst    Below 10%    Endpoint unit and register                          From register
=======  ===========  ==================================================  ==================
+0.082   5 of 21      ``u_fft.u_twiddle1.out_q``                          ``imag_high_q``
+0.109   16 of 27     ``u_fft.u_twiddle1.imag_cosine_high_q``             ``index_q``
+0.189   15 of 26     ``u_fft.u_twiddle1.real_sine_high_q``               ``index_q``
+0.193   6 of 32      ``u_fft.u_stage5.out_q``                            ``out_q`` (twiddle 2)
+0.207   14 of 27     ``u_fft.u_twiddle1.real_cosine_high_q``             ``index_q``
+0.280   5 of 22      ``u_fft.u_stage3.out_q``                            ``read_pointer_q``
+0.319   4 of 29      ``u_fft.u_twiddle1.imag_high_q``                    ``imag_cosine_high_q``
+0.336   24 of 165    ``u_fft.u_stage4.u_delay.g_word[*].word_q``         ``read_pointer_q``
+0.349   384 of 384   ``u_history.g_bank[*].u_sram.dout_q``               SRAM read data
+0.350   4 of 21      ``u_mac.sum_i_q``                                   ``product_i_q``
=======  ===========  ==================================================  ==================

"Below 10%" counts the endpoints of the class with less than 0.625 ns.

The 20 worst placed paths of trial-160b, one to an endpoint:

=======  ==================================================  ==============================================
Slack    Endpoint                                            Startpoint
=======  ==================================================  ==============================================
+0.082   ``u_fft.u_twiddle1.out_q[20]/D``                    ``u_fft.u_twiddle1.imag_high_q[0]/Q``
+0.109   ``u_fft.u_twiddle1.imag_cosine_high_q[23]/D``       ``u_fft.u_twiddle1.index_q[3]/Q``
+0.122   ``u_fft.u_twiddle1.imag_cosine_high_q[26]/D``       ``u_fft.u_twiddle1.index_q[3]/Q``
+0.122   ``u_fft.u_twiddle1.imag_cosine_high_q[25]/D``       ``u_fft.u_twiddle1.index_q[3]/Q``
+0.189   ``u_fft.u_twiddle1.real_sine_high_q[23]/D``         ``u_fft.u_twiddle1.index_q[5]/Q``
+0.193   ``u_fft.u_stage5.out_q[22]/D``                      ``u_fft.u_twiddle2.out_q[2]/Q``
+0.195   ``u_fft.u_twiddle1.real_sine_high_q[19]/D``         ``u_fft.u_twiddle1.index_q[5]/Q``
+0.199   ``u_fft.u_twiddle1.real_sine_high_q[21]/D``         ``u_fft.u_twiddle1.index_q[5]/Q``
+0.204   ``u_fft.u_twiddle1.real_sine_high_q[22]/D``         ``u_fft.u_twiddle1.index_q[5]/Q``
+0.207   ``u_fft.u_twiddle1.real_cosine_high_q[21]/D``       ``u_fft.u_twiddle1.index_q[2]/Q``
+0.209   ``u_fft.u_twiddle1.imag_sine_high_q[25]/D``         ``u_fft.u_twiddle1.index_q[5]/Q``
+0.210   ``u_fft.u_twiddle1.out_q[19]/D``                    ``u_fft.u_twiddle1.imag_high_q[0]/Q``
+0.217   ``u_fft.u_twiddle1.real_sine_high_q[25]/D``         ``u_fft.u_twiddle1.index_q[5]/Q``
+0.220   ``u_fft.u_twiddle1.imag_sine_low_q[27]/D``          ``u_fft.u_twiddle1.index_q[2]/Q``
+0.226   ``u_fft.u_twiddle1.imag_sine_high_q[22]/D``         ``u_fft.u_twiddle1.index_q[2]/Q``
+0.226   ``u_fft.u_stage5.out_q[20]/D``                      ``u_fft.u_twiddle2.out_q[0]/Q``
+0.227   ``u_fft.u_twiddle1.imag_cosine_high_q[19]/D``       ``u_fft.u_twiddle1.index_q[3]/Q``
+0.228   ``u_fft.u_stage5.out_q[23]/D``                      ``u_fft.u_twiddle2.out_q[0]/Q``
+0.229   ``u_fft.u_twiddle1.real_sine_low_q[27]/D``          ``u_fft.u_twiddle1.index_q[2]/Q``
+0.229   ``u_fft.u_twiddle1.imag_sine_high_q[23]/D``         ``u_fft.u_twiddle1.index_q[2]/Q``
=======  ==================================================  ==============================================

No ``scan_en`` or ``test_mode`` path is among them; the flow no longer times
either at the core clock.

The layout of full-24 was synthesized at high effort (see the record of the
first full pass), so its placement differs from trial-160b: placed, it reads
-0.028 ns at worst, 17 endpoints failing, all FFT stage 2 delay-line words
and outputs from the read pointer, within the 5% target. Timing repair after
the tree takes them to +0.37 ns at sign-off.

Flow against sign-off
---------------------

On the endpoints that both time, at the slow corner (setup of the core
clock), the sign-off's slack of full-24 against the flow's own estimates:

=======================================  ==================  ===================================
Flow record (full-24's layout)           All endpoints       100 worst endpoints of the flow
=======================================  ==================  ===================================
Placement, ideal clocks, lead modelled   -0.034 ns (mean)    +0.376 ns (+0.137 to +0.671)
After the tree, placement estimates      +0.037 ns (mean)    +0.197 ns (+0.019 to +0.468)
=======================================  ==================  ===================================

The flow's worst paths read 0.2 to 0.4 ns below the sign-off because repair
after the tree and extraction lift them, while across all endpoints the
offset averages out. The ECO stage, which extracts as the sign-off does,
agrees with it within 10 ps at every mode and corner:

======  ======  =================  =================  ==================  ==================
Mode    Corner  ECO setup (ns)     Sign-off setup     ECO hold (ns)       Sign-off hold
======  ======  =================  =================  ==================  ==================
func    slow    +0.30              +0.308             +0.30               +0.296
func    typ     +1.40              +1.398             +0.18               +0.175
func    fast    +1.65              +1.651             +0.10               +0.099
shift   slow    +5.34              +5.335             +0.33               +0.335
shift   typ     +5.98              +5.977             +0.19               +0.188
shift   fast    +6.35              +6.348             +0.10               +0.099
======  ======  =================  =================  ==================  ==================

trial-160b itself was taken to GDS and timed by the sign-off
(``--only slack,electrical,clocks``, all passed): setup at slow +0.265 ns
(twiddle unit 1's product from its index), hold at fast +0.100 ns, insertion
1.279 ns, skew 0.140 ns. With release 1.3's flow at 6.25 ns (trial-160a, GDS
and ``--only slack``) the sign-off read -0.014 ns at slow, on coefficient
bank 0's read.

Checks seen failing
-------------------

The clock check's new items, run on trial-160a's routed layout, fail there:
``sram_lead_core_clk`` reads leads of -0.038 to +0.091 ns against the window
of 0.25 to 0.45 ns, and ``sram_hold_branches`` finds 3 of 144 hold cells in
front of SRAM inputs on stems that also feed other logic (the layout before
the hold guard, at 6.25 ns, had 2 of 38). scripts/timing_record.py fails on
an endpoint line that it cannot read.

Not run
-------

The trial placements were not taken through a whole sign-off run; trial-160c
was timed at placement only.
