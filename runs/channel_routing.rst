Routability of the history channels
===================================

The trial global route of the first placement overflowed by 1,556 tracks at a
capacity adjustment of 0.3, nearly all of it in the history column. This record
follows the cause through four global routes of the same netlist, each judged
at global route with the adjustment of 0.3 on Metal2 to Metal5, before any
detailed routing was started.

Cause
-----

The congestion report of the first route (2,203 tracks on 905 gcell edges in
this build) split into two parts:

- 1,054 tracks of vertical overflow in the gcells at x 0 to 14.4 um, the die
  margin west of the column, along its whole height.
- Horizontal overflow at the mouth of the (H2, H3) channel, y 440 to 500 um,
  x 510 to 606 um.

The nets on the west edges were trees that ran from one channel to another,
for example ``_00908_`` from ``_25872_`` at (427, 495) to repeaters at y 189,
774 and 1,054 um, one in each channel. Metal2 and Metal4 are blocked over the
macros, so the only vertical path between two channels is the 9.6 um margin
west of the column. Cells placed in the channels were counted by module:

==============================  ==========
Module                          Cell area
==============================  ==========
Bank cells (capture registers)  33,260 um2
Repair buffers and ties         12,928 um2
``u_history`` shared logic      5,603 um2
``u_input``                     3,175 um2
==============================  ==========

The placer had pulled the shared history logic and part of the input stage into
the channels, because they drive all eight banks, and the repair buffers of the
shared write data and scan enable nets followed.

Fixes and figures
-----------------

Each step below was kept, and the next was judged on top of it.

======  ============================================================  ===========  ============
Route   Change                                                        Overflow     Wire length
======  ============================================================  ===========  ============
g1      first placement as it stood                                   2,203        3.14 m
g2      exclusive fence on each channel for its two banks' cells;     532          3.10 m
        ties and repeaters join the fence of their
        loads; a driver for each channel on nets shared by channels
g3      buffers that synthesis added join the fence at the            279          3.03 m
        floorplan; scan order by bands of four rows
g4      buffers of the first global placement join before the         0            2.96 m
        second, which adds none
======  ============================================================  ===========  ============

After g2 the west margin carried no overflow, but 532 tracks remained at the
east ends of all four channels (x 540 to 590 um). Their nets were capture paths
such as ``A_DOUT[1]`` of H5 at x 27 um through a buffer at x 588 um to
``dout_q[1]`` at x 364 um. The timing-driven global placement adds buffers
(``rebuffer*``) that belong to no group, so it kept them out of the fence at
the channel mouth, and they were pulled back into the fence only at
legalization. The scan chain of the column also ran the length of each channel
many times, because its flops were ordered by y alone.

The second global placement now runs without new buffers
(``-keep_resize_below_overflow 0``), and a cell that joins a fence is moved to
the middle of its loads inside the fence before legalization. Capture registers
then lie along their bank's pins (6 to 10 flops in every 50 um of channel).

Channel and lane widths
-----------------------

Each channel carries one write data bus of 48 wires shared by its two banks and,
for each bank, 48 capture outputs, 8 address and 4 control wires, so fewer than
the 216 wires that size it. The down-converter pins no longer share a channel.
They enter a lane of their own between the backs of the (H4, H5) and (H2, H3)
pairs, at the core's middle height, with one row in it for their port buffers.
The derivation is in the floorplan document, section History column.

Not checked
-----------

The figures of g1 to g4 come from global routes run by hand on the placed
database of each change. The adjustment of 0.65 on Metal2 and 0.5 on Metal3
that the closing notes give for large blocks was not tried, because detailed
routing takes under a minute here.
