Turret-PFB interface
====================

This is what you see at the ports and registers of ``pfb`` and of its
three-tap derivative ``pfb_t3``. Behaviour behind it (framing, filter
arithmetic, latency, resets) is given in the specification. This document
gives the ports, timing budgets, the register map and the outcome wherever two
requests meet. The two blocks differ only in the core clock (up to 160 MHz
for ``pfb`` from release 2.0, 140 MHz for ``pfb_t3``), in the identity word
and in bits 31:16 of the odd ``COEF`` words, given in section Three-tap
derivative pfb_t3. Everything else here holds for both.

Ports
-----

Every port is synchronous to the clock named in the table. Times are input or
output delays outside the block, counted from the clock at the block's pins.
Every input is assumed to be driven by ``sg13g2_buf_4`` and every output loads
10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget outside
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - south
     -
     -
     - core clock, 160 MHz (``pfb``) or 140 MHz (``pfb_t3``)
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     -
     - register port clock, 20 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - asynchronous
     -
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - shift clocks, both; static in function
     - 40% of 40 ns
     - high in scan shift
   * - ``scan_en``
     - in
     - 1
     - south
     - shift clocks, both; static in function
     - 40% of 40 ns
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - south
     - shift clocks
     - 40% of 40 ns
     - chain inputs, chain 0 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - south
     - shift clocks
     - 40% of 40 ns
     - chain outputs, known once the resets have acted
   * - ``ddc_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - 2.9 ns
     - a sample is offered
   * - ``ddc_first``
     - in
     - 1
     - west
     - ``core_clk``
     - 2.9 ns
     - first sample of a frame
   * - ``ddc_input``
     - in
     - 5
     - west
     - ``core_clk``
     - 2.9 ns
     - input number of the frame
   * - ``ddc_i``, ``ddc_q``
     - in
     - 8 each
     - west
     - ``core_clk``
     - 2.9 ns
     - sample, two's complement
   * - ``chan_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - 3.2 ns
     - a channel is on the port
   * - ``chan_input``
     - out
     - 5
     - east
     - ``core_clk``
     - 3.2 ns
     - input tag of the frame
   * - ``chan_index``
     - out
     - 6
     - east
     - ``core_clk``
     - 3.2 ns
     - channel number, natural order
   * - ``chan_i``, ``chan_q``
     - out
     - 12 each
     - east
     - ``core_clk``
     - 3.2 ns
     - channel value, two's complement
   * - ``pass_in_valid``, ``pass_in_side``, ``pass_in_data``
     - in
     - 1, 2, 128
     - north
     - ``core_clk``
     - 3.9 ns
     - beamformer stream
   * - ``pass_out_valid``, ``pass_out_side``, ``pass_out_data``
     - out
     - 1, 2, 128
     - south
     - ``core_clk``
     - 3.6 ns
     - the same stream, two cycles later
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - south
     - ``reg_clk``
     - 20 ns
     - request, write flag
   * - ``reg_addr``
     - in
     - 8
     - south
     - ``reg_clk``
     - 20 ns
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - ``reg_clk``
     - 20 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``reg_clk``
     - 20 ns
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - south
     - ``reg_clk``
     - 20 ns
     - read data, valid with ``reg_ack``

Minimum input and output delays are 0 ns. The pass-through bits lie in the same
order and at the same x positions on the north and south edges.

Channel stream
--------------

``chan_valid`` is high for exactly 64 consecutive cycles per frame, starting 21
cycles after the cycle in which the frame's sample of index 63 was on the
``ddc_`` ports. ``chan_index`` runs through 0, 32, 16, 48, 8, 40 and so on, the
bit reversal of 0 to 63. ``chan_input`` is the frame's input tag throughout. While
``chan_valid`` is low the other ``chan_`` ports are zero. There is no back
pressure.

Register transfers
------------------

A transfer follows the four-phase handshake of the specification, section
Register port:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and (for a write)
   ``reg_wdata`` stable, and hold them until ``reg_ack`` rises.
#. ``reg_ack`` rises. For a read, ``reg_rdata`` holds the word from that cycle on.
#. You lower ``reg_req``. ``reg_ack`` falls afterwards, and only then may you raise
   the next request.

A transfer takes about six ``reg_clk`` cycles and a few ``core_clk`` cycles. The
port ignores ``reg_req`` while either domain is in reset, as seen through its
synchronizers. ``reg_rdata`` keeps its
value until the next completed read, since a write leaves it unchanged; a read
cut by a register reset may also load it, without a ``reg_ack``. It is unknown
after power-up until the first read.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and ignore writes.
Bits that the table does not name read as zero and ignore writes, and a write
to ``ID`` has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0x50464213 (``pfb``), 0x50463310 (``pfb_t3``)
     - identity word (changed in 1.3)
   * - 0x01
     - ``SWAP``
     - read, write
     - 0
     - write: bit 0 is the bank that is to become active. Read: bit 0 active
       bank, bit 1 ``swap_pending``
   * - 0x02
     - ``SHIFT``
     - read, write
     - 0
     - bits 3:0, the requested output shift
   * - 0x03
     - ``STATUS``
     - read, write 1 to clear
     - see below
     - state and sticky error bits
   * - 0x04
     - ``FRAME_ERRORS``
     - read, write to clear, read to clear while ``read_clears`` is 1 (new in
       1.3)
     - 0
     - bits 15:0, framing errors, saturating at 65,535
   * - 0x05
     - ``SATURATIONS``
     - read, write to clear, read to clear while ``read_clears`` is 1 (new in
       1.3)
     - 0
     - bits 15:0, clipped output components, saturating at 65,535
   * - 0x06
     - ``CONTROL`` (new in 1.3)
     - read, write
     - 0
     - bit 0, ``read_clears``. Bits 31:1 read as zero and ignore writes
   * - 0x80 to 0xFF
     - ``COEF``
     - read, write
     - unknown
     - window of 128 words onto the inactive coefficient bank

Bits 31:8 of ``ID`` name the block in ASCII, 0x504642 ("PFB") for ``pfb`` and
0x504633 ("PF3") for ``pfb_t3``. Bits 7:0 name the release of the block's
function, the major release in bits 7:4 and the minor in bits 3:0, so release
1.3 of ``pfb`` reads 0x50464213 and release 1.0 of ``pfb_t3`` reads
0x50463310. A release that changes only the layout keeps the identity word of
the function that it carries. Release 2.0 of ``pfb``, a layout release of
release 1.3's function at 160 MHz, therefore keeps reading 0x50464213, and
software cannot tell it from release 1.3 by ``ID``. Releases 1.0 to 1.2 of
``pfb`` read 0x50464201, whose bits 7:0 do not follow this encoding.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``active_bank``
     - coefficient bank that feeds the MAC
   * - 1
     - ``swap_pending``
     - a swap has been accepted and not yet taken
   * - 2
     - ``clear_busy``
     - the history is being cleared
   * - 3
     - ``waiting_coefficients``
     - no swap has been taken since the core reset
   * - 4
     - ``aligned``
     - the block is aligned to frames
   * - 5
     - ``framing_error``
     - sticky, a framing error was seen
   * - 6
     - ``saturation``
     - sticky, an output component was clipped
   * - 7
     - ``dropped_write``
     - sticky, a coefficient write was dropped while a swap was pending
   * - 8
     - ``swap_refused``
     - sticky, a swap to a bank that was not loaded was refused
   * - 9
     - ``bank0_loaded``
     - all 128 words of bank 0 written since the core reset
   * - 10
     - ``bank1_loaded``
     - all 128 words of bank 1 written since the core reset
   * - 11
     - ``shift_pending``
     - a written shift has not yet been applied
   * - 15:12
     - ``active_shift``
     - shift that applies to frames starting now

Writing a 1 to bits 5 to 8 clears them; other bits ignore writes. After a core
reset ``STATUS`` reads 0x008 with the clear done, and 0x00C during the clear.

``FRAME_ERRORS`` counts framing errors and ``SATURATIONS`` counts every output
component that the output stage clipped, so a channel whose I and Q are both
clipped counts two. Each counts from the core reset or its last clear and
stops at 65,535. Bits 31:16 read as zero. A write with any data clears a
counter. A clear sets the counter to the events of its own core cycle (0 or 1
framing errors, 0 to 2 clipped components), so no event is lost at a clear. A
register reset leaves both counters unchanged. A count and its sticky bit in
``STATUS`` are cleared apart, so clearing one leaves the other as it is.

``CONTROL`` is new in release 1.3. Its bit 0, ``read_clears``, selects how the
counters are read:

.. list-table::
   :header-rows: 1

   * - ``read_clears``
     - Read of ``FRAME_ERRORS`` or ``SATURATIONS``
   * - 0
     - returns the count and leaves the counter as it is, as in release 1.2
   * - 1
     - returns the count of the core cycle in which the read takes its data,
       and clears the counter in that cycle, as a write would

While ``read_clears`` is 1, each read returns the events up to its own core
cycle and the counter restarts from the events of that cycle. A series of
reads therefore counts every event once, and you need no clearing write.
Writes clear the counters in both settings. A core reset sets ``read_clears``
to 0, and a register reset leaves it as it is, as it leaves the counters.

``COEF`` word ``w`` (address ``0x80 + w``) is bits 31:0 of bank word ``w[6:1]``
for an even ``w`` (``h1`` in 31:16, ``h0`` in 15:0) and bits 63:32 for an odd
``w`` (``h3``, ``h2``). In ``pfb_t3`` bits 31:16 of an odd word are not stored
(section Three-tap derivative pfb_t3).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - coefficient access and the MAC's read
     - never on one macro: the access goes to the bank that is inactive in that
       core cycle
   * - history read and history write-back
     - never in one macro (bank numbers differ by 1 to 3)
   * - coefficient write while ``swap_pending``
     - not performed, ``dropped_write`` set
   * - coefficient read while ``swap_pending``
     - returns the word of the bank that is inactive in the core cycle of the
       read, which is either bank, since the transfer's core cycle is not visible
       at the port: the order is free
   * - swap request naming the active bank
     - ignored, also while another swap is pending
   * - swap request naming a bank that is not loaded
     - refused, ``swap_refused`` set, nothing else changes
   * - swap request repeated
     - the second is ignored once the first is taken, or finds
       ``swap_pending`` already set
   * - shift write while a shift is pending
     - replaces the pending value. A write executed in the core cycle in which
       the pending shift is applied leaves the earlier value to the frame
       that starts at that boundary, and the new value stays pending for the
       next boundary
   * - shift write and swap request before one boundary
     - both apply from the same frame
   * - ``STATUS`` write 1 to clear and a new event in the same core cycle
     - the event wins and the bit stays set
   * - ``FRAME_ERRORS`` write and a framing error in the same core cycle
     - the count becomes 1
   * - ``SATURATIONS`` write and one or two clipped components in the same core
       cycle
     - the count becomes the number clipped in that cycle (1 or 2), so no clip
       is lost
   * - ``SATURATIONS`` read while channels are clipped
     - returns the count of the core cycle in which the read data is taken,
       which holds the clips up to the cycle before. That cycle is not visible
       at the port, so the value lies between the counts when you raise
       ``reg_req`` and when ``reg_ack`` rises
   * - read of ``FRAME_ERRORS`` or ``SATURATIONS`` while ``read_clears`` is 1,
       and events in the core cycle in which the read takes its data
     - the read returns the count up to the cycle before, and the counter
       becomes the number of events of that cycle (1 framing error, or 1 or 2
       clipped components). No event is lost or returned by two reads
   * - read of a counter at 65,535 while ``read_clears`` is 1
     - the read returns 65,535 and the counter restarts from the events of
       that core cycle. Events that arrived while the counter stood at 65,535
       are not counted
   * - swap taken and a coefficient write in the same core cycle
     - the write is dropped (``swap_pending`` was set when it executed)
   * - writes of ``COEF`` words ``2b`` and ``2b + 1``, in either order
     - each write changes only its own half of bank word ``b``, so ``h1``
       keeps all 16 bits whichever word is written first. The same in both
       blocks
   * - write of an odd ``COEF`` word with bits 31:16 not zero
     - ``pfb`` stores bits 31:16 as ``h3``. ``pfb_t3`` stores bits 15:0 as
       ``h2`` and nothing of bits 31:16, and sets no status bit. In both
       blocks the write counts towards the bank's loaded flag
   * - read of an odd ``COEF`` word
     - ``pfb`` returns ``h3`` in bits 31:16 and ``h2`` in 15:0. ``pfb_t3``
       returns zero in bits 31:16, whatever was written there, also before
       the first write after power-up
   * - core reset during a transfer
     - the transfer either completes with correct data, ``reg_ack`` rising by
       the fifth ``reg_clk`` edge after ``core_rst_n`` falls at the functional
       clocks (later with a slower ``core_clk``), or is executed
       again once the core leaves reset. A read executed again has no side
       effect, because the reset sets ``read_clears`` to 0. Writes other than
       counter clears can repeat
   * - core reset during a ``SATURATIONS`` transfer
     - the reset clears the count. A read that completes returns the count from
       before the reset, and one executed again returns the count since the
       reset. A write executed again clears the count once more
   * - core reset during a read of ``FRAME_ERRORS`` or ``SATURATIONS`` while
       ``read_clears`` is 1
     - the reset clears both counters and sets ``read_clears`` to 0. A read
       that completes returns the count from before the reset, taken in the
       core cycle in which the core cleared the counter. A read executed again
       after the reset returns the count since the reset and leaves the counter
       as it is, because ``read_clears`` is then 0
   * - core reset and a ``CONTROL`` write
     - the reset sets ``read_clears`` to 0, also when the write completed
       before it. A write executed again after the reset takes effect then.
       Write ``CONTROL`` again after every core reset to keep the counters
       clearing on read
   * - register reset during a transfer
     - no ``reg_ack`` from the second ``reg_clk`` edge after ``reg_rst_n`` falls
       (one may still rise on the first). The core may have executed the access
       once. Repeat the transfer after the reset
   * - register reset during a read of ``FRAME_ERRORS`` or ``SATURATIONS``
       while ``read_clears`` is 1
     - if you take ``reg_rdata`` while ``reg_ack`` is high, the read completes
       as usual. A ``reg_ack`` that rises on the first ``reg_clk`` edge after
       ``reg_rst_n`` falls lasts one ``reg_clk`` cycle; if you do not take it,
       treat the read as cut. For a cut read, the core may or may not have
       executed it, and the port does not show which. If it did, the counter was cleared in the read's core cycle and
       the count is lost, because no ``reg_ack`` carries it. For example, with
       ``FRAME_ERRORS`` at 37, the read repeated after the reset returns only
       the errors since that clear, and the 37 are reported nowhere. Treat a
       counter read cut by a register reset while ``read_clears`` is 1 as a
       possible loss of events
   * - register reset alone, while the counters count
     - ``FRAME_ERRORS`` and ``SATURATIONS`` keep counting through it, and
       ``read_clears`` keeps its value. A clearing write, or a counter read
       while ``read_clears`` is 1, cut by the reset may or may not have cleared
       the counter
   * - clear of ``FRAME_ERRORS`` or ``SATURATIONS`` executed twice, as when you
       repeat a clearing write cut by a register reset
     - the second execution clears the counter again, so the events counted
       between the two executions are lost
   * - read of ``FRAME_ERRORS`` or ``SATURATIONS`` while ``read_clears`` is 0,
       followed by a clear of the same counter
     - the events from the core cycle in which the read takes its data to the
       cycle before the clear executes are counted by neither. While events
       occur, a read followed by a clear therefore misses some of them. With
       ``read_clears`` at 1 the read clears the counter itself and misses none

Three-tap derivative pfb_t3
---------------------------

At its registers ``pfb_t3`` differs from ``pfb`` in two places:

.. list-table::
   :header-rows: 1

   * - Register
     - ``pfb``
     - ``pfb_t3``
   * - ``ID``
     - 0x50464213
     - 0x50463310
   * - ``COEF`` odd word ``2b + 1``, bits 15:0
     - ``h2[b]``
     - ``h2[b]``
   * - ``COEF`` odd word ``2b + 1``, bits 31:16
     - ``h3[b]``
     - not stored, read as zero, writes have no effect
   * - ``COEF`` even word ``2b``
     - ``h1[b]`` in 31:16, ``h0[b]`` in 15:0
     - ``h1[b]`` in 31:16, ``h0[b]`` in 15:0

Software tells the blocks apart by bits 31:8 of ``ID``. Software written for
``pfb`` that checks those bits refuses ``pfb_t3``. Software that does not
check them, and loads a four-tap set into ``pfb_t3``, sees this:

* The writes of ``h3`` into bits 31:16 of the odd words are dropped without a
  status bit. Every word still counts towards the loaded flag, so the bank
  becomes loaded and the swap is taken as usual.
* A read-back of an odd word returns zero in bits 31:16, so a check that
  compares the window with the written set fails on every odd word with a
  nonzero ``h3``.
* The channels are those of the three-tap filter ``h0`` to ``h2``, with no
  error bit. Check ``ID`` before you load coefficients to avoid this.

To load a three-tap set into ``pfb_t3``, write ``h2`` into bits 15:0 of each
odd word and zero into bits 31:16.

Changes in release 1.3
----------------------

Release 1.3 keeps the ports, timing budgets, channel stream and handshake of
release 1.2. It changes the register map as follows:

* ``CONTROL`` at 0x06 is new. Up to release 1.2 the address was unlisted, read
  as zero and ignored writes.
* While ``read_clears`` is 1, a read of ``FRAME_ERRORS`` or ``SATURATIONS``
  clears the counter. While it is 0, which is its value after a core reset,
  the counters behave as in release 1.2.
* ``ID`` reads 0x50464213 instead of 0x50464201, and bits 7:0 now give the
  release of the function.
* In section Where requests meet, the rows on reads while ``read_clears`` is 1
  and on ``CONTROL`` are new. The rows on a core reset during a transfer, on a
  register reset alone and on a read followed by a clear state how
  ``read_clears`` changes them.

Software and chip-level tests must be updated where they rely on the old
behaviour:

* A check of the identity word must accept 0x50464213. To tell the releases
  apart, read bits 7:0, which are 0x01 in releases 1.0 to 1.2.
* A test that writes to unlisted addresses and expects zero back must leave
  0x06 out, or expect bit 0 of the written data back from it. A write with bit
  0 set turns read-and-clear on.
* To use read-and-clear, write 1 to ``CONTROL`` after every core reset and
  drop the clearing writes that followed counter reads. Treat a counter read
  cut by a register reset as a possible loss of events.

Changes in release 2.0
----------------------

Release 2.0 of ``pfb`` is a new layout of release 1.3's
function for a ``core_clk`` of up to 160 MHz. Its ports, pins, budgets, channel stream,
handshake, register map and outcomes are those of release 1.3, cycle for
cycle, and ``ID`` still reads 0x50464213. The channel latency stays 21 cycles
and the pass-through delay 2 cycles, which at 160 MHz is 131.25 ns and
12.5 ns. Software written for release 1.3 needs no change.
