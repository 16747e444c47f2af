==========================================
sarabande-df integration notes
==========================================

.. contents::
   :depth: 2

1. Macro
========

``sarabande_df`` is a flat hard macro in IHP SG13G2 that holds the
direction-finding correlator and bearing engine with its ten SRAMs. It runs
on two clocks from one source, takes samples on its south edge and is
programmed over AXI4-Lite on its north edge. It draws on Metal1 to TopMetal1
and leaves TopMetal2 to the chip, which feeds the macro's TopMetal1 supply
straps from above.

These notes describe release 1.1: the routed layout of run R8 with the
FILLED ECO (row E1 of the run table, *Functional ECO FILLED on the layout of
release 1.0*), which adds STATUS[11] FILLED and IRQ_ENABLE[3]. The figures
come from the ECO level's whole sign-off run and project checks
(*Sign-off of release 1.1*) unless a section says otherwise; those of
release 1.0 stay in *Release run on the layout of run R8*.
``make eco-handoff ECO_PATCH=eco/filled.patch`` renews every generated table
and file of release 1.1, and ``make handoff`` those of release 1.0.

.. table:: Macro summary

   ====================  ==========================================================
   Item                  Value
   ====================  ==========================================================
   Die                   3,775.60 x 1,510.18 um, 2.5:1, long edges north and south
   Layers drawn          Metal1 to TopMetal1, TopMetal2 left to the chip
   Supply                VDD 1.2 V (1.08 V slow, 1.32 V fast corner), VSS
   Clocks, func mode     clk_core 127.5 MHz, clk_cfg 63.75 MHz, edges aligned
   Clocks, shift mode    both 25 MHz
   Signal pins           436 (section 4)
   Power, workload       203.5 mW, func mode, typical corner (section 6)
   Sign-off              SIGNOFF PASS on the ECO layout, release 1.1
   ====================  ==========================================================

1.1 Changes from release 1.0
----------------------------

Release 1.1 was made as a functional ECO on the routed layout of release
1.0. The table below lists what changed for the chip.

.. table:: Release 1.1 against release 1.0

   ==========================  ==============================================================
   Item                        Release 1.1
   ==========================  ==============================================================
   Registers                   STATUS[11] FILLED (W1C) and IRQ_ENABLE[3] FILLED; every other
                               register, command and answer as before
   irq                         High while any of STATUS[11:8] is set with its IRQ_ENABLE bit
   Pins, abstract, pin table   Unchanged
   Layout                      1,148 cells added and 256 removed, in the base layers and on
                               Metal1 to Metal5; supply straps, TopMetal1 and TopMetal2
                               unchanged
   Timing views, constraints   New files: the slack and the reference pins of the port
                               budgets changed (section 3)
   Scan                        Three new scan flops in chains 2 and 3; longest chain 642
   RTL assertions              The frequency group's stall assertions end at the group's
                               reset, so an engine reset in a pass-end stall does not stop a
                               chip simulation; release 1.0's RTL stops there
   ==========================  ==============================================================

The macro carries no spare cells, so every functional ECO places new cells,
as this one did, and changes the base layers. The chip must plan any later
fix of this macro as an all-layer change, never as a metal-only one.

1.2 The 140 MHz grade
---------------------

Release 1.2 adds a speed grade of release 1.1 (level ``sarabande_df_140``,
*sarabande-df plan*, section 9): the same function, built anew at clk_core
140 MHz, in the same outline and with the same pins, so that the chip can
take one macro for the other without a change of floorplan or wiring. ``make
grade-handoff`` writes its package to ``build/grade_140/handoff/`` and
``make grade-views`` copies its small views to ``views/grade_140/``. The rest
of these notes describes release 1.1; where the grade differs, the table
below says so, and its figures come from the grade's sign-off (*Speed grade
140 MHz: SRAM read and closure*).

.. table:: The 140 MHz grade against release 1.1

   ==========================  ==============================================================
   Item                        140 MHz grade
   ==========================  ==============================================================
   Clocks, func mode           clk_core 140 MHz (7.142 ns), clk_cfg 70 MHz (14.284 ns), one
                               source, rising edges aligned, every crossing path one clk_core
                               period; shift mode unchanged (25 MHz)
   Port budgets                The same absolute budgets: smp_* in 3.1 ns, res_ready in and
                               res_*, irq out 3.9 ns, s_axi_* 7.1 ns in and out on clk_cfg,
                               scan_* as before. Each keeps less of the shorter period inside
                               the macro, which the grade's views and constraints carry
   Reset length                Four clk_cfg cycles, now 57.1 ns; reset ports bounded by
                               7.142 ns in func mode
   Function, registers         Release 1.1's, FILLED included; the driver sequence is the same
   Pins, abstract, pin table   Same pin names, layers, positions and order, same die
                               (3,775.60 x 1,510.18 um), same TopMetal1 supply straps,
                               TopMetal2 left to the chip. The sign-off's frozen check holds
                               pins, pin order and outline to release 1.1's routed DEF. The
                               abstract's blockages follow the grade's own routing
   Layout                      New: placed, clocked and routed anew, so every base and metal
                               layer below TopMetal2 differs from release 1.1
   Timing views, constraints   New files for each mode and corner, with new reference pins;
                               the chip must take all of them with the grade
   Clock insertion delay       clk_core 1.969 to 2.524 ns at the slow corner (release 1.1:
                               1.753 to 2.162), clk_cfg 2.385 to 2.451 ns; see section 7
   Power, workload             228.5 mW at 140 MHz against 203.5 mW (section 6)
   Scan                        32 chains of 641 and 642 flops, longest 642 as in release 1.1,
                               stitched anew by place, so each chain's order differs
   ==========================  ==============================================================

Software cannot tell the grades apart: both have release 1.1's registers,
and no register reads the clock grade. The LEF and GDS cell is
``sarabande_df`` in both, so a chip holds one of them, and its manifest
(``sarabande_df_manifest.txt``) names the source commit and the checksums
of the files it was built from.

1.3 The low-power derivative
----------------------------

Release 1.3 adds a low-power derivative of release 1.1 (level
``sarabande_df_lp``): the same function at the same clocks, in the same
outline and with the same pins, so that the chip can take it in place of
release 1.1 without a change of floorplan, wiring or driver. Its RTL
differs from release 1.1's only by ``eco/lowpower.patch``, which reads only
the snapshot SRAMs that a pass uses, once a word, and stops the clocks of
registers while their data holds (record *Workload power*). Its layout
carries 144 clusters of spare cells for metal-only changes (*sarabande-df
ECO notes*, section 8). ``make grade-handoff GRADE=lp`` writes its package
to ``build/grade_lp/handoff/`` and ``make grade-views GRADE=lp`` copies its
small views to ``views/grade_lp/``. Where it differs from release 1.1, the
table below says so.

.. table:: The low-power derivative against release 1.1

   ==========================  ==============================================================
   Item                        Low-power derivative
   ==========================  ==============================================================
   Clocks, port budgets        Release 1.1's: clk_core 7.843 ns, clk_cfg 15.686 ns from one
                               source, shift at 25 MHz, the same budgets
   Function, registers         Release 1.1's, FILLED included, bit-exact against the model;
                               start to bearing 39,361 cycles as in release 1.1
   Pins, abstract, pin table   Same pin names, layers, positions and order, same die, same
                               TopMetal1 supply straps, TopMetal2 left to the chip; held by
                               the sign-off's frozen check against release 1.1's routed DEF
   Layout                      New: placed, clocked and routed anew, with spare cells
   Timing views, constraints   New files for each mode and corner
   Power, workload             128.4 mW against 203.5 mW (section 6)
   Scan                        32 chains, 5 on clk_cfg of 599 and 600 flops and 27 on clk_core
                               of 681 and 682, longest 682 (release 1.1: 642), because the
                               864 spare flops join the chains; a full load takes 682 shift
                               cycles (27.3 us)
   Spare cells                 144 clusters above the snapshot band (section 1.4)
   ==========================  ==============================================================

Software cannot tell release 1.3 from release 1.1: both have the same
registers, and no register reads the release. The package manifest
(``sarabande_df_manifest.txt``) names the source commit and the checksums.

1.4 Spare cells
---------------

The derivative's spare cells stand in 144 clusters on a grid of 149.6 um by
150 um over the lanes and control bands. Each holds six scan flops with
reset (three on clk_cfg, three on clk_core, already clocked by a leaf of
their domain's tree and stitched into the scan chains), 18 gates (two-input
NAND, NOR, AND and OR, AOI21, OAI21, XOR2, MUX2, inverters and buffers of
two strengths) and the tie cells that hold their inputs. Their outputs are
open. Every point of the placement rows has a spare of each kind within
744 um, and within 900 um the spares for release 1.1's FILLED change twice.
The snapshot band holds none, because a row of clusters in its channel
crowded the read pipeline (record *Low-power derivative: layout runs*). A
fix that the spares can take changes Metal1 to Metal5 and their vias only,
so the chip's masks below Metal1 stay; the ECO notes, section 8, give the
procedure. The spares add 91,707 um2 of cells and 3.6 mW of the workload
power, most of it in the clocks of their flops.

2. Hand-off package
===================

``make eco-handoff ECO_PATCH=eco/filled.patch`` writes the package of
release 1.1 to ``build/eco/filled/handoff/`` from the ECO layout and a
sign-off extraction of it, and ``make handoff`` that of release 1.0 to
``build/handoff/``. ``make signoff`` builds each ahead of its level's whole
run, whose rebuilt check then compares the committed views with it. The
files, the same for both releases, are listed below.

.. table:: Package files

   ============================  ===========================================================
   File                          Contents
   ============================  ===========================================================
   sarabande_df.gds              Layout, with the PDK's cell and SRAM layouts merged in
   sarabande_df.lef              Abstract, with pins, supply straps and blockages
   sarabande_df.v                Routed netlist without fill cells
   sarabande_df_slow.spef        Parasitics of the sign-off extraction, maximum RC
   sarabande_df_fast.spef        Parasitics of the sign-off extraction, minimum RC
   sarabande_df_MODE_CORNER.sdc  Constraints of one mode, port budgets resolved at one corner
   sarabande_df_MODE_CORNER.lib  Timing view of one mode at one corner
   sarabande_df_paths.rpt        Slack of the stall and broadcast paths at both corners
   sarabande_df_pins.csv         Pin table of section 4
   sarabande_df_sdc_check.rpt    Slack of the constraints read back against the originals
   sarabande_df_manifest.txt     Size and SHA-256 of every file, and the source commit
   ============================  ===========================================================

MODE is ``func`` or ``shift`` and CORNER is ``slow`` or ``fast``. The
manifest gives the commit that the package was built from and whether the
work tree was clean. The abstract, the constraints, the timing views, the
path report, the pin table and the manifest are also committed, those of
release 1.1 in ``views/filled/`` (``make eco-views``) and those of release
1.0 in ``views/`` (``make views``). The pins, the abstract and the pin table
are the same in both, and the timing views and constraints differ. Each of them but the CSV
file starts with a line saying that ``make handoff`` generated it. The GDS, the netlist and the
parasitics are not committed, and the manifest holds their checksums.

2.1 Views by mode and corner
----------------------------

Each mode and corner has its own constraints and timing view, as listed
below. The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and
-40 C for the cells and -55 C for the SRAMs, which the PDK characterises
at no other cold temperature.

.. table:: Files to use

   =====  ======  ===========================  ===========================  ======================
   Mode   Corner  Constraints                  Timing view                  Parasitics
   =====  ======  ===========================  ===========================  ======================
   func   slow    sarabande_df_func_slow.sdc   sarabande_df_func_slow.lib   sarabande_df_slow.spef
   func   fast    sarabande_df_func_fast.sdc   sarabande_df_func_fast.lib   sarabande_df_fast.spef
   shift  slow    sarabande_df_shift_slow.sdc  sarabande_df_shift_slow.lib  sarabande_df_slow.spef
   shift  fast    sarabande_df_shift_fast.sdc  sarabande_df_shift_fast.lib  sarabande_df_fast.spef
   =====  ======  ===========================  ===========================  ======================

The chip times the macro through the timing view of the mode and corner.
The constraints and parasitics serve to time the macro on its own from the
netlist, where they give the sign-off slack (section 3.1).

3. Constraints and timing views
===============================

3.1 Constraints
---------------

The block's constraints count every port budget from the mean clock
arrival at the registers, through a procedure of the sign-off command
(at_mean_arrival) that picks the register clock pin nearest the mean
insertion delay of each clock. Chip tools do not have it. ``make handoff``
therefore writes each mode's constraints once for each corner, with that
pin written into plain ``set_input_delay`` and ``set_output_delay`` lines
as ``-reference_pin``, the port groups written out in every line and
``set_propagated_clock`` set, as the procedure sets it. The reference pins
of release 1.1 are listed below. The ECO moved the mean arrivals by a few
picoseconds, so they differ from those of release 1.0 (in its package), and
a chip that moves to release 1.1 must take the new files.

.. table:: Reference pins, release 1.1

   ========  ======  ============================================================
   Clock     Corner  Reference pin
   ========  ======  ============================================================
   clk_core  slow    u_engine.u_peak_finder.best_bin[1]$_DFFE_PN0P_/CLK
   clk_cfg   slow    u_register_file.ambiguity[25][25]$_DFFE_PN0P_/CLK
   clk_core  fast    u_engine.u_bearing_fitter.projection[0][17]$_DFFE_PP_/CLK
   clk_cfg   fast    u_register_file.ambiguity[35][23]$_DFFE_PN0P_/CLK
   ========  ======  ============================================================

Each file is read back in a fresh timing session with the routed netlist,
the parasitics and the Liberty views of its corner, and its worst setup and
hold slack must equal those of the original constraints with the procedure
in the same session setup, to the femtosecond. ``make handoff`` fails
otherwise. The figures below equal those of the sign-off run.

.. table:: Read-back of the constraints, release 1.1

   =====  ======  ===============  ===============  ==============  ==============
   Mode   Corner  Setup, original  Setup, package   Hold, original  Hold, package
   =====  ======  ===============  ===============  ==============  ==============
   func   slow    0.506059         0.506059         0.264792        0.264792
   func   fast    2.569885         2.569885         0.059510        0.059510
   shift  slow    11.170179        11.170179        0.264790        0.264790
   shift  fast    16.519155        16.519155        0.073495        0.073495
   =====  ======  ===============  ===============  ==============  ==============

3.2 Timing views
----------------

Each view is written in a session that holds only its own corner's cell and
SRAM views, with the sign-off parasitics and propagated clocks, so that the
fast view carries the fast clock-to-output. It is written from the
package constraints without their driving cells, so that no arc includes
the clock port's driver. The clock pins carry the trees' insertion delays
as clock tree path arcs. Each clock-to-output arc appears twice, and the
group with ``sdf_cond`` holds the early times.

The timing model would drop exceptions that end on a pin or pass through
one. The outputs that a mode cuts with a full false path (scan_out in func
mode, res_*, irq and the AXI outputs in shift mode) are therefore cut at
their own output buffers before the model is written, and have no arcs in
that mode's view. Any other such exception stops ``make handoff``. The arcs
that each view carries are given below. The eight AXI input bits that the
register file ignores have none in either mode.

.. table:: Arcs by view

   ==========================  ==========================================  ==========================================
   Ports                       func views                                  shift views
   ==========================  ==========================================  ==========================================
   smp_*, res_ready, AXI in    setup and hold against their clock          none
   res_*, irq, AXI out         clock to output                             none
   scan_in                     setup and hold against the chain's clock    setup and hold against the chain's clock
   scan_out                    none                                        clock to output
   rst_core_n, rst_cfg_n       setup against both clocks, no hold          setup against both clocks, no hold
   test_mode, scan_en          none                                        none
   clk_core, clk_cfg           period, pulse width, insertion delay        period, pulse width, insertion delay
   ==========================  ==========================================  ==========================================

The chip's constraints must add the following, because no view can carry
them:

1. Case analysis in each mode: test_mode and scan_en at 0 in func mode and
   at 1 in shift mode.
2. One clock source for clk_core and clk_cfg with aligned rising edges and
   no clock groups between them, so that every path between the two gets
   one clk_core period.
3. The resets as asynchronous inputs. The setup arcs of rst_core_n and
   rst_cfg_n are the recovery checks of the registers they reach. The
   block bounds each reset port by a maximum delay without clock latency
   instead (7.843 ns in func mode, 20 ns in shift mode), and the views do
   not hold that bound. In func mode the resets reach only the reset
   synchronisers, so the chip may cut their arcs. In shift mode they reach
   every register, and the tester holds them still around each shift edge.
4. scan_in carries no data in func mode. The block bounds it by one
   clk_core period from an input delay of 0, and the func views time it
   against the clock of each chain's first register instead. The chip may
   cut it in func mode.

4. Pins
=======

The samples enter on the south edge and the AXI4-Lite port (west half),
the result stream and the interrupt (east half) leave on the north edge.
clk_core, clk_cfg, the resets, scan_en and scan_out stand near the middle
of the west edge, test_mode higher up, scan_in[0] and scan_in[10] at its
north end and the other 30 scan inputs at its south end. The tables below
are generated by ``flow/write_pin_table.py``, which ``make handoff`` runs
on the routed DEF. They give each signal pin's centre relative to the die's
lower left corner, which the abstract's ORIGIN puts at the placement point,
and its width along the edge. Every signal pin is 0.72 um deep. The supply
straps run the height of the core.

.. include:: pin_table.rst

5. Placement and blockages
==========================

The macro is placed unrotated, with its long edges north and south. The
digital downconverter must sit beside the south edge, where the 193 sample
inputs lie, and the processor subsystem beside the north edge.

The abstract blocks Metal1 to TopMetal1 over the whole die. TopMetal2 over
the macro belongs to the chip, and the macro draws nothing on it. The die's
lower left corner lies at (0.04, 2.80) um in the layout, so the abstract
carries ORIGIN -0.04 -2.80 and FOREIGN sarabande_df 0.04 2.8, which place
the GDS under the abstract.

6. Supplies and power
=====================

The supply pins are TopMetal1 vertical straps of 4 um, one of each net
every 75.6 um, with VDD and VSS alternating 37.8 um apart (49 of each, see
the supply strap table in section 4). The chip feeds them from its own
TopMetal2 straps, which cross the macro east to west. The macro assumes a
TopMetal2 strap of each net at most every 150 um, with a TopVia2 array
across each full overlap with a TopMetal1 strap of the same net. The
macro's electromigration check assumes this pitch, and at it the TopMetal1
straps carry under 1% of their limit wherever the chip's straps fall. Static
IR drop inside
the macro is held to 3% of the supply per rail (36 mV), and the sign-off IR
check measured 0.77 mV (0.064%) fed at every TopMetal1 strap. The chip's own
drop adds to this.

The power below is the sign-off command's power check in the whole run of
release 1.1 (0.1 mW above release 1.0), with the activity of the testbench's workload
test (five searches, 1.58 ms), in func mode at the typical corner (1.20 V,
25 C). The activity comes from a simulation without cell delays, so glitch
power is left out.

.. table:: Workload power, func mode, typical corner

   ==========================  ===========
   Part                        Power (mW)
   ==========================  ===========
   Internal                    158.0
   Switching                   45.5
   Leakage                     0.04
   Total                       203.5
   Of it, clock network        32.2
   Of it, registers            85.2
   Of it, logic                30.1
   Of it, SRAMs                56.0
   ==========================  ===========

The 140 MHz grade draws 228.5 mW on the same workload, which takes 1.44 ms
at its clocks, by the grade's whole run with --release on its layout G11
(internal 182.2 mW, switching 46.3 mW, leakage 0.04 mW; of it, clock
network 39.6, registers 93.6, logic 33.9 and SRAMs 61.5 mW). Its static IR
drop is 0.072% on VDD (0.87 mV) and 0.058% on VSS, and the electromigration
check on those currents reads 0.240 of the limit at worst (Metal1) and
0.0095 on TopMetal1 at the same 150 um feed pitch.

The low-power derivative draws 128.4 mW on the same workload, mode and
corner (1,581,007.6 ns, as release 1.1), by its whole run with --record on
layout L19 (record *Workload power*, section 3). The table below gives the
parts. The SRAM figure is the analysis's, which weights a read by the
product of the enable duties; at the Liberty read energy the snapshot reads
cost 4.46 mW instead of 0.80 mW, which would make the total about 132.0 mW.
The spare cells' share is counted in the registers.

.. table:: Workload power of the derivative, func mode, typical corner

   ==========================  ===========  ===========
   Part                        Power (mW)   Release 1.1
   ==========================  ===========  ===========
   Internal                    90.8         158.0
   Switching                   37.5         45.5
   Leakage                     0.04         0.04
   Total                       128.4        203.5
   Of it, clock network        29.1         32.2
   Of it, registers            70.1         85.2
   Of it, logic                28.1         30.1
   Of it, SRAMs                1.1          56.0
   Of it, spare cell flops     3.6          -
   ==========================  ===========  ===========

Its static IR drop is 0.066% (0.79 mV) at worst, and the electromigration
check on those currents reads 0.216 of the limit at worst (Metal1) and
0.0061 on TopMetal1 at the same 150 um feed pitch. The supply straps and
their feed pitch are release 1.1's.

7. Clocks
=========

clk_core and clk_cfg must come from one source with aligned rising edges,
clk_cfg at half the frequency in func mode and both at 25 MHz in shift
mode. The macro times them as synchronous clocks with one clk_core period
on every path between them.

The chip balances its clock tree against the insertion delays below, which
``make eco-clock-check`` measured on the layout of release 1.1 with the
sign-off extraction. Earliest and latest are the late arrivals at the
register and SRAM clock pins. The port budgets count from the register
clock pin nearest the mean arrival (section 3.1). Shift mode gives the same
figures.

.. table:: Clock insertion delay, release 1.1

   ========  ======  =====  =============  ===========  =========
   Clock     Corner  Pins   Earliest (ns)  Latest (ns)  Skew (ns)
   ========  ======  =====  =============  ===========  =========
   clk_core  slow    17976  1.753          2.162        0.410
   clk_cfg   slow    2565   2.031          2.148        0.117
   clk_core  fast    17976  0.829          1.005        0.176
   clk_cfg   fast    2565   0.908          1.000        0.092
   ========  ======  =====  =============  ===========  =========

The 140 MHz grade's trees, measured the same way by ``make
grade-clock-check`` on its routed layout (run G11) with the sign-off
extraction, are given below. Its snapshot and surface SRAM clock pins are
fed 0.33 to 0.41 ns ahead of the flops that capture their outputs (*sarabande-df
plan*, section 9), and they are the earliest pins of clk_core.

.. table:: Clock insertion delay, 140 MHz grade

   ========  ======  =====  =============  ===========  =========
   Clock     Corner  Pins   Earliest (ns)  Latest (ns)  Skew (ns)
   ========  ======  =====  =============  ===========  =========
   clk_core  slow    17976  1.969          2.524        0.555
   clk_cfg   slow    2565   2.385          2.451        0.067
   clk_core  fast    17976  0.897          1.171        0.274
   clk_cfg   fast    2565   1.019          1.058        0.039
   ========  ======  =====  =============  ===========  =========

8. Resets
=========

rst_core_n and rst_cfg_n are asynchronous and active low. Each port is
sampled by a two-stage synchroniser in the other clock domain, which stops
reading across the boundary first, and the reset then asserts in its own
domain on the next edge of its own clock (*sarabande-df interface*,
section 6). The chip resets the macro as follows:

1. Start clk_core and clk_cfg.
2. Drive both resets low for at least four clk_cfg cycles (62.7 ns at
   63.75 MHz) with both clocks running, so that both synchronisers see the
   reset even when a first stage goes metastable.
3. Release both resets. The AXI port accepts transfers 5 clk_cfg edges at
   most after rst_cfg_n rises, and the register file serves the engine 8
   edges at most after rst_core_n rises.

Each reset may also be asserted alone, with the outcome that the interface
document gives. In test mode (test_mode at 1) the resets bypass the
synchronisers and reach every register straight from the ports.

9. Scan
=======

Scan is full scan in 32 chains, chain n from scan_in[n] to scan_out[n]. In
test mode every clock gate is open and the resets come from the ports, and
scan_en at 1 shifts. Both clocks run at 25 MHz in shift mode with aligned
rising edges, and a chain shifts on the clock of its registers. The chains
of release 1.1 (``reports/scan_chains.rpt`` of the ECO's build) are listed
below. The ECO stitched its three new registers into chains 2 and 3, which
had the room, so the longest chain is as long as in release 1.0.

.. table:: Scan chains, release 1.1

   ======  ========  ========  ======  ========  ========
   Chain   Clock     Flops     Chain   Clock     Flops
   ======  ========  ========  ======  ========  ========
   0       clk_cfg   641       16      clk_core  641
   1       clk_cfg   640       17      clk_core  642
   2       clk_cfg   642       18      clk_core  642
   3       clk_cfg   642       19      clk_core  641
   4       clk_core  642       20      clk_core  642
   5       clk_core  641       21      clk_core  642
   6       clk_core  642       22      clk_core  641
   7       clk_core  642       23      clk_core  642
   8       clk_core  641       24      clk_core  642
   9       clk_core  642       25      clk_core  641
   10      clk_core  642       26      clk_core  642
   11      clk_core  641       27      clk_core  641
   12      clk_core  642       28      clk_core  642
   13      clk_core  641       29      clk_core  642
   14      clk_core  642       30      clk_core  641
   15      clk_core  642       31      clk_core  642
   ======  ========  ========  ======  ========  ========

A full load takes 642 shift cycles (25.7 us). The chains of the routed
netlist were shifted in simulation, and the shift mode is timed at both
corners (section 3).

10. Software
============

PROJ and BASE carry the array geometry. With B the 7 x 2 matrix of baselines
from the reference element to the other seven elements, in wavelengths (east
and north), the bearing fit's formulas give BASE[i][k] = round(1024 x B[i][k])
and PROJ = round(16384 x pinv(B)). The direction cosines d_0 and d_1 then read
16384 for 1.0, and the azimuth counts from east towards north in 65,536 units
to a turn. The ambiguity vectors list the integer turns that each difference
may have wrapped by, for the directions that the array can see.

From release 1.1 the driver can wait for capture to fill instead of polling
STATUS.FULL (*sarabande-df interface*, section 4.2). It issues FREEZE if
capture is not frozen, clears FILLED by writing one to STATUS[11], issues
RESUME and waits for irq with IRQ_ENABLE[3] set, then issues FREEZE and
START. A fill that completes while the register file is in reset sets no
FILLED, so after either reset the driver reads FULL before it waits. Release
1.0 reads IRQ_ENABLE[3] as zero, which lets software tell the releases apart.

11. Left out and unmet
======================

The package does not cover the items below.

1. Capture mode (test_mode at 1, scan_en at 0) has no constraints and no
   views, so scan capture is not timed, at speed or otherwise. The
   switching of scan_en and test_mode is not timed in any mode, since both
   are held by case analysis.
2. The views carry no reset length. The chip must hold each reset low for
   four clk_cfg cycles (section 8).
3. The views carry no power data and no noise models. Section 6 gives the
   workload power. There is no view at the typical corner.
4. The electromigration check uses the technology LEF's DC limits at
   105 C without derating to the slow corner's 125 C, for which the PDK
   gives no figure; the worst ratio (0.1845 in release 1.1) leaves room for
   a derating to 0.185 of the limits (*sarabande-df design specification*, section 6.2). The
   TopMetal1 straps are rated between feeds at the assumed TopMetal2 pitch,
   from via currents of an IR analysis that fed every strap along its
   length, and a TopMetal2 pitch over 150 um is not covered.
5. The whole sign-off runs leave the DRC deck's extra rules out, as the
   command's release run does for a block of this size. They were run on
   their own on the layouts of release 1.0, release 1.1 and the 140 MHz
   grade (862 rules with the main ones, 0 markers each time, 2.5 to 2.8
   hours each).
