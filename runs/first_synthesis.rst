First synthesis of the full RTL
===============================

This run counted the cells and area that size the outline. It synthesized the
whole RTL with ``make synth`` at the slow corner (1.08 V, 125 C) against
``constraints/pfb_flow.sdc``, with every register of the RTL kept by name and
polarity, before the scan swap.

=============================  ==============
Figure                         Value
=============================  ==============
Instances                      32,318
Area, cells and macros         1,201,259 um2
Macros (8 history, 2 coef.)    667,777 um2
Standard-cell area             533,482 um2
Flops                          5,585 (273,731 um2)
Buffers                        1,139 (153 x1, 907 x2, 75 x4, 4 x8)
Inverters                      2,577
Clock gates                    75 ``sg13g2_slgcp_1``
=============================  ==============

Synthesis reported the clock met with 0.09 ns to spare by its layout estimate.
Its own report with ideal clocks and fan-out wires read -2.01 ns, on a path from
``u_fft.u_stage1.read_pointer_q[2]`` to ``u_fft.u_stage1.u_delay.g_word[31].word_q[35]``,
because the 78 nets that drive many register pins (FLOW-045) are left to the
layout's buffering. The latest path of the estimate runs through the first
twiddle multiplier, from ``u_fft.u_twiddle1.cosine_q[10]`` to
``u_fft.u_twiddle1.real_cosine_high_q[26]``.

Later syntheses, after changes in the FFT and register files, gave 32,188
instances (1,198,803 um2) and then 30,580 instances (1,181,995 um2, 5,520
flops, 844 buffers), which the first placement record uses. The floorplan is
computed from whichever netlist the build holds, so none of these figures is
typed into a script.

No netlist names the withdrawn 512x64 macro (``scripts/check_withdrawn_macro.sh``).

Taps
----

The plan accepts three or four taps a branch and asks for the value that comes
nearest the estimate of 32,000 instances. With four taps the first synthesis
gave 32,318 instances, 1% over the estimate. Three taps would remove one
8 by 16 bit product and one sum input from each of the MAC's eight lanes and
shrink the history word to 32 bits, which moves the count further below the
estimate, so ``TAPS`` stays at 4 and the history uses the eight
``RM_IHPSG13_1P_256x48_c2_bm_bist`` banks. A three-tap build was not
synthesized.
