Turret-PFB specification
========================

Turret-PFB is the 32-input polyphase filterbank channelizer of the tile receiver.
It takes 8-bit complex samples from the down-converter, filters each of 64 branches
with a four-tap FIR, transforms each 64-sample frame with a pipelined FFT and sends
12-bit channels to the beamformer. The beamformer's 128-bit stream to the link
framer crosses the block through two register stages. The block is one flat
layout on IHP SG13G2, clocked at 140 MHz up to release 1.3 and at 160 MHz
from release 2.0 (section Speed grade). Release 3.0 lays the same function
out in at most 2.00 mm2 (section Area recovery). The same sources also build
``pfb_t3``, a derivative with three taps a branch, clocked at 140 MHz, whose
differences are given in section Three-tap derivative pfb_t3.

Ports and registers are listed in the interface description. The floorplan,
power grid and clock trees are described in the floorplan document.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Logic
   * - ``core_clk``
     - 160 MHz (6.25 ns) for ``pfb``, 140 MHz (7.142 ns) for ``pfb_t3``
     - 25 MHz (40 ns)
     - everything except the register port's own side
   * - ``reg_clk``
     - 20 MHz (50 ns)
     - 25 MHz (40 ns)
     - the register port's handshake, address, data and read-data registers

The two clocks are asynchronous. Both must run while their reset is asserted.
Either clock may run slower than its functional frequency, at any ratio to the
other, with the general reset minimum below.

Each domain has its own active-low reset, ``core_rst_n`` and ``reg_rst_n``.
The reset pin may change at any time. Each domain samples its reset pin through
a two-flop synchronizer, so that the reset is asserted and released on a clock
edge of its own domain. The domain's logic enters reset on the second rising edge
after the pin falls and leaves it on the second rising edge after the pin rises.
Because assertion is synchronous too, the ``chan_``, ``reg_ack`` and ``reg_rdata``
outputs change only after a clock edge, and a word that the beamformer or the
tile controller samples is never partly cleared.

Each reset must be held low for at least 150 ns with the functional clocks. In
general the minimum is three cycles of ``core_clk`` and three cycles of
``reg_clk``, and for ``reg_rst_n`` also one ``reg_clk`` cycle plus five
``core_clk`` cycles plus 7.142 ns, whichever is longest. Three cycles of its own
clock cover the synchronizer and one edge in reset. Three cycles of the other
clock let the other domain's synchronizer observe the reset. The last term covers
the round trip of a request that the port dropped at its reset: the core must see
it fall and drop its acknowledge before the port can take a new request, or a new
transfer could complete on the old acknowledge (see Register port).

In scan shift (``test_mode`` high) both reset synchronizers are bypassed and the
internal resets are held inactive.

What each reset does
~~~~~~~~~~~~~~~~~~~~

A core reset clears the framing state, the sample index, every valid flag of the
data path (frames in flight are discarded and ``chan_valid`` falls), the register
file to its reset values, the coefficient bank pointer, the loaded flags of both
coefficient banks, the status bits, the framing error and saturation counters,
``read_clears`` in ``CONTROL``, the core side of the register handshake, and the
core-ready flag that the register port watches. It does not change the
coefficient memories' contents, the ``reg_clk`` registers or the pass-through
stages. After the core reset ends,
the history is cleared and the block waits for coefficients before it accepts
samples (see Start-up).

A register reset returns the register port to idle with its internal request and
``reg_ack`` low. It does not clear the captured address, write data or
``reg_rdata``, and it changes nothing in the core domain, so both counters and
``read_clears`` keep their values. The core sees the request fall through its
synchronizer and completes the handshake on its own.

Neither reset touches the pass-through stages.

Clock gates
~~~~~~~~~~~

Registers that load only now and then are clocked through clock gates. A gate is
enabled in exactly the cycles at whose end one of its registers may change, so
that, while ``scan_en`` is low, every register takes the same value in every
cycle as it would on the free clock. In shift mode ``scan_en`` holds every gate
open. The internal resets drive the registers' clear pins directly, so a
register behind a closed gate is cleared like any other.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers behind one gate
     - Gate enabled in a cycle in which
   * - ``core_clk``
     - capture registers of one history bank or one coefficient bank
     - the bank's read data arrives
   * - ``core_clk``
     - one word of an FFT register file
     - the word is written
   * - ``core_clk``
     - captured address, write flag and write data of an access
     - the synchronized request rises
   * - ``core_clk``
     - active bank, ``swap_pending``, the coefficient-wait flag, requested and
       active shift, ``shift_pending``
     - a swap is accepted or taken, or a shift is written or applied
   * - ``core_clk``
     - loaded flags of both coefficient banks
     - a coefficient write is performed
   * - ``core_clk``
     - sticky status bits
     - a framing error, a clipped channel, a dropped write or a refused swap
       occurs, or ``STATUS`` is written
   * - ``core_clk``
     - framing error counter
     - the counter is cleared by a write or by a read while ``read_clears`` is
       1, or a framing error occurs below 65,535
   * - ``core_clk``
     - saturation counter
     - the counter is cleared by a write or by a read while ``read_clears`` is
       1, or a channel is clipped
   * - ``core_clk``
     - core read-data register
     - a register read takes its data
   * - ``reg_clk``
     - captured address, write flag and write data of a request
     - the port captures a request
   * - ``reg_clk``
     - ``reg_rdata``
     - the acknowledge of a read arrives

The synchronizers, the core's handshake flags, ``read_clears`` and the rest of
the data path run on the free clock.

Start-up
--------

After a core reset ends, the block clears the history store in 256 cycles, with
all eight banks written in parallel (row 0 to 255). The clear starts on the first
cycle after the reset. While the core is in reset the banks write zeros to row 0
in every cycle. The core-ready flag of the register port does not wait for the
clear. The status bit ``clear_busy``
is set meanwhile. No sample is accepted before the clear is done, so outputs
never depend on the power-up contents of the history.

The coefficient bank pointer resets to bank 0, whose contents are unknown. The
block accepts no sample until a swap has been taken since the reset, and
``waiting_coefficients`` is set in the status until then. A swap is taken only
to a bank that has been fully loaded since the reset (see Coefficients), so valid
channels never come from coefficients that were not written since the reset.

Once the clear is done and a swap has been taken, the block hunts for a frame
start.

Input and framing
-----------------

The down-converter sends one sample per cycle at most, on a valid-only stream.
A sample is offered in every ``core_clk`` cycle in which ``ddc_valid`` is high.
It carries ``ddc_i`` and ``ddc_q`` (two's complement), ``ddc_first`` (the first
sample of a frame) and ``ddc_input`` (the input number, 0 to 31). The block never
stalls the stream. Each offered sample is either accepted or discarded.

The block keeps a sample index (0 to 63) and a frame input tag. The input tag of
a frame is the ``ddc_input`` of its first sample. ``ddc_input`` of later samples
is ignored.

The framing rules are:

#. While the block is in reset, clearing or waiting for coefficients, every
   sample is discarded.
#. While hunting, samples are discarded until one with ``ddc_first`` high
   arrives. That sample is accepted as index 0, its ``ddc_input`` becomes the
   tag, and the block is aligned. Samples discarded while hunting are not counted
   as errors.
#. While aligned, every sample is accepted at the current index, and the index
   advances by one modulo 64.
#. An aligned sample at index 0 without ``ddc_first`` is discarded. The framing
   error bit is set, the counter counts one, and the block hunts again.
#. A sample with ``ddc_first`` at an index other than 0 is accepted at the
   block's own index, with the frame's tag. The error bit is set and the counter
   counts one for each such sample. The frame is completed with the samples that
   follow, and after its index 63 the block hunts again.

The index therefore advances by exactly one for each accepted sample and never
jumps, and every frame that enters the filter has 64 samples. Sample ``b`` of a
frame belongs to branch ``b``.

Note that a frame completed after an early ``ddc_first`` takes the samples of the
next input under the cut frame's tag, so they are filtered with, and written into
the history of, the wrong input. That input's channels are wrong for the next
three frames. A pending swap or shift is taken at once while the block hunts, so
after a framing error the rest of that sweep can use the new set.

The status bit ``aligned`` is set while the block is aligned.

History store
-------------

The history holds the last three samples of each input ``i`` and branch ``b``,
2,048 entries of 48 bits in eight single-port macros of 256 words by 48 bits.
Entry (i, b) lives in bank ``b[2:0]`` at row ``{i[4:0], b[5:3]}``. The word holds
the sample of the previous frame in bits 15:0, the one before in bits 31:16 and
the oldest in bits 47:32. Each sample is stored as ``{I, Q}`` with I in the upper
byte.

For each accepted sample the entry is read, and the updated word (the new sample
in bits 15:0, the two newer old samples shifted up) is written back exactly three
cycles after the read is issued. Between a read and the write-back issued in the
same cycle, one to three samples were accepted, so the two bank numbers differ
by 1 to 3 modulo 8 and never meet in one macro. The RTL asserts this rule in every
simulation. The bit masks are tied to all ones, ``A_DLY`` is tied high and the
BIST pins are tied off. Every SRAM enable is forced low while ``scan_en`` is
high.

Multiply-accumulate
-------------------

Let ``x0`` be the accepted sample of branch ``b`` and ``x1``, ``x2``, ``x3`` the
samples of the same input and branch from the three previous frames of that
input, as held in the history (zero after the clear). With the coefficients
``h0[b]`` to ``h3[b]`` of the active bank, the MAC forms, separately for I and Q:

.. code-block:: text

   acc = h0[b]*x0 + h1[b]*x1 + h2[b]*x2 + h3[b]*x3      (exact, 26 bits)
   y   = (acc + 128) >>> 8                                (18 bits)

``>>>`` is an arithmetic shift, so the rounding is half up. The sum lies in
-16,776,704 to 16,777,216 and ``y`` in -65,534 to 65,536, so neither overflows.

Coefficients
------------

The coefficients are 16-bit two's complement numbers common to all inputs, held
in two macros of 64 words by 64 bits. Word ``b`` of a bank holds ``h0[b]`` in bits
15:0, ``h1[b]`` in bits 31:16, ``h2[b]`` in 47:32 and ``h3[b]`` in 63:48. One bank
is active and feeds the MAC. The other, inactive bank is seen through a window of
128 32-bit words on the register port: word ``w`` is half ``w[0]`` of bank word
``w[6:1]``, the lower half (``h1``, ``h0``) for ``w[0] = 0``.

A coefficient access executes in one core cycle on the bank that is inactive in
that cycle, so it never meets the MAC's read. Writes use the macro's bit masks to
change one half of a word.

Loaded flags
~~~~~~~~~~~~

Each bank has a loaded flag. It is cleared by a core reset and set once every one
of the bank's 128 window words has been written since then (in any order, repeats
allowed). The flags are shown in the status.

Swaps
~~~~~

The controller asks for a swap by writing the number of the bank that is to become
active. The request is handled as follows:

* If that bank is already active, the request is ignored. A repeated request is
  therefore harmless.
* If that bank is not loaded, the request is refused and the sticky
  ``swap_refused`` bit is set.
* Otherwise ``swap_pending`` is set.

While the block is aligned (also between frames), a pending swap is taken at the
first accepted sample with index 0 and input tag 0, and that sample and all after it use the new
bank, so the 32 inputs of a sweep use one coefficient set. While the block is
clearing, waiting for coefficients or hunting, a pending swap is taken on the next
cycle. Coefficient writes executed while ``swap_pending`` is set are not
performed and set the sticky ``dropped_write`` bit.

Precisely, a pending swap is taken at the edge after any cycle in which the
block is not aligned, or in the cycle of the boundary sample. The sample accepted
in that cycle, also a frame start found while hunting, uses the new bank. A swap
request executed in the cycle in which a swap is taken is judged against the bank
that is active in that cycle. A loaded bank stays loaded through later partial
rewrites and after it has been swapped out, and a dropped write sets no mask
bit.

Output shift
~~~~~~~~~~~~

The output stage scales each channel by a shift of 0 to 15 bits. A written shift
becomes pending and is applied by the same rule as a swap, at the first accepted
index-0 sample of input 0, or on the next cycle while samples are not being
accepted. A second write before it is applied replaces the pending value. Each
frame carries the shift that was in force when its index-0 sample was accepted,
so every frame has one scale, and a shift written with a swap request applies
from the same frame as the new coefficients.

FFT
---

The FFT is a 64-point radix-2\ :sup:`2` single-path delay-feedback pipeline
with six butterfly stages and two twiddle multipliers. It takes each frame's 64
MAC outputs ``y[0..63]`` in branch order and delivers the 64 channels in
bit-reversed order. Its arithmetic is defined below as a sequence of operations
on an array ``v`` of 64 complex integers, ``v = y`` at the start. The pipeline
computes exactly the same integers.

For stage ``s`` from 1 to 6, with span ``h = 2^(6-s)`` (32, 16, 8, 4, 2, 1):

#. Butterfly: for every ``m`` with ``m & h == 0``, ``v[m] = a + b`` and
   ``v[m+h] = a - b``, where ``a`` and ``b`` are the old ``v[m]`` and ``v[m+h]``.
#. After stages 1, 3 and 5: every ``v[m]`` with both ``m & h`` and ``m & (h/2)``
   set is multiplied by ``-j``, that is ``(re, im)`` becomes ``(im, -re)``.
#. After stages 2 and 4: with ``B = 4h`` (64 or 16), let ``p = m mod B``,
   ``q = p / h`` and ``k = p mod h``. Every ``v[m]`` is multiplied by the twiddle
   of exponent ``e = r(q) * k * (64 / B)``, where ``r`` swaps the two bits of ``q``
   (``r(0..3) = 0, 2, 1, 3``).

Twiddle ``e`` is ``C(e) - j S(e)`` with ``C(e) = round(16384 cos(2 pi e / 64))``
and ``S(e) = round(16384 sin(2 pi e / 64))``, rounded to the nearest integer.
A twiddle product is rounded as:

.. code-block:: text

   re' = (re*C + im*S + 8192) >>> 14
   im' = (im*C - re*S + 8192) >>> 14

At the end ``v[m]`` is channel ``X[k]`` with ``k`` the bit reversal of the six
bits of ``m``, and ``X[k]`` approximates ``sum over n of y[n] exp(-2 pi j n k / 64)``.

Word widths
~~~~~~~~~~~

Each component is kept at a width that no input or coefficient set can overflow.
A butterfly at most doubles the largest component, and ``-j`` moves it between
I and Q. A twiddle product cannot exceed the magnitude of its input times the
largest quantized twiddle magnitude (1 + 2.82e-5), plus half a unit of rounding. With ``|y| <= 2^16``, the bounds and
widths are:

.. list-table::
   :header-rows: 1

   * - After
     - Bound on a component
     - Width (bits)
   * - MAC
     - 65,536
     - 18
   * - stage 1
     - 131,072
     - 19
   * - stage 2
     - 262,144
     - 20
   * - twiddle 1
     - 370,739
     - 21
   * - stage 3
     - 741,478
     - 22
   * - stage 4
     - 1,482,955
     - 23
   * - twiddle 2
     - 1,482,998
     - 23
   * - stage 5
     - 2,965,995
     - 24
   * - stage 6
     - 5,931,990
     - 25

Every stage keeps one bit or more of margin over its bound.

Self-draining stages
~~~~~~~~~~~~~~~~~~~~

Each butterfly stage with span ``h`` keeps ``h`` complex words in a small register
file with separate fill and drain pointers. The first ``h`` elements of each block
of ``2h`` are stored. Each of the next ``h`` elements leaves as a sum at once,
while its difference is stored. On the ``h`` cycles right after the block's last
element, the stage drains the differences by itself, whether or not more input
arrives. Elements of the next block, or of the next frame, may fill the register
file while it drains, and a word drained and refilled in one cycle gives its old
value. As a result every frame's 64 channels leave in 64 consecutive
cycles, whatever gaps the input had and whether or not another frame follows.

Each word of a register file has its own clock gate. The write data reaches the
D inputs of a group of consecutive words through AND gates with the group's
select, which is high while a word of the group is written, so the D inputs of
the other groups stay still. A group holds two words in the 32 and 16-word
register files and one word in the 8 and 4-word ones. The 2-word and 1-word
register files take the write data directly.

The group sizes give the least power by the estimate below, at the sustained
workload's activity of about one write-data transition every two cycles. In the
typical corner's power analysis a D transition of the scan flop costs 44 fJ and
an AND output transition 6 fJ, and each input on the write bus adds its load.
A group of G words in a file of N words moves each of its D inputs (G + 1) / 2
times in N cycles, against N / 2 times without the AND gates. The table gives
the estimated power of each register file's D inputs, AND gates and write bus.

.. list-table::
   :header-rows: 1

   * - Words
     - Word bits
     - Words a group
     - AND gates
     - Without groups (mW)
     - With groups (mW)
   * - 32
     - 38
     - 2
     - 608
     - 4.12
     - 0.59
   * - 16
     - 40
     - 2
     - 320
     - 2.17
     - 0.52
   * - 8
     - 44
     - 1
     - 352
     - 1.17
     - 0.45
   * - 4
     - 46
     - 1
     - 184
     - 0.61
     - 0.44
   * - 2
     - 48
     - none
     - 0
     - 0.32
     - 0.32

One-word groups in the 2-word file would cost 0.43 mW, more than they save.

Output stage
------------

The output stage rounds each component of ``X[k]`` with the frame's shift ``s``
and saturates it to 12 bits:

.. code-block:: text

   t    = (X + (s > 0 ? 2^(s-1) : 0)) >>> s
   chan = min(max(t, -2048), 2047)

A clipped value sets the sticky ``saturation`` bit and counts one in the
saturation counter (``SATURATIONS`` in the interface description), so a channel
whose I and Q are both clipped counts two. The counter is updated on the edge
that ends the cycle in which the clipped channel is on the ``chan_`` ports.

The channel leaves on the ``chan_`` ports with ``chan_valid`` high, ``chan_input``
set to the frame's input tag and ``chan_index`` set to the natural channel number
``k``. The 64 channels of a frame leave in bit-reversed order of ``k`` (0, 32, 16,
48, 8 and so on). While ``chan_valid`` is low, ``chan_input``, ``chan_index``,
``chan_i`` and ``chan_q`` are all zero.

Latency and throughput
----------------------

The latency L is counted from the cycle in which the last sample of a frame
(index 63) is on the ``ddc_`` ports to the cycle in which that frame's first
channel is on the ``chan_`` ports. L is exactly 21 cycles for every frame, within
the required 24. Its stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register
     - 1
   * - framing, and history and coefficient read request
     - 1
   * - read issue (the macros latch address and enables)
     - 1
   * - SRAM access, captured in a register at each bank
     - 1
   * - bank select (one-hot AND-OR), registered
     - 1
   * - MAC products (16 by 8 bits)
     - 1
   * - MAC sum of the taps
     - 1
   * - MAC rounding
     - 1
   * - FFT butterflies, six stages
     - 6
   * - FFT twiddle multipliers, two, three stages each
     - 6
   * - output rounding, saturation and register
     - 1
   * - total L
     - 21

The block accepts one sample per cycle and sends one channel per cycle, so a
sustained stream of 32 inputs gives a 64-channel frame per input every 2,048
cycles.

Register port
-------------

The tile controller drives a four-phase handshake synchronous to ``reg_clk``. All
registers other than the port logic live in the core domain.

#. The port is idle. When ``reg_req`` is high, the core-ready flag has arrived
   through its synchronizer and the core's acknowledge is low, the port captures
   ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises its internal request.
#. The request crosses to the core through a two-flop synchronizer. The core
   executes the access once for each rising request, holds the read data in a
   register, and raises its acknowledge.
#. The acknowledge crosses back through a two-flop synchronizer. When it arrives
   and the core-ready flag is high, the port drops its internal request and
   raises ``reg_ack`` one cycle later; for a read, it loads ``reg_rdata`` from
   the core's read-data register on the same edge. The acknowledge of a write
   leaves ``reg_rdata`` as it is.
#. The core drops its acknowledge when the request has fallen. The port lowers
   ``reg_ack`` once ``reg_req`` is low and the core's acknowledge has returned low,
   and only then takes a new request.

The synchronized request rises on the second ``core_clk`` edge after the port
raises its request, or on the third when the request level changes within the
setup window of the synchronizer's first flop (in a timing simulation or in
silicon). The core loads the captured address, write flag and data on the next
edge and executes the access in the cycle that follows. A write takes
effect on the edge that ends that cycle. For a read, the read-data register is
loaded two cycles later, with the value that the register holds in the cycle
that ends with the load. While ``read_clears`` is 1, a read of
``FRAME_ERRORS`` or ``SATURATIONS`` clears the counter on the same edge. The
acknowledge rises four cycles after the synchronized request, if the request is
still high. Note that the read-data load and the clear do not wait for the
acknowledge, so a read whose request falls after the synchronized request has
risen still clears the counter. A check at the ports relies on the bounds of
the interface description instead, which hold in both cases.

``reg_rdata`` is valid while ``reg_ack`` is high and holds its value until the
next completed read. While ``read_clears`` is 0, reads have no side effects.
While it is 1, a read of ``FRAME_ERRORS`` or ``SATURATIONS`` is a clear of that
counter. Every write other than a clear of ``FRAME_ERRORS`` or ``SATURATIONS``
can be repeated without harm. What a repeated or cut clear loses is given in
the interface description, section Where requests meet.

Neither reset clears a register or synchronizer of the other domain. A reset of
one domain is seen by the other only through synchronized levels: the core's
acknowledge and core-ready flag, and the port's request. The core raises its
acknowledge only while its synchronized request is high. The port takes no new
request and completes no transfer while its synchronized core-ready flag is low,
which is the case from the third ``reg_clk`` edge after the core enters reset
until the core is back. Within that window a transfer that the core executed
before the reset may still complete, with correct data: at the functional
clocks ``reg_rdata`` is loaded by the fourth ``reg_clk`` edge after
``core_rst_n`` falls and ``reg_ack`` rises by the fifth. With a slower
``core_clk`` the core enters reset later, and the transfer can complete
later. A request captured in the same window waits and is executed once the
core leaves reset, as is a transfer whose acknowledge had not arrived.

``reg_ack`` may still rise on the first ``reg_clk`` edge after ``reg_rst_n``
falls, before the port enters reset. From the second edge on, the port raises no
``reg_ack`` until its reset has ended, and the request that it drops is completed
on the core side without effect on ``reg_ack``.

A counter read cut by a register reset while ``read_clears`` is 1 may have
cleared the counter, and its count is then lost, because no ``reg_ack``
returns it. The port cannot show whether the core executed the read, so you
must treat such a read as a possible loss of events.

Pass-through
------------

``pass_in_valid``, ``pass_in_side`` and ``pass_in_data`` pass two ``core_clk``
register stages to ``pass_out_valid``, ``pass_out_side`` and ``pass_out_data``.
The first stage sits at the north pins and the second at the south pins. Neither
stage has a reset, so every output follows its input by exactly two cycles in
every case, through either reset. After power-up the outputs are unknown until
two clock edges have passed.

Test
----

Every flop is on one of eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chain 0 holds the ``reg_clk`` flops and chains 1 to 7 share the ``core_clk``
flops in balanced lengths, so no chain mixes clocks. No chain ends on the first
stage of a synchronizer, and every chain ends on a flop with a reset, so that
``scan_out`` is known after a reset in function mode. In the RTL ``scan_out`` is
tied low, and the chains are
stitched in placement order after global placement.

In shift mode ``test_mode`` and ``scan_en`` are high, both clocks run at 25 MHz,
the resets are held inactive, the reset synchronizers are bypassed, the clock
gates are open and every SRAM enable is low. Clock gates are ``sg13g2_slgcp_1``
cells behind a wrapper, with their test enable on ``scan_en``.

The sign-off's ``shift`` mode times ``scan_en`` and ``test_mode`` at the shift
clock: each changes at the block's pins between 0 and 16 ns (40% of the 40 ns
period) after the clock edge, on either clock. Every path from them settles
within one shift period of that edge, and each register's hold is checked
against its own clock. So ``scan_en`` is timed to every scan flop's scan
enable, the clock gates' test enables, the SRAM enable gating and the
scan-out gates, and ``test_mode`` to the clear pins of the registers that the
internal resets clear, through the bypass of the reset synchronizers. The
``func`` mode holds both at 0.

Power
-----

The block has one supply, ``VDD`` at 1.2 V, and ground ``VSS``. The SRAMs'
``VDDARRAY!`` joins ``VDD`` inside the block. The supply pins are the
north-south TopMetal1 straps of the block's grid, in pairs of ``VDD`` and
``VSS``. TopMetal2 is left to the chip, whose grid must connect to every strap
at least at its north and south ends. The static drop on each rail, with the
block fed at those points only, is at most 2% of the supply. The floorplan
document derives the strap widths and pitches from this limit.

Three-tap derivative pfb_t3
---------------------------

``pfb_t3`` is the channelizer with three taps a branch, for tiles whose
prototype filter needs no more. It is built from the same RTL as ``pfb``, and
the number of taps is chosen when the block is built. The Verilog define
``PFB_TAPS`` (3 or 4, 4 when it is absent) sets ``TAPS`` in the design
package, and ``PFB_T3`` names the top module ``pfb_t3`` in place of
``pfb``. The derivative is built with ``PFB_TAPS=3`` and ``PFB_T3``, so its
netlist, GDS, LEF and Liberty all name the cell ``pfb_t3`` and the two blocks
cannot be mixed up on a chip.

The ports and their order, the clocks, resets, modes and port budgets, and
every register other than ``ID`` and the ``COEF`` window are identical in the
two blocks. So are framing, start-up, swaps and shifts, the FFT, the output
stage, the pass-through and the scan chains. The sections above hold for
``pfb_t3`` with the differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - ``pfb``
     - ``pfb_t3``
   * - Taps a branch
     - 4
     - 3
   * - History macros
     - 8 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 8 x ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - History word
     - 48 bits, three samples
     - 32 bits, two samples
   * - Coefficient bits used in each 64-bit bank word
     - 63:0 (``h0`` to ``h3``)
     - 47:0 (``h0`` to ``h2``)
   * - Identity word
     - 0x50464213 ("PFB", release 1.3)
     - 0x50463310 ("PF3", release 1.0)
   * - Latency, pass-through delay, throughput
     - 21 cycles, 2 cycles, 1 sample a cycle
     - 21 cycles, 2 cycles, 1 sample a cycle

History word
~~~~~~~~~~~~

The history word is ``(TAPS - 1) x 16`` bits wide. In ``pfb_t3`` it holds the
sample of the previous frame in bits 15:0 and the one before in bits 31:16,
2,048 entries of 32 bits in eight macros of 256 words by 32 bits. The
write-back puts the new sample in bits 15:0 and moves the sample of the
previous frame to bits 31:16, which drops the oldest. The bank and row of an entry, the write-back three cycles
after the read and the bank rule are those of ``pfb``.

Three-tap sum
~~~~~~~~~~~~~

With ``x1`` and ``x2`` the samples of the two previous frames, the MAC forms:

.. code-block:: text

   acc = h0[b]*x0 + h1[b]*x1 + h2[b]*x2      (exact, 26 bits)
   y   = (acc + 128) >>> 8                     (18 bits)

The sum keeps the 26-bit width and the rounding of ``pfb``, so ``y`` has the
FFT's 18-bit input width and the FFT and output stage are unchanged. The sum
lies in -12,582,528 to 12,582,912 and ``y`` in -49,150 to 49,152. The MAC keeps
its three stages (products, sum, rounding), so the latency stays exactly 21
cycles.

Coefficient word
~~~~~~~~~~~~~~~~

The two coefficient macros and the 64-bit bank word are those of ``pfb``, and
the window still splits each bank word into halves at bit 32. Word ``b`` of a
bank holds ``h0[b]`` in bits 15:0, ``h1[b]`` in 31:16 and ``h2[b]`` in 47:32.
The bit masks of bits 63:48 are held low, so those bits are never written,
and the MAC and the window never use them. Window word ``2b`` holds ``h1[b]``
and ``h0[b]`` as in ``pfb``, and word ``2b + 1`` holds ``h2[b]`` in bits 15:0.
Bits 31:16 of an odd window word are not stored. A write has no effect on
them, and a read returns zero in them. A write to an odd word still counts
towards the bank's loaded flag, so a bank is loaded once all 128 words have
been written, as in ``pfb``.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb``
     - ``pfb_t3``
   * - History macro, each
     - 596.48 x 118.78 um
     - 416.64 x 118.78 um
   * - Macro area, eight history and two coefficient macros
     - 667,777 um2
     - 496,886 um2
   * - Instances after synthesis, with the ten macros
     - 32,091
     - 30,253 (at most 58,000)
   * - Cell area after the scan swap
     - 609,644 um2
     - 577,211 um2
   * - Die
     - 1,997.76 x 1,247.40 um (releases 1.0 to 2.0)
     - 1,844.64 x 1,152.90 um

The derivative's die is a 1.6:1 rectangle sized for 52% utilization of its
own cells after the scan swap and its macros at the floorplan, like that of
``pfb``. It was computed from the measured figures of the frozen netlist
(52.06% of a core of 1,825.44 x 1,130.22 um), and the floorplan document
derives the rest of its floorplan.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 3a1ff9a, and its outline with it.
Later RTL changes of ``pfb_t3`` need a reason from a report, a review or a
failing test, and are listed with it in this section.

* The register port loads ``reg_rdata`` for reads alone. Its reason and test
  are those of both levels, in section RTL freeze of release 2.0.

Speed grade
-----------

Release 2.0 of ``pfb`` is the four-tap block closed at 160 MHz (6.25 ns), for
tiles whose down-converter delivers each of the 32 inputs at 5.0 MS/s. It is a
new layout of release 1.3's function in the outline and with the pins of
release 1.3, so the same layout also takes the place of release 1.3 in a
140 MHz tile. The derivative ``pfb_t3`` stays at 140 MHz. Release 2.0 is
the layout of commit cdb66f7. The sections above hold for release 2.0 except
where this section says otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``core_clk`` in ``func``
     - 140 MHz (7.142 ns)
     - 160 MHz (6.25 ns)
   * - Setup check
     - slow corner, 1.08 V 125 C, 5% OCV, 210 ps uncertainty
     - unchanged
   * - Hold check
     - fast corner, 50 ps uncertainty
     - unchanged
   * - ``reg_clk``, scan shift
     - 20 MHz, 25 MHz
     - unchanged
   * - Port budgets outside the block
     - 2.9, 3.2, 3.9 and 3.6 ns, 20 ns on the register port
     - unchanged in ns
   * - Function and register map
     - release 1.3
     - unchanged, cycle for cycle at every port
   * - Identity word
     - 0x50464213
     - 0x50464213
   * - Latency, pass-through delay, throughput
     - 21 cycles, 2 cycles, 1 sample a cycle
     - exactly 21 cycles, 2 cycles, 1 sample a cycle
   * - Outline
     - 1,997.76 x 1,247.40 um
     - unchanged
   * - Ports, pins and pin order
     - release 1.3
     - unchanged
   * - Macros
     - 8 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 2 x
       ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - unchanged
   * - Level and sign-off configuration
     - ``pfb``, ``signoff/pfb.toml``
     - unchanged
   * - ``pfb_t3``
     - 140 MHz
     - 140 MHz

The port budgets come from the neighbours' clock to output and wires, which
this block's clock does not shorten, so they stay the same in ns and take a
larger share of the cycle. The latency stays 21 cycles because the
beamformer's alignment is counted in cycles. At 6.25 ns it is 131.25 ns.

Cycle budget
~~~~~~~~~~~~

The 210 ps setup uncertainty leaves 6.04 ns of the 6.25 ns cycle for clock to
output, logic, wire and setup. The SRAM reads set the block's ceiling. Each
bank's ``A_DOUT`` goes straight to its capture register, with no logic to
remove, and the latency allows no extra stage. The capture registers are scan
flops (``sg13g2_sdfrbpq_1``) behind the bank's capture clock gate, while
``A_CLK`` takes the ungated clock, so the OCV on the two branches after their
split (about 0.05 ns) also counts against the read.

The table gives each read's budget from the slow-corner Liberty data. The
clock to output is the rising ``A_DOUT`` arc at an 80 ps clock slew and
10 fF on the read pin (the capture register's D input of 2.6 fF and a short
wire), which leaves an 82 ps slew at D. The setup is that of
``sg13g2_sdfrbpq_1`` at 82 ps on D and an 80 ps clock. The falling arc is
about 0.11 ns faster and needs 0.01 ns more setup, so the rising arc governs.
Every further 10 fF on a read pin costs about 23 ps.

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - History read, 256x48
     - Coefficient read, 64x64
   * - ``A_CLK`` to ``A_DOUT``
     - 5.317
     - 5.211
   * - 5% late derate on it
     - 0.266
     - 0.261
   * - Setup of the capture register
     - 0.328
     - 0.328
   * - OCV on the capture clock gate's split
     - 0.05
     - 0.05
   * - Need
     - 5.960
     - 5.849
   * - Slack at 6.25 ns, no lead
     - +0.080
     - +0.191
   * - Slack at 6.25 ns, SRAM clock 0.3 ns ahead
     - +0.380
     - +0.491

Without a lead the history read keeps 0.08 ns, with nothing left for the skew
between the macro's clock pin and its registers. The coefficient figure holds
only with the registers at the pins. In the first placement (run placement-1),
with no fence for these registers, the coefficient read kept 0.521 ns at
7.142 ns, which would be about -0.37 ns at 6.25 ns. Each SRAM clock pin is
therefore designed to lead its capture registers by 0.3 ns. With that lead
the history read closes down to 0.21 + 5.960 - 0.3 = 5.87 ns, so the block's
ceiling is about 170 MHz. Without the lead it would be 6.17 ns, or 162 MHz.

The lead is paid by the SRAM inputs, which are launched by registers on the
later clock. Their setup at the slow corner, at an 80 ps clock slew, is:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at 50 ps input slew, rise and fall (ns)
     - Setup at 100 ps input slew, rise and fall (ns)
   * - ``A_MEN``
     - 0.29, 0.42
     - 0.34, 0.46
   * - ``A_WEN``
     - 0.28, 0.42
     - 0.33, 0.46
   * - ``A_REN``
     - -0.10, 0.10
     - -0.05, 0.14
   * - ``A_ADDR``
     - -0.76, -0.62
     - -0.71, -0.58
   * - ``A_DIN``, ``A_BM`` (256x48)
     - -0.95, -0.90
     - -0.90, -0.85
   * - ``A_DIN``, ``A_BM`` (64x64)
     - -0.92, -0.81
     - -0.88, -0.77

The enables need 0.3 to 0.45 ns, and address, data and bit masks have
negative setup. With the lead an enable path keeps 6.25 - 0.21 - 0.3 - 0.46 =
5.28 ns for its launching register's clock to output, logic and wire. The
lead also takes 0.3 ns off the hold that the inputs' delay cells must cover.

Since the port budgets stay the same in ns, each interface keeps less of the
cycle for its path inside the block. The 210 ps uncertainty and the port
register's setup or clock to output come out of that share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside at 6.25 ns
     - Left inside at 7.142 ns
   * - ``ddc_*``, input
     - 2.9 ns
     - 3.35 ns
     - 4.24 ns
   * - ``chan_*``, output
     - 3.2 ns
     - 3.05 ns
     - 3.94 ns
   * - ``pass_in_*``, input
     - 3.9 ns
     - 2.35 ns
     - 3.24 ns
   * - ``pass_out_*``, output
     - 3.6 ns
     - 2.65 ns
     - 3.54 ns
   * - ``reg_*``, on ``reg_clk``
     - 20 ns
     - 30 ns
     - 30 ns

The register port's crossings keep their bound of 7.142 ns. The core takes
address and data at least two core edges after their launch, 12.5 ns at
6.25 ns, and the ``reg_clk`` domain takes the read data two of its own edges
after the core launches it, 100 ns. The minimum reset length stays 150 ns,
because the longest term for ``reg_rst_n`` becomes 50 + 5 x 6.25 + 7.142 =
88.4 ns, below three ``reg_clk`` cycles.

Layout at 160 MHz
~~~~~~~~~~~~~~~~~

The cycle is met by placement and the clock tree, not by logic:

* Each coefficient bank's capture registers, its capture clock gate and its
  enable gates are fenced in two rows along the bank's pin edge, across the
  bank's width, so that every read wire runs straight from its pin to its
  register.
* The ten SRAM clock pins hang on the branches of the clock trunk, a level
  ahead of the roots of the registers. Each is padded on its own wire until
  it leads the mean clock arrival of its own capture registers by 0.3 ns
  (release 1.3 had 0.03 ns). The balancing aims at 0.10 ns, so a lead can come out at up to 0.4 ns, and the
  project's clock check accepts 0.25 to 0.45 ns. Before the tree is built,
  placement models the lead as a clock latency of -0.3 ns at each SRAM clock
  pin.
* The span target of 0.20 ns covers the registers, the gated ones included.
  The SRAM clock pins are reported apart, by their lead and its spread. The
  clock gates' own clock pins come a level earlier by design and are also
  reported apart.
* Hold delay cells for the SRAM inputs are placed only on each macro's own
  branch of an input net. A pad on a stem that also feeds other logic would
  delay every other load of that stem, the register read path included.

``pfb_t3`` keeps the flow of its release 1.0, with no fence for the
coefficient registers, a lead of 0.03 ns, its test ports timed in the flow
and the default synthesis effort. Main's flow rebuilt its released layout
byte for byte until the register port change, with which it lays the
derivative out anew. The four-tap level is synthesized at high effort: at
6.25 ns the default effort took 53.01% of the core at the floorplan, past the
floorplan's 52% within one point, and high effort takes 52.82%.

The flow's constraints cut the setup checks from ``scan_en`` and
``test_mode`` at the core clock. Both ports change only in the test modes.
The sign-off holds them at 0 in ``func`` by case analysis and times them in
``shift`` at 40 ns, with 40% of the period as their budget (section Test).
Left at their functional input budget, at 6.25 ns they gave the flow worst
paths that the sign-off never sees (``scan_en`` to the
history SRAM enables read -0.60 ns at placement with the lead modelled), and
repair would have buffered the ``scan_en`` tree for nothing. Their hold checks
stay, so that repair still pads the shift paths.

Power at 160 MHz
~~~~~~~~~~~~~~~~

Dynamic power grows with the clock. Main's four-tap layout drew 60.995 mW in
the sustained workload at 140 MHz (run full-22), which scales to about
69.7 mW at 160 MHz. The goal of ``signoff/pfb.toml`` at 160 MHz is at most
73.0 mW, which leaves about 5% for the buffers and upsizing that closure adds.
Each buffer added for speed must be justified by the path that needs it.

Release 1.2's goal of 62.0 mW was set at 140 MHz. Release 2.0 is measured
at 140 MHz by a configuration of its own, ``signoff/pfb_power_140.toml``,
whose mode and workload run at 7.142 ns, against that goal. If that figure
ended above 62.0 mW, the release notes would say that the 140 MHz tile keeps
release 1.3 for its power. That configuration and the 140 MHz timing
configuration came with commit 470e845 and stay in release 2.0's history.
They measure a drop-in for release 1.3 in the 140 MHz tile, which release
3.0 is not, and their feed points lie off its die, so release 3.0 has no
140 MHz goal (section Area recovery).

The first full pass at 160 MHz (run full-24) drew 70.03 mW in the sustained
workload, and the same layout at 140 MHz (run power-140) 61.29 mW, under
62.0 mW. Its worst static drop was 0.89% at 160 MHz. Release 2.0 drew
70.05 mW at 160 MHz and 61.31 mW at 140 MHz (run checks-27).

RTL at 160 MHz
~~~~~~~~~~~~~~

No RTL change was made for the speed grade. The trial placements at
6.25 ns, with scan flops, clock gates, OCV, uncertainty and, in the last one,
the SRAM clock lead modelled, left no path class that the RTL had to fix.
Run trial-160a placed the design with release 1.3's flow at 6.25 ns,
trial-160c added the cut of the test ports' setup checks, and trial-160b the
coefficient fences and the SRAM clock lead. The first full pass (full-24)
synthesizes at high effort.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup at slow
     - Path
   * - trial-160a, placed
     - -0.484 ns (126 endpoints failing)
     - ``scan_en`` to a history SRAM enable, which the sign-off never times
       in ``func``; FFT stage 2 outputs -0.379 ns, twiddle 2 products
       -0.251 ns
   * - trial-160c, placed
     - +0.067 ns (none failing)
     - twiddle unit 1's products from its index
   * - trial-160b, placed
     - +0.082 ns (none failing)
     - twiddle unit 1's output from its high sum
   * - trial-160b, sign-off
     - +0.265 ns
     - twiddle unit 1's product from its index register
   * - full-24, placed
     - -0.028 ns (17 failing)
     - FFT stage 2 delay-line words from the read pointer
   * - full-24, sign-off
     - +0.308 ns
     - FFT stage 1 delay-line words from the read pointer

With the cut alone no endpoint failed, so the functional misses of
trial-160a came with the flow's own ``scan_en`` paths, and the placed timing
met the target of the speed grade (within 5% of the period, -0.31 ns) before
any RTL change. In the sign-off of full-24 the twelve worst path classes lie
between +0.308 and +0.386 ns: FFT delay-line words and stage outputs from
their read pointers, twiddle products from the twiddle index, and the MAC
products and sums. Forming one of them a cycle early would gain under
0.03 ns before the next class sets the slack.

RTL freeze of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 is frozen at commit 3a1ff9a, the last change to
``rtl/``, which holds release 1.3's function and is also the derivative's
frozen RTL. The speed grade changed no RTL file of either level, so the
freeze paragraph of the derivative above stands as it is, no register was
moved, and no unit needed a proof of sequential equality with release 1.3.
The identity at the ports with release 1.3 rests on the locked testbench, run
on the RTL and on both netlists at 6.25 ns, and on the equivalence of each
netlist to the RTL. A later RTL change of release 2.0 needs a reason from a
report, a review or a failing test, and is listed with it here for both
levels.

* The register port loads ``reg_rdata`` for reads alone (``rtl/pfb_regport.sv``,
  the enable of the read-data gate is a completed transfer that is not a
  write), in both levels. Reason: a failing test. The gate was enabled by
  every completed transfer, so the acknowledge of a write loaded
  ``reg_rdata`` from the core's read-data register. The core loads that
  register for every read that it executes, also one whose ``reg_ack`` a
  register reset cut, so the next write showed that read's word, against the
  interface description (section Register transfers) and section Register
  port. Test: the locked testbench's run ``test=reg_reset,identity`` cuts a
  read of ``STATUS`` after the port took it and then writes, and its
  register driver fails a run in which ``reg_rdata`` changes for a write once
  a read has completed; the run failed on both levels before the change and
  passes after it. The other registers that an acknowledge loads, the
  port's handshake flags, hold no data; the core's read-data register loads
  for reads alone.

Area recovery
-------------

Release 3.0 of ``pfb`` is release 2.0's function at 160 MHz laid out anew in
an outline of at most 2.00 mm2, for a tile that gives the channelizer no more
room. Release 2.0 takes 2.49 mm2. Release 3.0 is a new footprint, not a
drop-in. The chip takes its new abstract, and every port stays on the same
edge and in the same order as in release 2.0. Its RTL is that of the freeze
at commit 3a1ff9a. Main's layout of this outline carries that RTL with the
change listed in section RTL freeze of release 2.0. Release 3.0 is the current release of ``pfb``; release 2.0 stays
buildable from its commit for tiles that keep its outline. The sections above
hold for release 3.0 except where this section says otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 3.0
   * - Function, register map, identity word
     - release 1.3, 0x50464213
     - unchanged, cycle for cycle at every port
   * - Latency, pass-through delay, throughput
     - exactly 21 cycles, 2 cycles, 1 sample a cycle
     - unchanged
   * - Clocks, modes, corners, uncertainty
     - ``core_clk`` at 160 MHz and ``reg_clk`` at 20 MHz in ``func``, both
       at 25 MHz in ``shift``, setup at slow and hold at fast
     - unchanged
   * - Port budgets outside the block
     - 2.9, 3.2, 3.9 and 3.6 ns, 20 ns on the register port
     - unchanged
   * - Macros
     - 8 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 2 x
       ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - unchanged
   * - Outline
     - 1,997.76 x 1,247.40 um (2,492,006 um2, 1.602:1)
     - 1,603.20 x 1,247.40 um (1,999,832 um2, 1.2852:1), within the limit of
       2,000,000 um2
   * - Ports, their edges and order
     - those of release 1.3
     - those of release 2.0, held by ``[frozen]`` (``ports`` and
       ``pin_order``) against release 2.0 rebuilt from its commit
   * - Pin positions
     - those of release 1.3
     - moved with the outline (the floorplan document, section Release 3.0 in
       2.00 mm2; the table generated from the release layout, Pin positions
       of release 3.0)
   * - Pass-through pockets
     - registers and port buffers in one fence each
     - six rows along the pins for the port buffers and the hold buffers
       ahead of the input registers, the registers in the rows beyond
   * - Clock balance
     - on the estimates, after the tree and again on the global routes
     - after the tree on the estimates, then in the ECO stage on its
       extraction of the routed layout
   * - Core clock tree at slow
     - insertion at most 1.3 ns, register span at most 0.20 ns, SRAM clock
       pins 0.25 to 0.45 ns ahead of their capture registers
     - unchanged
   * - Power and static drop
     - at most 73.0 mW at the typical corner in the sustained workload, at
       most 2% a rail with the straps fed at their ends
     - unchanged
   * - 140 MHz timing and power
     - measured by configurations of their own, as a drop-in for release 1.3
     - none, since release 3.0 is no drop-in

Area budget
~~~~~~~~~~~

The budget is derived from the netlist of the frozen RTL, synthesized at high
effort as for release 2.0, with every flop counted as its scan twin.

============================================  ======================================
Figure                                        Value
============================================  ======================================
Macro area (8 x 70,850 + 2 x 50,489)          667,777 um2
Cell area after the scan swap (5,536 flops)   612,251 um2
Core (3,300 sites x 324 rows)                 1,584.00 x 1,224.72 um, 1,939,956 um2
Utilization at the floorplan                  65.98% (52.82% in release 2.0)
============================================  ======================================

The floorplan estimates each region's density from the modules that belong
there. Over the three regions the cells take 54.1% of the room on average.
The channels, the lane, the corridor and the pockets keep their sizes and
stay sparse, so the rest of the logic is packed denser than that.

=========  ================  ===========  =======
Region     Cells after swap  Area         Density
=========  ================  ===========  =======
channels   24,632 um2        156,946 um2  15.7%
corridor   16,638 um2        28,377 um2   58.6%
logic      570,981 um2       946,880 um2  60.3%
=========  ================  ===========  =======

After placement and repair, the chosen floorplan trial placed these
densities, counted by cell centre over each region's rows. The middle is the
strip between the history column and the corridor, and the coefficient rows
are those of the channel between the two coefficient banks.

============  ===========  ===========  =======
Region        Row area     Cell area    Density
============  ===========  ===========  =======
channels      132,745 um2  40,902 um2   30.8%
middle        62,415 um2   23,016 um2   36.9%
corridor      93,950 um2   21,907 um2   23.3%
east          881,659 um2  590,781 um2  67.0%
coefficients  50,277 um2   15,236 um2   30.3%
============  ===========  ===========  =======

The clock tree, hold and repair buffers, tie cells and spare cells add cell
area after placement. In release 2.0 the cells placed at sign-off took
707,696 um2, 95,445 um2 more than after the scan swap. In the first full
pass of release 3.0 (run full-30) they took 734,270 um2, 122,019 um2 more,
in 46,108 placed cells (43,145 in release 2.0). At sign-off that pass drew
71.38 mW at the typical corner, within the 73.0 mW goal, with 1.42% of
static drop on VDD and 1.63% on VSS, and kept +0.311 ns of setup at the slow
corner and +0.096 ns of hold at the fast one.

Outline of release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The history column is kept as released, four facing pairs with channels of
65.78 um and the down-converter lane between the second and third pair, and
it fills the core's 1,224.72 um. The die therefore stays 1,247.40 um tall,
with the margins of 11.34 um at the top and bottom. At that height 2.00 mm2
allows 1,603.33 um of width. With the side margins of 9.60 um on the site
grid of 0.48 um, the widest core holds 3,300 sites, which gives a die of
1,603.20 um and 1,999,832 um2. One site more would take 2,000,430 um2.

The arrangement needs nearly all of that width. From west to east it takes
the margin (9.60 um), the history column (596.48 um), the gap to the pockets
(9.76 um), the pockets (163.20 um), the gap beside the coefficient pair
(22.08 um), through which the pair's wires turn south and along whose west
side a TopMetal1 strap pair runs, the coefficient pair (784.48 um), its
halo (3.78 um) and the margin, about 1,599 um. The outline is therefore the full 2.00 mm2, with
the ratio 1.2852:1, inside the range of 1.0:1 to 1.6:1. The floorplan trials
show that routing needs the gaps. With the pair 4 um from the pocket, or
flush with the core's east edge, the global routes overflowed more than with
the gaps (the floorplan document, section Trials and the choice).

The south edge sets the arrangement. In release 2.0's order, from west to
east, the 131 ``pass_out_*`` pins lie across the south pocket, and the 97
pins from ``core_clk`` to ``reg_rdata[31]`` follow at 1.92 um pitch from
20 um east of the pocket, which takes 204.32 um of edge free of macros.
Release 2.0's arrangement would put the column, a coefficient bank and the
pocket in one row across this die. The pocket would then end at
x 1,568.16 um, and the last south pin would fall at x 1,772.64 um, 89 pins
off the die. The corridor and its pockets therefore lie directly east of the
history column, and the coefficient banks face each other on the north edge
east of the north pocket. The south pins then run from x 799.20 to
983.52 um, along an edge free of macros.

Changes in release 1.3
----------------------

Release 1.3 adds the ``CONTROL`` register with its ``read_clears`` bit, which
lets a read of ``FRAME_ERRORS`` or ``SATURATIONS`` clear the counter, and its
identity word reads 0x50464213. With ``read_clears`` at 0, its value after a
core reset, the block behaves as release 1.2. The register and its outcomes
are given in the interface description, sections Register map and Where
requests meet. In this specification the following sections changed:

* What each reset does: a core reset sets ``read_clears`` to 0, and a register
  reset leaves it as it is.
* Clock gates: each counter's gate also opens for a clearing read, and
  ``read_clears`` runs on the free clock.
* Register port: a clearing read clears its counter on the edge that loads the
  read data, whether or not the request is still high. Reads have no side
  effects only while ``read_clears`` is 0, and a counter read cut by a register
  reset may lose its count.
