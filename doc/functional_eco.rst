Functional ECO of release 1.1
=============================

Release 1.1 adds the ``SATURATIONS`` register (Turret-PFB specification,
section Registers) to the routed layout of release 1.0. Every macro, pin and
cell of 1.0 stays where it is. Only the logic that the change needs is added,
placed in free sites near its loads and routed incrementally, and the existing
post-route ECO stage then repairs timing. The sign-off configuration freezes
the rest (``[frozen]``).

Start
-----

Release 1.0 is commit ``7a1c410``. Its layout is that of the release runs
full-7 (commit ``00bf327``) and full-8 (``ab47e55``), because the commits
between them changed only documents, CI and the records. ``make release-1.0``
extracts the files of ``7a1c410`` into ``build/release_1_0/src``, builds them
there with the thread count of that release (8), and stops unless the final
DEF, final netlist, synthesized netlist and scan order have the SHA-256 sums
of the release runs (``flow/release_1_0.sha256``; the GDS is left out because
it records the time it was written). The clone must hold the commit, so a
shallow clone needs ``git fetch --unshallow`` first. ``make signoff-1.0`` runs
that commit's own sign-off on the rebuild. The routed database after 1.0's
ECO stage is the start of the functional ECO, and its final DEF is the start
that ``[frozen]`` compares with.

Steps
-----

``make func_eco`` runs the stage, and ``make eco finish views`` the rest.

#. Synthesis of the changed RTL, with the script and settings of 1.0.
#. Reference netlist (``scripts/eco_reference.py``). The new netlist gets the
   released scan structure: each register of a released chain becomes the
   scan flop that the layout holds, stitched in the released order, and each
   chain ends on its ``scan_out`` gate. The registers that the change adds
   stay plain flops. The patch then sees only the functional change.
#. Netlist patch (``flow/func_eco.tcl``, with the router's own command, which the
   tools description names). Registers, macros and ports take the reference's
   signals, cells that still serve stay, the gates that the change needs come
   in and those that it makes dead go. A sweep then removes any cell that
   drives nothing.
#. Scan swap. The new registers become scan flops, as in the scan stage.
#. Placement. Fill is removed, every released cell is locked, and the new
   cells are legalized into free sites near where the patch put them.
#. Trees. Each new register's clock pin joins the nearest leaf of the
   free-running tree of its clock that has fewer than 8 sinks, the fanout
   limit of the cell library. Its reset and scan enable join leaves of the
   released reset and scan enable trees in the same way. No tree is rebuilt.
#. Scan chains. The new registers join a chain of their clock at the position
   where they add the least wire, between the chain's first and last flops,
   after no flop that drives an output port and among flops within 150 um of
   their centre, in nearest-neighbour order. The seven ``core_clk`` chains
   are then balanced again to within one flop, as the specification (section
   Test) requires: neighbouring chains end side by side at the south edge, so
   runs of flops pass from the tail of one chain to the next, or from the
   head of the next back, each run where it adds the least wire. Every chain
   keeps its first and last flops, so that no ``scan_in`` net changes its
   loads and every chain ends as released, on a flop with a reset. No flop
   that drives an output port gets another scan load, so that the ports'
   timing stays as released. The stage writes the new scan order.
#. Routing. The wires of every net whose pins changed are removed, then global
   routing runs incrementally, the rows are filled again, and detailed
   routing and antenna repair follow.
#. Post-route ECO (``flow/eco.tcl``), as in release 1.0, except that hold
   repair pads only the ends that miss its aim of 80 ps, so that the rest of
   the released layout keeps its wires.

Checks
------

.. list-table::
   :header-rows: 1

   * - Claim
     - Check
   * - ports, pin shapes, pin order, outline, placement and clock tree of 1.0
       unchanged, except the listed new registers and removed gates
     - sign-off ``frozen`` against 1.0's final DEF
   * - final netlist equal to the resynthesized RTL
     - sign-off ``equiv``, with ``files.synth`` the new netlist
   * - final netlist equal to the RTL
     - sign-off ``rtl``
   * - new registers shift on their chain
     - ``make check-scan`` on the final netlist with the new scan order
   * - setup 30 ps and hold 80 ps at every corner and mode
     - ECO stage report, then sign-off ``slack``
   * - chains balanced, ending on flops with a reset, wired as the order
       says
     - ``make check-floorplan`` on the ECO stage's database
   * - abstract and pin order equal to 1.0's
     - the committed ``views/pfb.lef`` and ``views/pfb_pins.txt`` unchanged
       from ``7a1c410``, and sign-off ``rebuilt`` against the rebuilt views

The timing models and mode constraints are rebuilt and committed for 1.1.
They differ from 1.0's: the new sinks move the clock arrivals by about a
picosecond, so every port delay of the mode constraints names another
reference register, and the balanced chains give ``scan_in`` and some
outputs other loads. The integration guide lists what to take over.

The record of the run, with the changes, the timing before and after and a
picture of the new cells, is the release 1.1 record of the run records. Continuous
integration runs ``make func_eco`` and the floorplan and scan checks on its
result.
