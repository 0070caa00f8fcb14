Clock tree settings
===================

The clock tree stage (``flow/cts.tcl``) builds the ``core_clk`` and ``reg_clk``
trees from their south pins with leaf clusters of 8 sinks, the fanout limit of
the IHP cells. This record decided whether the tree also gets a set distance
between buffers. Each variant was built on the same placement and repaired for
setup and for hold with a margin of 0.1 ns at the fast corner, and the figures
are the tree builder's own at the slow corner.

Results
-------

==========================  ==========  =======  ===============  =============  ============
Distance between buffers    Buffers     Levels   Insertion (ns)   Hold buffers   Setup (ns)
==========================  ==========  =======  ===============  =============  ============
151.2 um (least allowed)    2,023       25       1.85 to 2.04     413            +0.26
300 um                      1,150       13       1.79 to 1.95     408            +0.23
none                        1,114       9        1.41 to 1.62     331            +0.18
==========================  ==========  =======  ===============  =============  ============

With a set distance the tree builder puts a buffer on every such length of every
branch, not only on the long wires from the root. The deeper tree costs about
0.4 ns of insertion delay, 900 buffers, and 80 hold buffers more, because the
5% derates of a 2 ns tree spread the early and late arrivals further. The tool
buffers long clock wires without the setting, so none is given. The setup
slack after repair differed by less than the run-to-run spread of the repair.

Result as built
---------------

``scripts/check_clocks.tcl`` reads the routed database, times it at both
corners with the flow constraints and global-route parasitics, and gives each
clock's insertion delay at the registers and the SRAM clock pins. The figures
are in the first route record.

Not checked
-----------

The tree's own skew target (``-max_skew`` of 0.15 ns) was not met after
repair and legalization: the registers spread over 0.49 ns at the slow corner,
mostly because the capture registers in the history channels sit at the far
ends of their leaves. Every register and SRAM clock pin stays within 0.5 ns of
the mean, the sign-off limit for a block with macros.
