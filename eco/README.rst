Release 1.3 patches
===================

Release 1.3 is a metal-only ECO on the layout of release 1.2. The sources
of 1.2 (``rtl/``, ``tb/``, ``constraints/``, ``model/``, ``tests/``) stay
as they are, so that ``make`` still rebuilds the released layout. Every
change of 1.3 is a patch in this folder, which ``make eco-copy`` applies to
a copy of those sources in ``build/eco_1_3/src``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``
     - ``pfb_regs.sv``: the ``CONTROL`` register at 0x06 (``read_clears``),
       read-and-clear of ``FRAME_ERRORS`` and ``SATURATIONS``, and the
       identity word 0x50464213
   * - ``tb.patch``, ``tests.patch``, ``model.patch``, ``design.patch``
     - the testbench and its reference model, the four-state expectations,
       the reference model's saturation counter, and the bench runs of the
       design description, two of which take the new tests
       (``registers,read_clear`` and ``reset_sweep,read_clear_resets``)
   * - ``gates_1_3.txt``
     - the change as gates on spare cells, in terms of the nets of the
       released netlist
   * - ``differs_1_3.txt``
     - the points of the netlist that the change may alter

``rtl.patch`` is applied first, then the other patches in the order of
their names. The patches need ``patch -p1`` from the project's root.

Build
-----

#. ``make eco-copy`` writes the patched copy and its design description,
   ``build/eco_1_3/design.json``, whose paths point into the copy.
#. ``make eco-reference`` synthesizes the copy with the script and
   settings of release 1.2. The result, ``build/eco_1_3/synth/pfb.v``, is
   the reference netlist of 1.3.
#. ``make eco-layout`` compares the released netlist with the reference.
   The points that differ must be those of ``differs_1_3.txt``. It then
   finds the nets that ``gates_1_3.txt`` names by their function, maps the
   gates onto the nearest free spare cells, routes the new branches on the
   released database and times the result (``flow/eco_1_3.tcl``).
#. ``make eco-finish eco-views`` writes the DEF, netlists, GDS and the
   hand-off views of 1.3 in ``build/eco_1_3``.

``signoff/pfb_eco_1_3.toml`` judges the copy and the ECO layout.

Gate-level patch
----------------

Each line of ``gates_1_3.txt`` is one of these entries.

.. list-table::
   :header-rows: 1

   * - Entry
     - Meaning
   * - ``register NAME RTL``
     - a register or register vector of the released netlist
   * - ``net NAME EXPRESSION``
     - the net whose function over the named registers is the Python
       expression; the logic's own net is taken ahead of repair buffers
   * - ``pin NAME CELL/PIN``
     - the net on a pin of the released netlist
   * - ``gate NAME KIND PIN=SIGNAL ...``
     - a new gate on a free spare of that kind; its output net is ``NAME``,
       and ``low`` leaves an input on its tie cell
   * - ``flop NAME KIND D=SIGNAL``
     - a new register on a spare flop, whose clock, reset, scan enable and
       chain place the ECO stage chooses
   * - ``rewire TARGET SIGNAL``
     - a pin of the released netlist takes a new signal; ``A.B`` is the pin
       on net ``B`` of the cell that drives net ``A``
