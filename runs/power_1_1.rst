Power of release 1.1
====================

Release 1.1 draws 69.00 mW on the sustained workload at the typical corner
(1.20 V, 25 C, functional mode). This record breaks that figure down by cell
group, unit, clock tree level and register class, to find what a new layout
can save. Release 1.2 aims at 62.0 mW or less, so about 7 mW must go.

The figures come from full-11, the release run of commit 019c4b5 from a clean
checkout, whose figures equal those of full-9. ``scripts/power_breakdown.py``
read that run's own power results and wrote the tables::

    python3 scripts/power_breakdown.py build/signoff/pfb build/pfb/final.v \
        build/signoff/pfb/parasitics/typ_1p20V_25C.spef -o power_breakdown.rst

The script takes every power figure from the power check's table of leaf
instances and computes none of its own. It stops when its group sums differ
from the check's by more than 0.001 mW, and here all of them agreed. Given a
copy of the table with one register raised by 1 mW, it stopped on the
sequential group, and it also stops on any line of its inputs that it cannot
read. It runs in about 15 s. The pin figures of registers below are
estimates, as their section explains. The check's own verdict lines::

    PASS  annotated: 100 % (at least 95), of 140769 pins
    PASS  total: 69 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 51544 to 110044 ns of the run's 111187

Groups
------

=============  ===========  ===========  ============  ========
Group          Cells        Internal mW  Switching mW  Total mW
=============  ===========  ===========  ============  ========
Clock network  1,262        3.98         4.61          8.59
Sequential     5,535        28.94        2.82          31.76
Combinational  33,983       5.58         12.13         17.72
Macros         10           10.85        0.09          10.94
Total          40,790       49.34        19.65         69.00
=============  ===========  ===========  ============  ========

The clock network is every cell on the nets from the ``core_clk`` and
``reg_clk`` ports down to the register and SRAM clock pins, the 75 clock gates
included. This is the same set as the check's own clock query, cell for cell.
The combinational count leaves out 92,992 fill cells without power. Leakage is
0.01 mW in all.

Units
-----

Registers, SRAMs and clock gates keep their unit's name. Synthesis flattened
the logic, so each unnamed gate goes to the unit of most of the registers and
SRAM pins that its output reaches first, through other unnamed gates and
buffers. Eight gates that reach none take the unit of the registers that drive
them. This attributed 24,086 cells and 11.66 mW (16.9%). Buffers that the
layout tool inserted have rows of their own.

===================================  ========  ============  =========
Unit                                 Total mW  Registers mW  Macros mW
===================================  ========  ============  =========
``u_history``                        7.70      1.89          5.48
``u_coef``                           7.05      1.51          5.46
``u_fft`` stages 1 to 6, control     16.01     12.39
``u_fft`` twiddle units 1 and 2      12.79     7.30
``u_mac``                            4.65      2.54
``u_pass``                           2.79      2.79
``u_regs``                           2.29      2.29
``u_input``, ``u_output``            1.28      1.01
``u_regport``, synchronizers         0.04      0.03
Clock tree (unnamed clock cells)     8.35
Repair buffers (3,341)               5.23
Port buffers (416)                   0.44
Hold buffers (719)                   0.39
Scan-enable and reset trees (2,580)  0.00
===================================  ========  ============  =========

Stage 1 of the FFT takes 4.95 mW and stage 6 takes 1.44 mW. Each twiddle unit
takes 6.4 mW.
The buffers of the scan-enable and reset trees carry static nets in this mode,
so they cost leakage only.

Core clock tree
---------------

The ``core_clk`` tree has 1,167 buffers and inverters and 73 clock gates in 14
levels, and 8.58 mW in its cells. The 631 buffers behind a clock gate take
1.11 mW of it.

======  ========  ===========  =======  =========  ========
Levels  Buffers   Clock gates  Wire pF  Pin pF     Power mW
======  ========  ===========  =======  =========  ========
1-7     39        0            0.95     0.79       0.70
8-10    137       73           2.05     3.29       1.91
11      267       0            4.04     6.89       2.61
12      251       0            6.55     6.98       1.96
13      378       0            7.44     8.05       0.82
14      95        0            1.54     2.16       0.58
======  ========  ===========  =======  =========  ========

Wire is the total extracted capacitance of the nets that a level drives, pin
the Liberty capacitance on them, and power the cells' internal and switching
power. The 5,463 clock pins sit 11 cells from the port (1,169), 12 (1,238), 13
(2,322) or 14 (734), and 3,050 of them behind a clock gate. The ``reg_clk`` tree
has 20 buffers and 2 clock gates in 4 levels, 82 clock pins at depth 3 or 4,
and 0.013 mW.

Registers
---------

A register is gated when a clock gate stands on its clock path. It has an
enable when synthesis named it as an enable flop or its Q reaches its D
through at most two gates. For a register without a gate, the class counts the
cycles in which its Q changes, which is a lower bound on its loads. Rarely
means under 2% of cycles.

===================  =========  ===========  ======  ======  ======  ======
Class                Registers  Internal mW  CLK     D       SCD     Q
===================  =========  ===========  ======  ======  ======  ======
Every cycle          1,789      15.25        8.32    3.32    2.03    1.58
Gated clock          2,986      9.76         1.71    7.17    0.54    0.34
Feedback enable      129        0.99         0.61    0.19    0.11    0.09
Rarely, gated        137        0.03         0.00    0.00    0.03    0.00
Rarely, enable       425        2.52         2.48    0.00    0.04    0.00
Rarely, no enable    69         0.39         0.36    0.00    0.03    0.00
Total                5,535      28.94        13.48   10.67   2.78    2.00
===================  =========  ===========  ======  ======  ======  ======

The pin columns (mW) are estimates. Each register's internal power from the
check is split in proportion to each pin's toggle rate times its energy per
transition from ``sg13g2_sdfrbpq_1`` in the typical Liberty at 0.1 ns slew, with
the internal power groups of a pin summed as the timer sums them. Unscaled,
these estimates come to 28.53 mW against the check's 28.94 mW. The registers'
Q nets add 2.82 mW of switching.

Delay-line write data
---------------------

Each word of an FFT delay line loads once per line length, yet its D pins
follow the write bus, which moves at about 70 million transitions a second.

==========  =====  =======  ================  =======================
Line        Bits   Loads %  D pins mW (est.)  While stopped mW (est.)
==========  =====  =======  ================  =======================
Stage 1     1,216  3.1      3.39              3.28
Stage 2     640    6.2      1.79              1.68
Stage 3     352    12.5     0.97              0.84
Stage 4     184    25.0     0.49              0.37
Stage 5     96     50.0     0.24              0.12
==========  =====  =======  ================  =======================

In all, 6.29 mW of D-pin power falls in cycles in which the word's clock is
stopped. Another 449 buffers with 0.77 mW carry nothing but this data.

SRAMs and inserted buffers
--------------------------

The active coefficient bank is enabled in 99% of cycles and takes 5.46 mW, or
about 39 pJ a read. Each history bank is enabled in 24.7% of cycles (A_REN and
A_WEN 12.4% each) and takes 0.68 mW. The inactive coefficient bank takes
0.001 mW.

The layout tool inserted 5,123 ``rebuffer*`` cells (4.32 mW, 0.57 mW of it
internal), 501 ``fanout*`` (0.60 mW), 180 ``channel_driver*`` (0.23 mW), 110
``load_slew*`` and 10 ``max_cap*``. Of the rebuffer cells, 1,362 sit in the
scan-enable tree and 1,077 in the reset tree. Of the 3,341 cells in the repair
row, 1,827 end on logic gates (2.36 mW), 597 on register D pins (1.77 mW) and
757 on SRAM inputs and gates (1.05 mW). Outside the clock, the nets with the
most power carry shared history-bank signals to the channel drivers, 250 to
380 fF each at 53 to 71 million transitions a second.

Measures
--------

============================================  ================================  =============
Measure                                       Evidence                          Saving (est.)
============================================  ================================  =============
Isolate the delay-line write data             6.29 mW of D pins while stopped   5.9 to 6.3 mW
Clock-gate registers that rarely change       2.84 mW of their clock pins       about 2.8 mW
Fewer repair buffers                          0.88 mW internal in the row       under 0.9 mW
Shallower clock tree above the leaves         2.61 mW in levels 1 to 10         not estimated
============================================  ================================  =============

Write data isolation. Holding a word's D inputs still outside its own writes
would remove nearly all of the 6.29 mW. With two words to an isolation group in
the 32-word and 16-word lines and one word in the 8-word and 4-word lines, the
estimate is 5.9 mW. The two-input AND of the kit has no input internal power
in its Liberty, and each group's gates switch only in that group's writes, so
their cost is small. The write-data buffers would then drive the isolation
gates in place of every word.

Clock gating. 494 registers without a clock gate take a new value in under 2%
of cycles, and their clock pins draw an estimated 2.84 mW. 383 of them are in
``u_regs`` (2.27 mW), with the coefficient-written flags ``u_regs.written``
(256 bits) at 1.55 mW, then ``read_data``, ``access_wdata``,
``frame_errors``, ``saturations`` and ``access_address``. The others are tag,
valid and clear registers of the pipeline. The block's 75 clock gates average
3.2 uW each, so a gate for each register group leaves about 2.8 mW of saving.

Repair buffers. Removing a buffer leaves its wire, whose switching power moves
to the driver, so only the buffers' internal power (0.88 mW) and their input
pins are at stake.

Clock tree. The cells above the leaf buffers take 2.61 mW, which bounds what a
shallower tree saves there. Most of the tree's power is in the leaf levels,
which drive 24.1 pF of pins and 19.6 pF of wire. These figures alone give no
estimate of the saving.

The first two measures come to about 8.7 mW, enough for the goal if the
estimates hold. What is left follows from the function: the SRAMs
(10.94 mW), the twiddle multipliers and the MAC (17.4 mW), the pass-through
registers (2.79 mW, 262 flops that load every cycle), and an estimated 2.8 mW
on the scan data pins, whose inputs follow the previous flop of the chain.

Not checked
-----------

The pin split uses one slew (0.1 ns), the ``sg13g2_sdfrbpq_1`` tables for the
75 ``sg13g2_sdfrbpq_2`` registers too, and pin duties taken as independent.
Glitch power is left out, as the check notes. The classes treat a change of Q
as a load. No savings were tried on a layout, and every figure in the
measures table is an estimate from this one run at the typical corner.
