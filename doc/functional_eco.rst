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

``make release-1.0`` extracts the files of the release 1.0 commit
(``7a1c410``) into the build folder and builds them with the thread count of
that release (8). The result is the same layout: its final DEF, netlists and
synthesized netlist are byte for byte those of the release build.
``make signoff-1.0`` runs that commit's own sign-off on it. The routed
database after 1.0's ECO stage is the start of the functional ECO, and its
final DEF is the start that ``[frozen]`` compares with.

Steps
-----

``make func_eco`` runs the stage, and ``make eco finish views`` the rest.

#. Synthesis of the changed RTL, with the script and settings of 1.0.
#. Reference netlist (``scripts/eco_reference.py``). The new netlist gets the
   released scan structure: each register of a released chain becomes the
   scan flop that the layout holds, stitched in the released order, and each
   chain ends on its ``scan_out`` gate. The registers that the change adds
   stay plain flops. The patch then sees only the functional change.
#. Netlist patch (``flow/func_eco.tcl``, with the router's own command, see
   ``tools/README.rst``). Registers, macros and ports take the reference's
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
#. Scan chain. The new registers join the chain at the position where they add
   the least wire, among flops within 150 um of their centre, in
   nearest-neighbour order. The stage writes the new scan order.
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
   * - abstract and pin order equal to 1.0's
     - sign-off ``rebuilt`` against the committed views

The record of the run, with the changes, the timing before and after and a
picture of the new cells, is in ``runs/release_1_1.rst``.
