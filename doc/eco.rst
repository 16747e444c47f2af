==========================================
sarabande-df functional ECO
==========================================

1. Design
=========

The RTL of sarabande_df is frozen and its routed layout is signed off. A
functional change after the freeze is made as an engineering change order
(ECO) on the routed database, not by a new run of the flow. The frozen RTL and
scripts stay as they are, so that make still rebuilds the frozen database. The
change itself is a patch in ``eco/`` against the RTL and, where needed, the
testbench and tests. Make applies it to a copy, synthesises the copy with the
project's settings, finds the logic that differs from the frozen netlist and
carries it into a copy of the routed database, which is then placed, routed,
filled, written as DEF and GDS and proved equal to the patched RTL.

Synthesis rebuilds most gates after any change of the text, and numbers its
gates and nets in order. A changed reset value in the register file left
registers, macros and clock gates under their names but changed some 96,000
of 123,000 cells in structure. The comparison therefore pairs registers,
clock gates and macros by name, and rebuilds only the fan-in cones of the
points whose function has changed.

2. Procedure
============

``make eco-functional ECO_PATCH=eco/NAME.patch`` runs the steps below in
``build/eco/NAME``. The frozen database is ``build/layout/final.odb`` and the
frozen netlist ``build/synth/sarabande_df.v``. Make builds both first if
they are missing.

.. table:: Steps of the functional ECO

   ====  ===========================  ===============================  ==========================================
   Step  Script                       Tool                             Result in build/eco/NAME/
   ====  ===========================  ===============================  ==========================================
   1     Makefile                     patch                            source/ (rtl, tb, tests), design.json
   2     tools/synth.tcl              synthesis                        synth/sarabande_df.v
   3     points job in tools/         equivalence checker              points/report.json
   4     flow/eco_compare.py          Python                           changes.txt, changes.rpt
   5     flow/functional_eco.tcl      place and route                  layout/final.odb, final.def, reports/
   6     flow/write_gds.py            KLayout                          layout/final.gds
   7     routed job in tools/         equivalence checker              routed/ (proof log)
   8     flow/eco_record.py           Python                           record.rpt
   ====  ===========================  ===============================  ==========================================

2.1 Copy and synthesis
----------------------

The RTL, testbench, tests and design file are copied and the patch is applied
with ``patch -p1`` and no fuzz, so a patch that does not apply exactly stops
the ECO. The copy's design file names the patched files, for the ECO's own
sign-off. Synthesis runs the project's script with its settings unchanged on
the patched files.

2.2 Points that differ
----------------------

The equivalence checker compares the frozen netlist with the new one,
register by register, with registers, clock gates and macros paired by name
(``registers: paired``, ``search: points``). Its report lists every compare
point that differs: register data, clear and clock pins, clock gate enables,
macro pins and output ports. The equivalence checker proves every other point
equal. Any other end of that job, or a point it leaves undecided, stops the
ECO.

2.3 Comparison
--------------

``flow/eco_compare.py`` reads the frozen netlist, the new netlist and the
netlist of the routed database. For each pin that differs it copies the fan-in
cone of the new netlist, back to the first nets that the frozen netlist holds
in the same structure, that is with the same cells (by function, not by
drive) on the same inputs back to registers and ports. Such a net is found in the routed
netlist at the pin of its frozen cell, or through the buffers and inverters
that placement, repair and the clock trees added. Repair also reuses inverters
of the netlist in trees of its own, so a cell of the same name need not carry
the same value. Every net found is therefore checked by simulating the frozen
and the routed netlist on 2,048 random patterns, with ports and register
outputs drawn alike in both. A register's clock, reset and other pins join the
branch of the tree that serves the kept register with the nearest name.

Registers that only the new netlist has are created, and those that only the
frozen one has are removed, with their scan chain closed behind them. A
register whose type tag changed (``$_DFFE_PP0P_`` to ``$_DFFE_PP1P_`` for
another reset value) keeps its frozen name. Gates and repeaters that the edits
leave without a load are swept. The edits are written to ``changes.txt``, one
a line, with each net named by a pin on it, since the routed netlist's net
names can differ from the database's.

2.4 Layout
----------

``flow/functional_eco.tcl`` reads a copy of the routed database and applies
the edits with odb: nets are created, cells destroyed, created and replaced,
and pins and ports disconnected and connected. Nets left without a pin are
removed. Incremental global routing is opened before the edits and the fill
is removed. A new cell starts at the middle of the cells it shares nets with
and joins an exclusive fence that it lands in. Every other cell is locked for
detailed placement, so only new and replaced cells move. The wires of every
touched net are destroyed, the incremental global route is closed, and
detailed routing, the antenna check and fill follow. The database is written
as ``layout/final.odb`` and ``final.def``, and ``flow/write_gds.py`` merges
the GDS as for the frozen layout.

With no edit the script writes the database as it read it and runs no
placement, routing or fill.

2.5 Proof and record
--------------------

The netlist of the ECO's routed database is proved equal to the patched RTL by
the job of ``make equivalence-routed``, with scan_en and test_mode held at 0.
``record.rpt`` holds the comparison's counts and the difference of the DEF
before and after the ECO: cells added, removed, replaced and moved, fill,
nets added, removed and rerouted, and the route pieces that changed on each
layer. ``eco-functional`` fails if the proof fails, or if the router or
antenna report of a rerouted ECO lists a violation.

3. Layers
=========

The ECO changes cells and signal wires only. The table below lists what it
may change.

.. table:: Layers and objects touched by a functional ECO

   ==========================================  =========================================================
   Object                                      ECO
   ==========================================  =========================================================
   Cells (Activ to Metal1 inside each cell)    added, removed and replaced cells; fill in their rows
   Signal routing, Metal1 to Metal5, Via1-4    nets of changed pins rerouted; the router may move
                                               neighbouring wires
   Existing cells                              not moved (locked during placement)
   Supply grid, rails and straps               unchanged
   TopMetal1 and TopVia1                       unchanged
   TopMetal2 and TopVia2                       empty, unchanged
   Pins, die and core outline                  unchanged
   Clock trees                                 unchanged; a new register joins a leaf net
   ==========================================  =========================================================

4. Running
==========

A patch is written against the repository root (``a/rtl/...``, ``b/rtl/...``)
and kept in ``eco/``. The ECO then runs as follows:

.. code-block:: sh

   make eco-functional ECO_PATCH=eco/NAME.patch
   make eco-signoff ECO_PATCH=eco/NAME.patch ECO_SIGNOFF_ONLY=frozen

``BUILD`` and ``THREADS`` act as for the rest of the flow. Without
``ECO_PATCH`` the empty patch ``eco/unchanged.patch`` is applied.

5. Test
=======

``make eco-functional-unchanged`` runs the ECO with the empty patch and fails
unless all of the following hold:

- the comparison writes no edit,
- the DEF after the ECO equals the DEF before it, comment lines aside (the
  DEF has no date),
- the GDS equals the frozen GDS but for the dates in its library and
  structure headers (``flow/compare_gds.py``),
- the routed equivalence passes.

The test command of the repository runs this target after the routed
equivalence. Given another patch, the same target shows that the patch is
not empty. With a patch that changed the reset value of one IRQ_ENABLE bit
it failed with ``ECO UNCHANGED FAILED: edits DEF GDS``. The same run carried
the change through routing to a proved netlist.

The trial patches below were run on the layout of run R3. They are not part
of the design and are not committed.

.. table:: Trial ECOs on the layout of run R3

   =========================  ======  ======  =======  ======  ========  ==========  ===========
   Patch                      Points  Copied  Removed  Moved   Rerouted  Violations  Equivalence
   =========================  ======  ======  =======  ======  ========  ==========  ===========
   none (unchanged)           0       0       0        0       0         not run     proved
   IRQ_ENABLE bit 0 reset 1   3       358     127      0       661       0           proved
   STATUS bit 5 inverted      1       354     107      0       618       0           proved
   =========================  ======  ======  =======  ======  ========  ==========  ===========

Points are the register pins that the equivalence checker found to differ.
Copied and Removed count the gates of the ECO, Moved the existing cells that
placement moved, and Rerouted the nets whose wires were removed. Each run
took between 2 and 3 minutes on three threads, of which the layout
script took 21 to 24 s. New cells were placed up to 100 um from their start
in the dense rows (6 and 12 cells moved more than 12 rows).

6. Sign-off of an ECO
=====================

``signoff/sarabande_df_eco.toml`` is the ECO's sign-off configuration. It
includes the locked limits of the macro, so every limit is the same, and
names the ECO by the variables ``build`` and ``eco``, which ``make
eco-signoff`` sets. Its design file is the patched copy's, and files.synth
is the ECO's synthesised netlist. Its ``[frozen]`` table starts from the
routed DEF before the ECO and keeps what an ECO must keep, as listed below.

.. table:: What the ECO's sign-off holds frozen

   ==============================  =======================================================
   Item                            Reason
   ==============================  =======================================================
   ports, pins, pin_order          the chip's view of the macro
   outline                         die and core fixed at RTL freeze
   clock_tree                      the trees are signed off; an ECO joins their leaves
   TopVia1, TopMetal1              supply straps and the chip's connection to them
   TopVia2, TopMetal2              belong to the chip
   ==============================  =======================================================

Logic, placement and the layers below TopMetal1 are not held, since an ECO
adds and removes cells and reroutes signal nets there. An ECO that adds or
removes registers lists them under ``except`` with a reason, because the
clock_tree item counts them.

The configuration is committed rather than only described, so that
``signoff validate`` reads it, a change of the macro's own configuration
can be carried into it in the same commit, and an ECO can be judged by a
target of its own. Its frozen check (``make eco-signoff
ECO_SIGNOFF_ONLY=frozen``) passed all nine items on both trial ECOs above.
While the layout still took a register's new name, the IRQ_ENABLE trial
failed clock_tree with that register removed and added, so a register now
keeps its frozen name. On the empty patch the check refuses to run, because
the final DEF is then the start DEF itself; the test above covers that case.

7. Status
=========

The procedure has not yet been run on a real change of the design, only on
the trial patches above. The following are not done by it or have not been
checked:

- Timing after an ECO is not repaired or reported. The whole sign-off of an
  ECO layout has not been run; its frozen check has.
- New registers stay out of the scan chains, and a removed register shortens
  its chain. The chain lengths of the scan shift simulation are then those of
  the frozen layout.
- The copied cones are larger than the logic that changed, since only nets
  of the same structure are reused. One read-data bit copied about 350
  gates.
- New cells in dense rows land up to 100 um from their start, and the DRC
  and LVS decks have not been run on an ECO GDS.
