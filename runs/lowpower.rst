==========================================
Low-power derivative: layout runs
==========================================

The low-power derivative (level ``sarabande_df_lp``, release 1.3) is release
1.1's function at 127.5 MHz with the RTL power changes of
``eco/lowpower.patch`` and spare cells, in release 1.1's outline and pins. This
record gives its layout runs L1 to L19, the failures that the spare cells and
two reset loads caused, and the fixes that the reports justified. The power
figures and their breakdown are in the record *Workload power*. Figures marked
(R) come from the router's extraction in the flow's timing ECO stage, and
every figure of placement is at the slow corner with ideal clocks, OCV and
uncertainty.

1. Runs
=======

Each run is one ``make grade-eco GRADE=lp`` from synthesis, at 7 threads
unless the table says otherwise. The RTL column names the changes of the
patch that the run carried: S for the snapshot reads (only the SRAMs in use,
once a word, read-data and column registers gated by use), C for the capture
registers held while frozen, R for the result words, F for the bearing
fitter's data path, P for the phase estimator's sample, step and phase
registers, G for the configuration registers, and N for the selection
registers without reset. V is the phase estimator's values as registers of
their own generate blocks, and M the same array kept as registers by an
attribute.

.. table:: Layout runs of the derivative

   ====  ==========  ======================  ==============================  ==========================================
   Run   RTL         Spare cells             Result                          Verdict
   ====  ==========  ======================  ==============================  ==========================================
   L1    S C R       none (8 threads)        routed, 0 DRC, +0.603 (R)       power 141.33 mW; no spares
   L2    S C R F P   187 clusters (8 thr.)   routed, +0.580 (R)              power 140.56 mW
   L3    S C R F P   187 clusters            routed                          DEF differs from L2's: threads matter
   L4    + G         187 clusters            GR overflow 98,723              stopped, 95,869 DRC in iteration 3
   L5    + R, G      187 clusters            GR overflow 150,468             stopped
   L5A   as L5       none (4 threads)        recovery -12.34 placed          GR overflow 65,280
   L6    S C F P     187 clusters            recovery -7.96 placed           stopped, 16,633 DRC in iteration 4
   L6B   S C R       187 clusters            scan stitch failed              placement buffered a synchroniser
   L7    S F P       187 clusters            post-CTS repair rebuilt         stopped in global routing
   L8    S           187 clusters            recovery -10.10 post-CTS        stopped
   L9    all, N      187 clusters            recovery -2.81 placed           stopped
   L10   all, N      187 clusters            recovery -2.41 placed           GR wire 20.0 m, 689,939 DRC, stopped
   L11   as L10      187 clusters            routed, 0 DRC, -0.511 (R)       post-CTS repair of failing paths only
   L12   as L10      187 clusters            as L11                          synchroniser nets not held
   L13   as L10      187 clusters            recovery -2.37 placed           scan hop buffers: no gain, taken out
   L14   all, N      144 clusters            routed, 0 DRC, +0.234 (R)       placed -0.037; hold +0.100 (R)
   L15   all, N      144 clusters            as L14                          whole run: four misses (section 5)
   L16   all, N, V   144 clusters            recovery -3.96 placed           stopped
   L17   as L16      144 clusters            recovery -12.66 placed          legalising before repair, taken out
   L18   all, N, M   144 clusters            L15's layout, two ECO rounds    second round -1.635 (S) setup
   L19   all, N, M   144 clusters            L15's layout, first round       the layout of the sign-off run
   ====  ==========  ======================  ==============================  ==========================================

2. Post-CTS repair
==================

Behind the clock tree the flow repairs setup with 0.6 ns in hand. Its first
repair sizes every cell together. In L4 to L10 a path that missed by more
than 4% of the period started that repair, which resized 6,000 to 31,000
cells, took 5,000 to 11,000 buffers out and put back 10,000 to 14,000. Global
routing then overflowed over the upper lanes band and the sequencer (up to
150,468 gcell edges in L5, 59,544 in L6), with the routed wire at 17.9 to
20.0 m against 12.2 m in L1. The excerpt is L8's first repair:

.. code-block:: text

   Iter | Removed | Resized | Inserted |    WNS   |    TNS   | Worst endpoint
      0 |       0 |       0 |        0 |  -10.096 |   -860.3 | u_snapshot_read.element_used[4]/RESET_B
     1s |       0 |    6893 |        0 |   -8.207 |   -723.3 | u_snapshot_read.element_used[4]/RESET_B
     2b |    6194 |   14408 |     3708 |    0.536 |    -26.1 | g_group[3].marker_first/D

The derivative's settings (``flow/grade_lp.tcl``) therefore repair only the
failing paths there (``post_cts_full_sizing 0``), as the flow's second repair
already does. L11 then routed clean with 13.3 m of wire. Releases 1.0 to 1.2
keep the full repair.

3. Reset recovery
=================

The paths that started the repair were recovery checks of a domain's
synchronised reset, strung by placement's repair into chains of 50 to 85
buffers:

- L5A, L6 and L8: the read domain's reset to ``element_used``, the new
  registered copy of the element selection beside the SRAMs. The copy follows
  the selection on every edge, so it lost its reset (N).
- L9: the control domain's reset to the sequencer's ``column_upper[3]``,
  whose loads lie along the snapshot channel. The column selects follow the
  pass setting on every edge too, so they lost their reset as well (N).
- L10 to L13: the read domain's reset to ``u_snapshot_read.stall``, 2.4 ns
  short. Global placement had put the read reset synchroniser and part of the
  read pipeline over the upper SRAM row, and repair buffered the net at those
  places before legalisation moved the cells back into the channel:

.. code-block:: text

   0.288  u_read_reset.second_stage/Q
   4.013  rebuffer401/X                   (24 buffers)
   7.190  u_read_reset.u_test_mux/X       (21 more)
   9.406  u_snapshot_read.stall/RESET_B   slack -2.405

The snapshot channel is 120 um tall and holds the read pipeline, and L2 to
L13 set a row of 24 spare clusters in it. L14 moves the spare grid's rows
off the snapshot band (offset 26.2 um, rows from 664 um up), which takes the
channel's clusters out and leaves 144. Placed timing went from -2.405 to
-0.037 ns, post-CTS from -2.44 to -0.072 ns, and the routed layout met
setup by +0.234 ns (R) after the ECO stage.

Three other fixes were tried on the way and taken out again. Holding the
nets between synchroniser stages out of placement's buffering (L8 to L11)
and buffering each scan hop after a reset synchroniser (L13) changed nothing
in the reset chain, and legalising the cells before the placed repair (L17)
made it worse (-12.66 ns). The scan stitching now follows buffers between a synchroniser's two
stages, because in L6B placement buffered that net in ``u_core_request`` and
stitching stopped with "no second stage found".

4. Routed result of L14 and L15
===============================

L14 and L15 (the same layout) routed with no router or antenna violation,
with 7,753 gcell edges of global-routing overflow and 13.1 m of global
wire. The timing ECO stage reports:

.. code-block:: text

   figure                         before        after
   setup slack slow (ns)           0.060        0.234
   hold slack slow (ns)           -0.018        0.231
   setup slack fast (ns)           2.333        2.329
   hold slack fast (ns)           -0.006        0.100
   cells added                      1217
   nets rerouted                    3938

The flow's own slew aim of 0.75 ns is missed at one driver after the ECO
stage. The sign-off SDC sets no slew limit below Liberty's, so sign-off's
electrical check judges it.

5. Sign-off of L15 and the last two runs
========================================

The whole sign-off run on L15 (``make grade-signoff GRADE=lp`` with the
``eco`` stage last) passed every check it reached by its power check
(128.27 mW) but four:

.. code-block:: text

   ERROR rtl: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  electrical: slew/func/slow_1p08V_125C: 1 pins over; worst
         u_surface_writer.g_bank[0].u_sram.u_macro/A_DIN[25] 0.8078 ns (at most 0.5952)
   FAIL  slack: setup/func/slow_1p08V_125C: -0.066213 ns, u_engine.released/Q to
         u_register_file.s_axi_rdata[12]/D; 1 of 42554 endpoints miss
   FAIL  slack: hold/func/fast_1p32V_m40C: -0.035096 ns, u_bearing_fitter.period[1]/Q to
         u_bearing_fitter.best_vec[1]/D; 5 of 42550 endpoints miss

The phase estimator's values array is written by four always blocks on four
gated clocks, which synthesis turns into registers but the sign-off's RTL
reader keeps as a memory that it cannot map. L16 made each group's values a
register of its own generate block, which changed the netlist, and with it
placement put the read reset synchroniser over the SRAM row again (-3.96 ns).
L18 keeps the array and marks it ``mem2reg``, which gives a netlist
byte-equal to L15's, and so L15's layout. The slack and slew misses are the
gap between the router's extraction and the sign-off's, which the 140 MHz
grade closes with two timing ECO rounds on the sign-off extraction
(``eco_extracted`` and ``eco_extracted_2``); L18 ends with the same rounds.

L18 ran both rounds. The first mended the sign-off misses, and the second
repaired slew and lost setup:

.. code-block:: text

   round            setup slow   hold fast   slew   capacitance
   before (L15)       -0.068       -0.035       1        0
   eco_extracted      +0.219       +0.100       4        0
   eco_extracted_2    -1.635       +0.100       0        3

L19 is L18's layout with the first round alone, which the derivative's
settings now make the last stage (``GRADE_FINAL_lp``).

6. Sign-off of L19
==================

The whole sign-off run on L19 with ``--record`` (in a side build folder
with the commit's flow, 18:44 to 19:08) passed 27 checks and failed three:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed        power_mw=128.38
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   ERROR rtl          0 of 1 items passed        $mem_v2 (phase estimator values)
   FAIL  electrical   15 of 19 items passed      u_surface_writer.g_bank[0].u_sram.u_macro/A_DIN[23]
                                                 0.8476 ns (at most 0.5952), 3 pins
   ERROR frozen       0 of 1 items passed        no file build/eco/filled/layout/final.def
   figures: setup_slack_ns=0.22 hold_slack_ns=0.093606 power_mw=128.38 wire_length_um=1.007e+07
   SIGNOFF FAIL sarabande_df_lp (not signed off): 27 passed; failed: rtl, frozen, electrical

The side folder held no build of release 1.1, so frozen had no start DEF.
With release 1.1's routed DEF (e9b1e4ec...) copied in, frozen alone passed
6 of 6 on the same layout, and on L15 in the main build it passed in the
whole run. The mem2reg attribute, which synthesis honours, does not reach
the sign-off RTL reader, which still keeps the array as a memory of four
write clocks, so the rtl check fails as on L15. The electrical check finds
three inputs of surface bank 0 over the SRAM's slew limit at the slow corner
and one at the typical corner; the flow repairs slew to its own 0.75 ns aim,
above the SRAM pins' 0.595 ns.

The project's checks on the same layout with that run's extraction passed
but for the clock check: route and antenna reports empty, TopMetal2 0 shapes,
critical paths and SRAM reads reported, scan shift through 32 chains in 810
cycles, the four-state reset (11 outputs known in 512 cycles), the reset
structure, read latency 9 cycles, routed equivalence EQUIVALENT (spare cells
included, scan_en and test_mode at 0), EM (0.216 of the limit on Metal1,
0.0061 on TopMetal1) and the spare check. The rtl, electrical and clock rows
stand in signoff/pending.

7. Clock insertion and skew
===========================

The project's clock check on L19 with the sign-off extraction misses both
limits at the slow corner, while the same check on placement-estimated
wires passes:

.. code-block:: text

   Corner  Mode   Clock      Pins  Min (ns)  Max (ns)  Skew (ns)   Leaf  Result
   slow    func   clk_core  18420     2.520     3.472      0.952      8  skew, insertion
   slow    func   clk_cfg    2997     2.835     3.113      0.278      8  insertion
   fast    func   clk_core  18420     1.148     1.691      0.543      8  pass
   fast    func   clk_cfg    2997     1.225     1.419      0.194      8  pass
   estimated, slow func clk_core 2.420 to 2.829 (0.409), clk_cfg 2.727 to 2.802 (0.074)

The tree is deeper than release 1.1's from the start. The tree builder's
own report and the estimated check give the figures below (slow corner,
placement estimate). Release 1.1's tree reaches its sinks 0.6 to 0.8 ns
earlier.

.. table:: Clock tree depth by build (clk_core, ns)

   ==============================================  ===============  ==============
   Build                                           Tree builder     Estimated check
   ==============================================  ===============  ==============
   Release 1.0 (layout of R8 rebuilt)              1.56 to 1.81     -
   Release 1.1 (routed)                            -                1.74 to 2.00
   L1: S C R, no spare cells (8 threads)           1.91 to 2.23     -
   L19: all changes, spare cells                   2.23 to 2.62     2.42 to 2.83
   L19's RTL without spare cells (4 threads)       2.15 to 2.43     -
   L19's spare cells, capture registers ungated    2.19 to 2.49     -
   L19 without the result and configuration gates  2.24 to 2.55     -
   L19 without the fitter and phase gates          2.00 to 2.30     -
   ==============================================  ===============  ==============

The spare cells and the capture gates account for about 0.1 to 0.2 ns of
it, and the bearing fitter's and phase estimator's gates for about 0.3 ns;
without the result and configuration gates the tree builder's figures hardly
move. The last four rows are side runs to the tree stage only, each on a
placement of its own, so the split is rough. L1, with the result gate and the capture
gates only, is already 0.35 to 0.42 ns deeper than release 1.0. The
latest clk_core sinks after extraction are the result words behind the new
result gate, and the latest clk_cfg sinks the configuration registers
behind the new configuration gate, whose subtree of 2,700 sinks the builder
did not balance to clk_cfg's other registers. The derivative is therefore
not signed off. The next layout must either build the gated subtrees of the
new gates no deeper than the free branches (gates split by region and
placed at their registers, or the large ones left out at a small cost in
power: the result gate saves about 1.8 mW and the configuration gate about
6 mW), and be judged with the clock check on the tree before routing.

8. Not checked
==============

- L2 and L3 were not read for router violations, since their RTL changed
  before the check.
- The full post-CTS repair was not tried again on L14's placement.
- The clock tree's depth was compared on the tree builder's reports and the
  estimated check, with two side runs to the tree stage at 4 threads; no
  layout with a changed clock plan was made.
- The extra DRC rules and the release run were not run on the derivative.
  CI rebuilt L19 from a clean clone of commit 830aa0a: its routed DEF is
  0a2eeb69... and its GDS equal to the package's (18fe9027...), and its
  clock check gave the figures of section 7.
