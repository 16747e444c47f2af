==========================================
sarabande-df functional ECO
==========================================

1. Design
=========

The RTL of sarabande_df is frozen and its routed layout is signed off. A
functional change after the freeze is made as an engineering change order
(ECO) on the routed database, not by a new run of the flow. The frozen RTL and
scripts stay as they are, so that make still rebuilds the frozen database. The
change itself is a patch in ``eco/`` against the RTL, the model, the
testbench and the tests. Make applies it to a copy, synthesises the copy with
the project's settings, finds the logic that differs from the frozen netlist
and carries it into a copy of the routed database, which is then placed,
repaired, routed, filled, written as DEF and GDS and proved equal to the
patched RTL.

Synthesis rebuilds most gates after any change of the text, and numbers its
gates, nets and clock gates in order. A changed reset value in the register
file left registers, macros and clock gates under their names but changed
some 96,000 of 123,000 cells in structure. The comparison therefore pairs
registers, clock gates and macros, and rebuilds only the fan-in cones of the
points whose function has changed.

Releases 1.0 and 1.1 carry no spare cells. Every functional ECO on them
therefore places new cells and changes the base layers as well as the metal,
so chip integration must plan any fix of those releases as an all-layer
change, not a metal-only one. The low-power derivative (release 1.3) carries
spare cells, and a change small enough for them is made in the metal alone
(section 8).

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
   1     Makefile                     patch                            source/ (rtl, tb, tests, model), design.json
   2     tools/synth.tcl              synthesis                        synth/sarabande_df.v
   3     flow/eco_gates.py            Python                           gates/ (paired clock gates)
   4     points job in tools/         equivalence checker              points/report.json
   5     flow/eco_compare.py          Python                           changes.txt, changes.rpt
   6     flow/functional_eco.tcl      place and route                  layout/detail_route.odb, reports/
   7     flow/eco.tcl                 place and route                  layout/final.odb, final.def, reports/eco.rpt
   8     flow/write_gds.py            KLayout                          layout/final.gds
   9     routed job in tools/         equivalence checker              routed/ (proof log)
   10    flow/eco_record.py           Python                           record.rpt
   11    flow/eco_netlist.tcl         place and route (netlist only)   eco_netlist/ (ECO netlist and its proof)
   ====  ===========================  ===============================  ==========================================

2.1 Copy and synthesis
----------------------

The RTL, testbench, tests, model and design file are copied and the patch is
applied with ``patch -p1`` and no fuzz, so a patch that does not apply
exactly stops the ECO. A later change to the same release is a patch of its
own that the Makefile applies after the ECO's patch, in the same way
(``ECO_FOLLOW_NAME``). Release 1.1 takes ``eco/stall_reset.patch`` after
``eco/filled.patch``, which corrects the frequency group's stall assertions
and adds a bench run but changes no netlist. The copy's design file names the
patched files, for the ECO's own sign-off. Synthesis runs the project's script with its settings
unchanged on the patched files.

2.2 Clock gates
---------------

Synthesis decides each clock gate by its cost over the whole design. After
the FILLED change it left the 11 registers of the AXI read address behind an
enable multiplexer, where the frozen netlist has three gates, and numbered
the remaining gates from one. ``flow/eco_gates.py`` pairs the clock gates of
the two netlists by the set of registers that each drives and gives each new
gate the name of its frozen partner. A frozen gate whose registers the new
netlist clocks without a gate is turned into an OR of its enables and a
multiplexer at each register, in a copy of the frozen netlist that only the
comparison reads. The layout keeps its gates. A new gate without a frozen
partner stops the ECO. The checker's copy also gets a stand-in register, which
holds its value, for each register that only the new netlist has, so that
registers pair one to one.

2.3 Points that differ
----------------------

The equivalence checker compares the two netlists register by register, with
registers, clock gates and macros paired by name (``registers: paired``,
``search: points``). Its report lists every compare point that differs and
every point that it leaves open: register data, clear and clock pins, clock
gate enables, macro pins and output ports. Any other end of that job stops
the ECO.

2.4 Comparison
--------------

``flow/eco_compare.py`` reads the two netlists and the netlist of the routed
database. A point that the checker leaves open, such as a multiplier that
synthesis built anew, is taken as unchanged when the frozen and the new
netlist agree on 2,048 random patterns at every pin of its register, and as
changed otherwise. The proof of step 9 decides it.

For each pin that differs the comparison copies the fan-in cone of the new
netlist, back to the first nets that the frozen netlist holds in the same
structure, that is with the same cells (by function, not by drive) on the
same inputs back to registers and ports. Such a net is found in the routed
netlist at the pin of its frozen cell, or through the buffers and inverters
that placement, repair and the clock trees added. Every net found is checked
by simulating the frozen and the routed netlist on 2,048 random patterns,
with ports and register outputs drawn alike in both.

Registers that only the new netlist has are created, and those that only the
frozen one has are removed, with their scan chain closed behind them. A
register whose type tag changed (``$_DFFE_PP0P_`` to ``$_DFFE_PP1P_`` for
another reset value) keeps its frozen name. Gates and repeaters that the edits
leave without a load are swept. The edits are written to ``changes.txt``, one
a line, with each net named by a pin on it. The comparison walks sets of
names, so make fixes its hash seed and the edits repeat from run to run.

2.5 Placement and repair
------------------------

``flow/functional_eco.tcl`` reads a copy of the routed database and applies
the edits with odb. Incremental global routing is opened before the edits and
the fill is removed. A new cell starts at the middle of the cells it shares
nets with. Then, for 40 passes, each new cell moves to the middle of the pins
on its nets, with nets of more than 16 pins left out and a register drawn to
the driver of its clock leaf. A new cell inside an exclusive fence joins the
fence's group. Every other cell is locked, so legalisation moves only new and
replaced cells.

The copied gates have the sizes that synthesis chose for a compact placement
and no repeaters, and on the first run of the FILLED change they left the
slowest new path 5.1 ns short. They are therefore sized and buffered against
the placed wires before routing, by repair of slew, capacitance and setup
with every other cell held (dont_touch and locked) and a trade of area for
slack three times the flow's default, since the repair acts on a few hundred
cells. Its setup margin is that of step 7. The placed estimate reads long
new wires faster than the sign-off extraction at the slow corner's maximum
RC: with the repair aimed at the margin alone, the slowest path of the
FILLED change (clk_core to an AXI read-data register) came out at +0.49 ns
with the router's extraction and -0.20 ns with the sign-off one. Paths into
clk_cfg, which clocks every register of the register file, therefore get
0.7 ns more setup uncertainty while the repair runs
(``ECO_LEVEL_WIRE_ALLOWANCE``), and the path then reads +0.55 ns on the
sign-off extraction.

2.6 New registers
-----------------

A new register joins the clock tree and, when it has a scan twin, a scan
chain. Both are chosen from the layout after placement:

- Clock: the comparison joins a new register to the leaf of the kept register
  with the nearest name. The register then moves to the leaf of the same tree
  (the same clock port and the same clock gate, if any) whose buffer is
  nearest to its placed cell and drives fewer than 8 sinks, the Liberty's
  fanout limit that binds the tree's leaves. ``reports/eco_clock.rpt`` lists
  each choice. Skew and insertion delay are measured after the ECO by the
  clock check on the sign-off extraction.
- Scan: the register is created as its scan twin and joins the chain link of
  its own clock domain that adds the least wire, between two flops of a
  chain that is shorter than the longest one, so that the shift length stays
  as it was. A link out of a synchroniser's first stage is never used.
  ``reports/eco_scan.rpt`` lists each insertion, and
  ``reports/scan_chains.rpt`` the chains after the ECO in the flow's own
  form, which the scan shift simulation of the ECO reads.

Stitching keeps the new registers testable by the chains at no cost in shift
cycles, which outweighs the few nets that it reroutes. A register left out of
scan would leave the stuck-at faults of its own pins and of the logic that
only it observes untestable.

2.7 Routing and timing
----------------------

The wires of every touched net are destroyed, the incremental global route is
closed, and detailed routing, the antenna check and fill follow; the result
is saved as ``layout/detail_route.odb``. The flow's timing ECO
(``flow/eco.tcl``) then runs on it as on the frozen layout, with margins of
0.45 ns setup and 0.08 ns hold. Both lie below the frozen layout's worst
slack with the router's extraction (+0.512 ns and +0.094 ns), so only paths
that the change made worse are repaired, and the hold margin stays above the
0.035 ns by which that extraction reads hold better than the sign-off one.
The stage writes ``layout/final.odb`` and ``final.def``, and
``flow/write_gds.py`` merges the GDS as for the frozen layout.

With no edit, the functional step writes the database as it read it, and the
timing ECO finds nothing to mend and writes the same DEF.

2.8 Proof and record
--------------------

The netlist of the ECO's routed database is proved equal to the patched RTL by
the job of ``make equivalence-routed``, with scan_en and test_mode held at 0.
``record.rpt`` holds the comparison's counts and the difference of the DEF
before and after the ECO: cells added, removed, replaced and moved, fill,
nets added, removed and rerouted, and the route pieces that changed on each
layer. ``eco-functional`` fails if the proof fails, or if the router or
antenna report of the functional step or of the timing ECO lists a
violation.

The comparison runs a second time against the frozen synthesis netlist
instead of the routed one, and ``flow/eco_netlist.tcl`` applies its edits to
that netlist with the same script (``flow/eco_edits.tcl``) as the layout,
without scan twins. The result, the ECO netlist, is proved equal to the
patched RTL by the same job. It is the synthesis netlist of the ECO's
sign-off (section 6).

3. Layers
=========

The ECO changes cells and signal wires only. The table below lists what it
may change.

.. table:: Layers and objects touched by a functional ECO

   ==========================================  =========================================================
   Object                                      ECO
   ==========================================  =========================================================
   Cells (Activ to Metal1 inside each cell)    added, removed and replaced cells, repeaters of the
                                               repair; fill in their rows
   Signal routing, Metal1 to Metal5, Via1-4    nets of changed pins rerouted; the router may move
                                               neighbouring wires
   Existing cells                              not moved (locked during placement and repair)
   Supply grid, rails and straps               unchanged
   TopMetal1 and TopVia1                       unchanged
   TopMetal2 and TopVia2                       empty, unchanged
   Pins, die and core outline                  unchanged
   Clock trees                                 unchanged but for new registers on existing leaves
   ==========================================  =========================================================

4. Running
==========

A patch is written against the repository root (``a/rtl/...``,
``b/rtl/...``) and kept in ``eco/``. The ECO then runs as follows:

.. code-block:: sh

   make eco-functional ECO_PATCH=eco/NAME.patch    # layout, proof and record
   make eco-handoff ECO_PATCH=eco/NAME.patch       # extraction and package
   make eco-views ECO_PATCH=eco/NAME.patch         # small views into views/NAME/
   make eco-release ECO_PATCH=eco/NAME.patch       # package, whole sign-off run, checks

``make eco-signoff ECO_PATCH=eco/NAME.patch ECO_SIGNOFF_ONLY=frozen`` runs
part of the sign-off into a folder of its own. ``BUILD`` and ``THREADS`` act
as for the rest of the flow. Without ``ECO_PATCH`` the empty patch
``eco/unchanged.patch`` is applied. ``make signoff`` runs ``eco-release`` for
every patch in ``RELEASE_ECOS`` after the frozen layout.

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
it failed with ``ECO UNCHANGED FAILED: edits DEF GDS``.

6. Sign-off of an ECO
=====================

An ECO that is released has a sign-off configuration of its own,
``signoff/sarabande_df_NAME.toml``, and ``signoff/sarabande_df_eco.toml`` is
the template for others. Each includes the locked limits of the macro, so
every limit is the same. Its design file is the patched copy's, files.synth
is the ECO netlist (section 2.8), and its ``[frozen]`` table starts from the
routed DEF of the frozen layout and keeps what an ECO must keep, as listed
below.

.. table:: What the ECO's sign-off holds frozen

   ==============================  =======================================================
   Item                            Reason
   ==============================  =======================================================
   ports, pins, pin_order          the chip's view of the macro
   outline                         die and core fixed at RTL freeze
   clock_tree                      the trees are signed off; the new registers are
                                   listed under except, as new sinks of existing leaves
   TopVia1, TopMetal1              supply straps and the chip's connection to them
   TopVia2, TopMetal2              belong to the chip
   ==============================  =======================================================

Logic, placement and the layers below TopMetal1 are not held, since an ECO
adds and removes cells and reroutes signal nets there. files.synth is not
the resynthesised netlist because resynthesis can build unchanged logic
anew: for the FILLED change it rebuilt the phase estimator's multiplier, and
the sign-off's equivalence check left 22 of its registers undecided against
the layout, whose multiplier is the frozen one. Against the ECO netlist the
check passed in 78 s. The ECO's own targets
are goals: cells moved, added and removed, nets rerouted, and setup and hold
slack against release 1.0's. The ECO's whole run compares its own rows of
``runs/signoff.csv``, and its ``[[rebuilt]]`` items compare the views in
``views/NAME/`` with its package.

7. Changes made
===============

7.1 FILLED (release 1.1)
------------------------

``eco/filled.patch`` adds STATUS[11] FILLED and IRQ_ENABLE[3]
(*sarabande-df interface*, section 4.2). It is the first change that this
procedure carried into the released layout, and makes release 1.1. Its
record is *Functional ECO FILLED on the layout of release 1.0*.

.. table:: The FILLED ECO

   ==================================  ==========================================================
   Figure                              Value
   ==================================  ==========================================================
   Points that differ                  9 (s_axi_rdata[3] and [11], irq, three new registers)
   Open points, equal on patterns      23 (the phase estimator's product, built anew)
   Clock gates                         100 paired by name, 6 renamed, 3 turned into enables
   Registers added                     3 (FILLED, IRQ_ENABLE[3], the copy of FULL)
   Gates copied, removed               839, 256
   Repeaters and sizes of the repair   495
   Cells added, removed, moved         1,148, 256, 0
   Nets whose wires the ECO removed    1,811
   Clock leaves                        clk_cfg leaves of 7, 7 and 6 sinks after the ECO
   Scan                                chain 3 from 640 to 642 flops, chain 2 from 641 to 642
   Run time                            1 min 57 s on 8 threads, of which the layout steps 44 s
   ==================================  ==========================================================

7.2 Not done
------------

- The copied cones are larger than the logic that changed, since only nets
  of the same structure are reused. The FILLED change, two read-data bits and
  the irq term, copied 839 gates for logic that a hand patch would make with
  a few gates.
- An open point is settled by random patterns and then by the proof of the
  whole routed netlist, not by a proof of its own.
- The functional repair holds every existing cell, so a path of the change
  that starts in existing logic can only be mended at its new end.

8. Metal-only ECO with spare cells
==================================

8.1 Spare cells
---------------

The low-power derivative (release 1.3) is built with clusters of spare cells,
so that a small functional change can be made by rewiring them in the metal
layers alone. Global placement sets the clusters before it places the
design, on a regular grid of 149.6 um by 150.0 um over the core. A grid spot
under an SRAM or its halo is skipped. A spot that would put a cluster under a
placement blockage or across a fence edge moves by whole sites and rows, up
to a fifth of the pitch. Otherwise the spot is skipped. Every spare cell is
fixed on row sites, and a cluster inside the lanes band belongs to its
group's fence. The grid rows miss the snapshot band (the first row that
holds clusters is at 664 um), so the SRAM rows, the column gaps and the
channel between the rows hold none. A row of clusters in the channel
crowded the read pipeline there, and placement and repair then strung the
read domain's reset (record *Low-power derivative: layout runs*, section 3);
the column gaps carry partial placement blockages, under which the
placement check rejects fixed cells.

The mix of a cluster is sized by the FILLED change of release 1.1
(section 7.1), made by hand in section 8.4: three clk_cfg registers and 13
gates. Each cluster takes that change once, and three clk_core flops give a
change of the same size in the other domain. The table below lists one
cluster.

.. table:: Cells of one spare cluster

   ======================  =====  ======  ==================================
   Cell                    Count  FILLED  Connection
   ======================  =====  ======  ==================================
   sg13g2_sdfrbp_1         3      3       clk_cfg, scan_en, chain
   sg13g2_sdfrbp_1         3      0       clk_core, scan_en, chain
   sg13g2_nand2_1          2      2       inputs low, output open
   sg13g2_nor2_1           2      2       inputs low, output open
   sg13g2_and2_1           3      3       inputs low, output open
   sg13g2_or2_1            3      3       inputs low, output open
   sg13g2_a21oi_1          1      1       inputs low, output open
   sg13g2_o21ai_1          1      0       inputs low, output open
   sg13g2_xor2_1           1      0       inputs low, output open
   sg13g2_mux2_1           1      1       inputs low, output open
   sg13g2_inv_1            1      1       input low, output open
   sg13g2_inv_4            1      0       input low, output open
   sg13g2_buf_1            1      0       input low, output open
   sg13g2_buf_4            1      0       input low, output open
   sg13g2_tielo            6      0       8 loads each at most
   sg13g2_tiehi            1      0       6 loads
   ======================  =====  ======  ==================================

A flop's D pin is tied low and its RESET_B high. Its CLK is on the ungated
net of its clock port, so the clock tree builder gives it a leaf of its own
domain, within the fanout limit of 8 and the skew limit, and scan stitching
puts it in a chain by location like any other scan flop. Spare gates, their
tie cells and tie nets are dont_touch, so that repair and tie repair leave
them as they are. The flops are not, because the tree builder does not
connect a dont_touch sink.

Every spare instance is named ``spare_<cluster>_<kind>_<index>`` (for
example ``spare_42_nand2_x1_1`` or ``spare_42_clk_cfg_0``), and its tie nets
``spare_<cluster>_low_<index>`` and ``spare_<cluster>_high_<index>``. The
totals on the placed layout are listed below.

.. table:: Spare cells of release 1.3

   ===========================================  ======================
   Figure                                       Value
   ===========================================  ======================
   Clusters                                     144 of 42.72 x 15.12 um
   Cells                                        4,464 (864 flops)
   Area                                         91,707 um2
   Reach                                        900 um
   Nearest spare of every kind                  within 744 um
   Longest scan chain                           682 flops (642 in release 1.1)
   ===========================================  ======================

The reach is measured along x and y, as a route runs, from every 5 um of
every placement row, except under an SRAM and its halo or a hard blockage.
Within the reach of every such point there are spares for the FILLED change
twice, and at least one of every kind. The figure is set by the lower ends of
the two outer column gaps, whose nearest clusters stand in the first row of
the lanes band; the check fails at a reach of 840 um there. ``make spare-check`` measures the reach,
the counts of each kind and clock domain, the ties, and the clock and scan
connection of every spare flop on the final database (``CHECK_DB`` names
another), and writes ``reports/spare_check.rpt``.

8.2 Layers
----------

A metal-only ECO changes Metal1 to Metal5 and Via1 to Via4. The base layers
(active, poly, contacts and the cells themselves, spare cells and fill
included) stay as they are, as do the supply grid, TopMetal1, TopMetal2 and
their vias. Sign-off holds the base layers with the ``[frozen]`` table of the
ECO's configuration, started from the routed DEF of the release:

.. code-block:: toml

   [frozen]
   start  = "$build/layout/final.def"
   keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   reason = "a metal-only ECO rewires spare cells"

``base_layers`` fails on any cell added, removed, moved or resized, fill
included. ``clock_tree`` holds, because a spare flop is already a sink of
its leaf.

8.3 Registers
-------------

A register made from a spare flop keeps the clock and the scan connection
that the flow gave it:

- Clock: the flop is already on a leaf of its own domain's tree. A register
  that the RTL places behind a gated clk_core branch is made as an enable
  instead, with a spare MUX2 that feeds the flop's own Q back to its D while
  the enable is low.
- Scan: the flop is already in a chain, with SCE on scan_en, so the chain
  lengths and the scan shift stay as they were.
- Reset: RESET_B is reconnected from its tie to the reset net of the domain
  (the synchronised clk_cfg or clk_core reset that the neighbouring
  registers use). A register that resets to 1 holds its inverse, with D
  inverted and Q_N as its output.
- Data: D is reconnected from its tie to the new logic. The tie cell stays
  in place and keeps its other loads.

8.4 FILLED with spare cells
---------------------------

The FILLED change of section 7.1 takes the cells below from one cluster
next to the register file. Existing nets are named by the RTL signal that
they carry. The three selects are the decoded write and read selects that
the neighbouring bits of STATUS and IRQ_ENABLE already use.

.. table:: The FILLED change made from spare cells

   ================  =====================================  =================================
   Spare             Inputs                                 Output
   ================  =====================================  =================================
   clk_cfg flop 0    D sticky_next[3]                       Q sticky[3] (FILLED)
   clk_cfg flop 1    D irq_enable_next[3]                   Q irq_enable[3]
   clk_cfg flop 2    D full_seen inverted                   Q_N full_copy, Q its inverse
   inv_x1            core_reset                             core_reset inverted
   nand2_x1 0        status_full, core_reset inverted       full_seen inverted
   nor2_x1 0         full_seen inverted, full_copy          sticky_set[3]
   nand2_x1 1        STATUS write select, write_data[11]    sticky_clear[3] inverted
   a21oi_x1          sticky[3], sticky_clear[3] inverted,   sticky_next[3] inverted,
                     sticky_set[3]                          before the reset
   nor2_x1 1         that output, core_reset                sticky_next[3]
   mux2_x1           IRQ_ENABLE write select, write_data    irq_enable_next[3]
                     [3] (A1), irq_enable[3] (A0)
   and2_x1 0         sticky_next[3], irq_enable_next[3]     irq term of bit 3
   or2_x1 0          old irq D net, irq term of bit 3       irq D
   and2_x1 1         STATUS read select, sticky[3]          read term of bit 11
   or2_x1 1          old read_value[11], read term          read_value[11]
   and2_x1 2         IRQ_ENABLE read select, irq_enable[3]  read term of bit 3
   or2_x1 2          old read_value[3], read term           read_value[3]
   ================  =====================================  =================================

The three flops keep CLK on their clk_cfg leaf and their place in the scan
chain. Their RESET_B pins move from the tie-high net to the register file's
reset net. The copy of FULL resets to 1 and is therefore held inverted
(flop 2 resets to 0, so Q_N comes out of reset high). The D pins of the irq
register and of the read-data register bits 3 and 11 move from their old
nets to the OR2 outputs. If synthesis has merged a select into a wider gate,
the select is rebuilt from spares of the next cluster, which the reach
provides twice over.

8.5 Changes beyond the spares
-----------------------------

A change that needs more cells than the reach offers, cells of a kind that
the clusters lack, a new clock gate, a change to the clock trees or to the
pins, is made as a full-layer ECO by the procedure of sections 2 to 6, as
release 1.1 was made. Its sign-off then holds neither placement nor the
base layers.
