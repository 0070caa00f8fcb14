Turret-PFB interface
====================

This is what you see at the ports and registers of ``pfb``. Behaviour behind it
(framing, filter arithmetic, latency, resets) is given in the specification.
This document gives the ports, timing budgets, the register map and the outcome
wherever two requests meet.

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
     - core clock, 140 MHz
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
     - static
     -
     - high in scan shift
   * - ``scan_en``
     - in
     - 1
     - south
     - static in function
     -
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
value until the next completed read, since a write leaves it unchanged, and it is
unknown after power-up until the first read.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and ignore writes.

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
     - 0x50464201
     - identity word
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
     - read, write to clear
     - 0
     - bits 15:0, framing errors, saturating at 65,535
   * - 0x05
     - ``SATURATIONS``
     - read, write to clear
     - 0
     - bits 15:0, clipped output components, saturating at 65,535
   * - 0x80 to 0xFF
     - ``COEF``
     - read, write
     - unknown
     - window of 128 words onto the inactive coefficient bank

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

``SATURATIONS`` counts every output component that the output stage clipped
since the core reset or the last write to it, so a channel whose I and Q are both
clipped counts two. It stops at 65,535, and a write with any data clears it.
Bits 31:16 read as zero. A register reset leaves it unchanged. The count and
the ``saturation`` bit of ``STATUS`` are cleared apart, so clearing one leaves
the other as it is.

``COEF`` word ``w`` (address ``0x80 + w``) is bits 31:0 of bank word ``w[6:1]``
for an even ``w`` (``h1`` in 31:16, ``h0`` in 15:0) and bits 63:32 for an odd
``w`` (``h3``, ``h2``).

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
     - replaces the pending value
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
   * - swap taken and a coefficient write in the same core cycle
     - the write is dropped (``swap_pending`` was set when it executed)
   * - core reset during a transfer
     - the transfer either completes with correct data, ``reg_ack`` rising by
       the fifth ``reg_clk`` edge after ``core_rst_n`` falls, or is executed
       again once the core leaves reset. Reads have no side effects, and writes
       other than counter clears can repeat
   * - core reset during a ``SATURATIONS`` transfer
     - the reset clears the count. A read that completes returns the count from
       before the reset, and one executed again returns the count since the
       reset. A write executed again clears the count once more
   * - register reset during a transfer
     - no ``reg_ack`` from the second ``reg_clk`` edge after ``reg_rst_n`` falls
       (one may still rise on the first). The core may have executed the access
       once. Repeat the transfer after the reset
   * - register reset alone, while the counters count
     - ``FRAME_ERRORS`` and ``SATURATIONS`` keep counting through it. A clearing
       write cut by the reset may or may not have cleared the counter
   * - clear of ``FRAME_ERRORS`` or ``SATURATIONS`` executed twice, as when you
       repeat a clearing write cut by a register reset
     - the second execution clears the counter again, so the events counted
       between the two executions are lost
   * - read of ``FRAME_ERRORS`` or ``SATURATIONS`` followed by a clear of the
       same counter
     - the events from the core cycle in which the read takes its data to the
       cycle before the clear executes are counted by neither. While events
       occur, a read followed by a clear therefore misses some of them
