==========================================
Speed grade 140 MHz: SRAM read and closure
==========================================

The 140 MHz grade (level ``sarabande_df_140``) is release 1.1's function
built anew at clk_core 7.142 ns and clk_cfg 14.284 ns, in release 1.1's
outline and pins (*sarabande-df plan*, section 9). This record gives the
layout runs of the grade, G1 to G11, how the SRAM read was closed, the
skew that it cost in G9 and how G11 brought it within the limit, and the
sign-off runs on layouts G9 and G11. Every run used 8 threads and the flow at
full size. Figures marked (R) come from the router's own extraction in the
flow's timing ECO stage, those marked (S) from the sign-off command's
extraction.

1. The read at 7.142 ns
=======================

With release 1.1's settings and clocks of the grade (run G1), the layout
routed clean and met every path but the SRAM reads. The surface SRAMs'
reads missed by 0.081 ns (R) and the snapshot SRAMs' by 0.052 ns (R). The
tree builder already clocked the SRAMs 0.16 to 0.33 ns ahead of the mean of
their capture registers, and the SRAM clock pins were the earliest sinks of
clk_core (1.81 to 2.21 ns, 0.40 ns of skew).

.. code-block:: text

   u_surface_writer.g_bank[0].u_sram.u_macro/A_CLK       2.073
   u_surface_writer.g_bank[0].u_sram.u_macro/A_DOUT[25]  6.741   8.814
   u_surface_writer.ram_out[0][25]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   clock reconvergence pessimism                          0.163
   library setup time                                    -0.325
   slack (VIOLATED)                                      -0.195

The excerpt is the worst read on the layout of release 1.1 timed at the
grade's clocks (S). Two terms stand out. The capture flop's setup time is 0.325 ns, and the
capture clock shares only the first levels of the tree with the SRAM's, so
that the 5% derates take about 0.2 ns of the 0.2 ns that the SRAM is ahead.

2. Read design
==============

The fix changes no RTL and keeps the read in one cycle, since the snapshot
read already takes the 9 cycles that the specification allows from address
to accumulate and a two-cycle surface read would add about 512 cycles to a
search of 39,361.

Capture flops. The scan swap gives each flop that captures an SRAM output,
and has its reset pin on a tie, the twin sg13g2_sdfbbp_1 with its set pin on
the same tie. Its setup time is 0.21 ns at small slews against 0.32 ns for
sg13g2_sdfrbpq_1, at the same area. The 448 capture flops (48 of each
snapshot SRAM, 32 of each surface SRAM) took it in every run from G2 on.

Clock advance. Run G2 put a delay cell in front of each leaf of capture
flops, 0.4 ns behind their SRAM. It met by 0.105 ns (R), but the read paths
gained only 0.07 to 0.2 ns of clock reconvergence credit, and the skew rose
to 0.607 ns with an insertion delay of 2.75 ns (R). Moving each SRAM's clock
pin onto a net higher up the tree instead, which was tried before G2, made
the pins later, not earlier: the upper nets are long, and the SRAM pin
lengthened them.

From G3 on, the capture clock and the SRAM clock share every level down to
a point beside the SRAM, so that the derates act only on the few cells that
make the advance:

- A snapshot SRAM's 48 capture flops sit behind the clock gate of its read
  stage, which serves them alone. The SRAM's clock pin takes a delay cell and
  a sg13g2_buf_4 fed from the gate's own clock net, and the gate and its
  leaves make the advance.
- A surface SRAM's 32 capture flops have no gate. They are taken in four
  groups of 8 by place, each behind a delay cell and a sg13g2_buf_4 fed from
  the SRAM's own clock net, whose leaf buffer becomes a sg13g2_buf_8.
- Each delay cell is chosen from sg13g2_buf_1, sg13g2_buf_2,
  sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd3_1 for the advance nearest 0.35
  ns, with the slow-corner slew at the clock pins behind it at most 0.2 ns.

The runs in between found what each part needs. In G3 the surface SRAM's
leaf buffer, a sg13g2_buf_1, drove the four group cells at 0.85 ns of slew,
which made the read 0.26 ns slower. In G5 the delay cells drove the capture
flops directly, and sign-off's clock check failed the clock-pin slew of 187
ps at the typical corner on the 64 surface capture flops (limit 150 ps). In
G6 the slew bound left only sg13g2_buf_2, with 0.23 ns of advance on the
surface SRAMs. The buffer behind the delay cell in G7 gave both.

3. Pins and closure
===================

The pin placer placed the pins by edge in runs G1 to G5, and sign-off's
[frozen] check found 326 pins moved against release 1.1 (run G5). From G6
on, every pin is placed from release 1.1's committed pin table, and the
check passes.

In G7, sign-off's extraction read 0.45 ns more delay than the router's on a
long path from the capture block's ``frozen`` register to the sequencer in
the control band, which missed by 0.292 ns (S) where the router read more
than +0.15 ns. The router's extraction takes the tech LEF's via resistance
and nominal wires. The grade therefore ends with two timing ECO rounds on
the sign-off command's own extraction of the stage before (G8 had one
round, -0.040 ns left on the same path). In G7 the new clock nets also
carried the names of their own cells, and sign-off's extraction left 27 of
them without parasitics; they are named apart from G8 on.

.. table:: Timing ECO stages of the last layout (G9)

   ================  ===========  =============  =============  =======  =======  ========
   Stage             Extraction   Setup before   Setup after    Cells    Cells    Nets
                                  (ns)           (ns)           added    resized  rerouted
   ================  ===========  =============  =============  =======  =======  ========
   eco               router       -0.732         +0.136         179      124      1,907
   eco_extracted     sign-off     -0.294         +0.138         226      209      3,040
   eco_extracted_2   sign-off     +0.052         +0.052         31       19       2,239
   ================  ===========  =============  =============  =======  =======  ========

The setup after a round counts new wires by the router's estimate, so only
the next round's figure is sign-off's.

4. Skew
=======

On the layout of G9 the project's clock check reads 0.738 ns of clk_core
skew at the slow corner against 0.6 ns, with the sign-off extraction. The
snapshot SRAM clock pins, at 1.953 to 2.029 ns, are the earliest sinks, and
the surface SRAMs' capture flops, at 2.551 to 2.692 ns, the latest. The other
17,518 register clock pins lie between 2.258 and 2.478 ns. The advance of
0.32 to 0.41 ns that the reads get therefore adds to the tree's own spread.

.. code-block:: text

   Corner  Mode   Clock      Pins  Min (ns)  Max (ns)  Skew (ns)   Leaf  Result
   slow    func   clk_core  17976     1.953     2.692      0.738      8  skew
   slow    func   clk_cfg    2565     2.357     2.430      0.072      8  pass
   fast    func   clk_core  17976     0.886     1.194      0.309      8  pass
   fast    func   clk_cfg    2565     1.008     1.047      0.039      8  pass

Run G10 set the advance to 0.28 ns and held each group of surface capture
flops within 0.45 ns of the earliest SRAM clock pin by the placed estimate.
Its detailed routing did not converge: 89,098 violations were left after 39
passes and 52 minutes, against 25 seconds and none in G9, and it was
stopped. The cause was not found.

Run G11 (commit 2337282) takes the surface SRAMs the other way round. The
SRAM, not its capture flops, moves: its clock pin takes a delay cell and a
sg13g2_buf_4 placed at the pin, fed from the clock net some levels above
its own leaf, and its 32 capture flops stay on the leaves that the tree
builder gave them. The flow tries the nets of the first four levels above
the leaf with each of the four delay cells and keeps the pair whose placed
estimate leaves the advance nearest 0.35 ns with at most 0.2 ns of slew at
the SRAM pin; both surface SRAMs took the net three levels up and a
sg13g2_buf_2 (advance 0.367 and 0.354 ns by the placed estimate). Those
nets are the outputs of clkbuf_leaf_25_clk_core and clkbuf_7_9__f_clk_core,
1.71 and 1.65 ns into the tree by the sign-off extraction, and the SRAM
pins end at 2.019 and 2.138 ns. The SRAM pins now lie among the snapshot SRAMs' pins, near
2.0 ns, where in G9 the capture flops lay 0.2 ns behind every other
register. The snapshot SRAMs are fed as in G9.

.. code-block:: text

   Corner  Mode   Clock      Pins  Min (ns)  Max (ns)  Skew (ns)   Leaf  Result
   slow    func   clk_core  17976     1.969     2.524      0.555      8  pass
   slow    func   clk_cfg    2565     2.385     2.451      0.067      8  pass
   fast    func   clk_core  17976     0.897     1.171      0.274      8  pass
   fast    func   clk_cfg    2565     1.019     1.058      0.039      8  pass

The excerpt is ``make grade-clock-check`` on G11's routed layout with the
sign-off command's extraction (shift mode reads the same). The skew is
0.555 ns against 0.6 ns, 45 ps inside the limit, and the insertion delay
2.524 ns against 3.0 ns. The earliest pin is a snapshot SRAM's (1.969 ns).

5. Sign-off on G9
=================

The project's checks ran on the layout of G9 with the sign-off command's
extraction (``make grade-CHECK``): router and antenna reports empty,
TopMetal2 check passed, four-state reset passed (11 outputs known), reset
structure passed, read latency 9 cycles, SRAM read report passed, clock
check failed on the skew above. CI's run on a clean clone of commit a8cad6e
proved its synthesised and routed netlists equal to the RTL and passed the
routed sign-off checks (setup +0.086 ns, hold +0.102 ns).

.. code-block:: text

   SRAM                                          A_CLK  Capture  Advance     Read     Into      Out
   u_snapshot_read.g_element[0].u_sram.u_macro   1.953    2.347    0.393    0.243    3.159    4.654
   u_snapshot_read.g_element[3].u_sram.u_macro   2.029    2.396    0.367    0.188    2.604    4.618
   u_snapshot_read.g_element[7].u_sram.u_macro   2.029    2.362    0.333    0.171    2.602    4.802
   u_surface_writer.g_bank[0].u_sram.u_macro     2.238    2.559    0.321    0.139    1.975    0.109
   u_surface_writer.g_bank[1].u_sram.u_macro     2.230    2.588    0.358    0.216    2.860    0.439

The excerpt is ``make grade-sram-read-report`` (slow corner, late
arrivals, worst setup slack in ns). The snapshot reads have +0.17 to +0.26
ns, the surface reads +0.14 and +0.22 ns, and the tightest path out of a
capture flop, from a surface bank into the peak finder, +0.11 ns.

The grade's whole sign-off run with --record on G9 (``signoff run
signoff/sarabande_df_140.toml --record``, 8 cores, 01:16 to 02:14) ended
with SIGNOFF PASS, 31 passed, not applicable levels, faults and record (its
14 figures were written to runs/signoff.csv). It passed rebuilt 12 of 12,
bench 16 of 16 and gatesim 24 of 24 at 7.142 ns (FIGURE bearing_cycles
39361), slack 39 of 39 (setup +0.086 ns, hold +0.102 ns), frozen 6 of 6
(pins, pin order and outline of release 1.1), lvs 11 of 11, drc 3 of 3
(main rules) and ir (0.08% on VDD, 0.94 mV). Power at the workload is
228.4 mW at 140 MHz against release 1.1's 203.5 mW. ``make
grade-em-check`` on its currents passed: worst 0.229 of the limit on
Metal1, TopMetal1 0.0095. The skew of section 4 is not among the command's
checks, so the grade stays unsigned.

6. Sign-off checks on G11
=========================

On G11's routed layout, before the release run, the sign-off command's
parasitics, slack, clocks and electrical checks passed (``signoff run
signoff/sarabande_df_140.toml --only parasitics,slack,clocks,electrical``,
8 cores): slack 39 of 39 with setup +0.086 ns and hold +0.100 ns,
electrical 19 of 19. With that extraction, ``make grade-clock-check`` gave
the table of section 4 and ``make grade-sram-read-report`` the excerpt
below. The surface reads are +0.195 and +0.083 ns, the snapshot reads +0.174
to +0.260 ns, and the tightest path out of a capture flop +0.156 ns (+0.109
in G9, since the surface capture flops are no longer late).

.. code-block:: text

   SRAM                                          A_CLK  Capture  Advance     Read     Into      Out
   u_snapshot_read.g_element[0].u_sram.u_macro   1.969    2.361    0.392    0.245    3.102    4.606
   u_snapshot_read.g_element[3].u_sram.u_macro   2.058    2.415    0.357    0.174    2.764    4.665
   u_snapshot_read.g_element[7].u_sram.u_macro   2.059    2.398    0.339    0.179    2.766    4.718
   u_surface_writer.g_bank[0].u_sram.u_macro     2.019    2.428    0.409    0.195    1.783    0.156
   u_surface_writer.g_bank[1].u_sram.u_macro     2.138    2.468    0.329    0.083    2.673    0.483

``make grade-critical-report`` on the same extraction gave the lanes' S and
D to accumulators +0.218 ns at worst (group 2), and the columns to the group
inputs +0.721 ns.

7. Release run over three levels
================================

``make signoff SIGNOFF_FLAGS=--release`` was started once, as one command,
at 04:21 in a clean clone of commit 728f603 with build/ a fresh link and the
locked limits beside the clone, so that the lock check compared them. It
did not end as one signed-off run, for two reasons of this work's making.

First, ``make grade-drc-extra THREADS=4`` ran beside it in the working
repository, and at 05:14 the kernel's out-of-memory killer stopped release
1.0's whole run after 27 minutes (the sign-off command's process held 10.4
GB, the extra DRC rules' runs about 13 GB). The extra rules were then
stopped at 05:45. Second, the grade's whole run failed its rebuilt check on
one item: the committed path report of the grade named, in its header, the
folder of the working extraction that its package was built from, where
the release run's package names the standard one (every figure in it was
equal). That run was stopped at 07:03, the clone's path report and manifest
were committed (commit 7fdc652), and the grade's whole run was started again
alone in the same clone on that commit, on the same build (no input of the
layout or the package changed).

.. table:: What the release run gave, by level

   ============  ======================================  ==================================================
   Level         Layout                                  Verdicts
   ============  ======================================  ==================================================
   Release 1.0   routed DEF 62e6044c..., byte-equal      whole run stopped by the out-of-memory kill; run
                                                         again alone with --release on commit 7fdc652:
                                                         SIGNOFF PASS, 31 passed; every project check passed
   Release 1.1   routed DEF e9b1e4ec..., byte-equal      SIGNOFF PASS, 32 passed (lock 2 of 2, record 16 of
                                                         16, frozen 10 of 10, goals 8 of 8); every project
                                                         check passed
   140 MHz       routed DEF 3d050cb5..., equal to the    whole run with --release, run again alone on
                 working build of G11                    commit 7fdc652: SIGNOFF PASS, 32 passed (lock 3 of
                                                         3, rebuilt 12 of 12, record 16 of 16, frozen 6 of
                                                         6); every project check passed
   ============  ======================================  ==================================================

Release 1.0's whole run had passed rebuilt, lock, design, size, bench (15 of
15), placement, antenna, grid, structure, crossings, coverage, equiv (6 of
6), macros, mutants, parasitics, electrical (19 of 19), slack (39 of 39),
corners, exceptions, clocks, constrained and sdc when it was stopped; gatesim,
routing, power, ir, rtl, lvs, drc and record had not ended. Its project
checks passed: routing reports empty, clock check (clk_core skew 0.392 ns,
insertion 2.145 ns at the slow corner), TopMetal2, paths, SRAM reads, scan
shift (32 chains, 770 cycles), four-state reset, reset structure, read
latency (9 cycles) and routed equivalence. Release 1.0 and 1.1 were last
signed off together by the release run at commit 84f3de6, and their routed
DEFs are byte-equal to that run's.

The extra DRC rules on the grade's GDS ran 1 hour 24 minutes before they
were stopped. Five of their six parts (extra1 to extra5) and the wells table
of the main rules ended with 0 markers; the front-end table, the back-end
table and the part extra0 (the 181 front-end rules, which took 2 hours 25
minutes on release 1.0's layout) had not ended. The grade's GDS has
therefore not been through the kit's whole deck.

The grade's whole run with --release (``signoff run
signoff/sarabande_df_140.toml -D grade=build/grade_140 --release``, the
command that ``make grade-signoff`` runs, 07:04 to 07:45, nothing else
running) ended as follows::

   PASS  frozen       6 of 6 items passed, 1024 s
   PASS  gatesim      24 of 24 items passed, 1697 s
   PASS  power        4 of 4 items passed, 1718 s
   PASS  ir           2 of 2 items passed, 2038 s
   PASS  lvs          11 of 11 items passed, 2325 s
   PASS  drc          3 of 3 items passed, 2427 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sarabande_df_140: 32 passed; not applicable: levels, faults

Its figures: bench and gatesim at 7.142 ns with FIGURE bearing_cycles
39361, setup +0.086 ns and hold +0.100 ns (slack 39 of 39), 122,880 cells
after synthesis, cell area 2,570,700 um2, workload power 228.5 mW (internal
182.2, switching 46.3, leakage 0.04; clock network 39.6, registers 93.6,
logic 33.9, SRAMs 61.5) over a workload of 1.44 ms, static IR drop 0.072%
on VDD (0.87 mV) and 0.058% on VSS. The record check held them to G9's
rows in runs/signoff.csv and passed, and the rows stayed G9's until section
10.

The grade's project checks ran in the same clone on the release run's
extraction of G11 (``make grade-CHECK``): routing and antenna reports empty,
clock check as in section 4 (clk_core skew 0.555 ns, insertion 2.524 ns),
TopMetal2 passed, path report (S and D to accumulators +0.218 ns), SRAM
read report as in section 6, scan shift passed (32 chains, 770 cycles),
four-state reset passed (11 outputs known), reset structure passed, read
latency 9 cycles, routed netlist EQUIVALENT to the patched RTL, and, on the
whole run's currents, the electromigration check passed (worst 0.240 of the
limit on Metal1, TopMetal1 0.0095, none over).

Release 1.0's whole run with --release was then run again alone in the same
clone on commit 7fdc652 (``signoff run signoff/sarabande_df.toml --release``,
07:47 to 08:21): SIGNOFF PASS sarabande_df, 31 passed (lock 3 of 3, rebuilt
12 of 12, record 16 of 16, gatesim 22 of 22, lvs 11 of 11, drc 3 of 3, ir),
not applicable frozen, levels and faults. ``make em-check`` on its currents
passed. Every level has therefore ended SIGNOFF PASS with --release on the
layouts of this clone, with every project check passed, but in three
commands, not in one ``make signoff``.

8. Release run as one command
=============================

``make signoff SIGNOFF_FLAGS=--release`` was run again as one command in a
clean clone of commit a7ac025, with build/ a fresh link and the locked
limits beside the clone (09:07 to 12:32, exit status 0). No other sign-off
run, CI or build ran beside it. The kit's extra DRC rules ran on the grade's
GDS in the working repository at the same time, with their out-of-memory
score raised to the maximum, so that the kernel would stop them and not the
release run if memory ran out (section 9). The release run rebuilt every
layout from its sources and ended with every level signed off.

.. table:: Release run of commit a7ac025, by level

   ============  ===================  ===========================================  ===============  ========
   Level         Routed DEF           Whole run with --release                     Setup, hold      Power
   ============  ===================  ===========================================  ===============  ========
   Release 1.0   62e6044c..., equal   SIGNOFF PASS, 31 passed (lock 3 of 3,        +0.521, +0.059   203.4 mW
                                      rebuilt 12 of 12, record 16 of 16)
   Release 1.1   e9b1e4ec..., equal   SIGNOFF PASS, 32 passed (lock 2 of 2,        +0.506, +0.060   203.5 mW
                                      frozen 10 of 10, goals 8 of 8, record 16
                                      of 16)
   140 MHz       3d050cb5..., equal   SIGNOFF PASS, 32 passed (lock 3 of 3,        +0.086, +0.100   228.5 mW
                                      rebuilt 12 of 12, frozen 6 of 6, record 16
                                      of 16)
   ============  ===================  ===========================================  ===============  ========

The slack figures are in ns, worst over modes and corners, and the power is
the workload's at the typical corner. The grade's whole run ended as
follows::

   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  lvs          11 of 11 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 2062 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sarabande_df_140: 32 passed; not applicable: levels, faults

Every project check of the three levels passed in the same command. For the
grade: routing and antenna reports empty, clock check (clk_core 1.969 to
2.524 ns, skew 0.555 ns at the slow corner; clk_cfg skew 0.067 ns),
TopMetal2 with no shape, path report (S and D to accumulators +0.218 ns),
SRAM reads (snapshot +0.174 to +0.260 ns, surface +0.195 and +0.083 ns, out
of the capture registers +0.156 ns and more), scan shift (32 chains, 770
cycles), four-state reset (11 outputs known), reset structure, read latency
(9 cycles), routed netlist EQUIVALENT to the patched RTL, and
electromigration (worst 0.240 of the limit on Metal1, TopMetal1 0.0095).
The figures are those of sections 4, 6 and 7, and the README's.

Memory came close to its end twice. At 10:55, during release 1.1's whole
run, 48,070 MiB were in use and 937 MiB available, and the kernel's
out-of-memory killer stopped the front-end part of the extra DRC rules
(section 9). During the grade's whole run, with the second try of the extra
rules beside it, use peaked at 46,162 MiB. The release run itself lost
nothing.

9. Extra DRC rules on the grade's GDS
=====================================

``make grade-drc-extra THREADS=3`` runs the DRC check alone on the grade's
GDS with the kit's extra rules on and ``patience = 24``, as for the other
levels (*DRC with the kit's extra rules*). The GDS was streamed in the
working repository from the routed DEF of G11 (3d050cb5...), equal to the
release run's.

The first try started at 09:16 beside the release run. At 10:55 the
kernel's out-of-memory killer stopped its part extra0 (the 181 front-end
rules, which run flat on one core) after 1 hour 39 minutes, and the rest
was stopped at 11:07. By then extra1, extra2, extra4 and extra5 had ended
with 0 markers. The second try started at 11:42 from the beginning.

The second try ran to the end (11:42 to 14:23) and passed with no marker::

   PASS  drc          3 of 3 items passed, 10036 s
         pass gds/wires: 0 shapes of the database are missing from the GDS
         pass gds/cells: 0 cells differ between the GDS and the database
         pass deck: ran 862 KLayout rules
         note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
         note: density was not checked

Its parts took the times below. The release run and then CI and the record
run of section 10 ran beside it, so the times are longer than on release
1.1's GDS.

.. table:: Parts of the DRC run on the grade's GDS

   =====================================  ============  =======
   Part                                   Time (s)      Markers
   =====================================  ============  =======
   Main rules, back end                   1,020         0
   Main rules, front end                  1,439         0
   Main rules, wells                      837           0
   Extra rules, front end (flat)          9,462         0
   Extra rules, other five parts          823 to 3,140  0
   =====================================  ============  =======

As on the other layouts, the SRAMs are the kit's black boxes and density
was not checked. No marker had to be fixed, and the grade's GDS has now
been through the kit's whole deck.

10. Record rows of G11
======================

The grade's record rows in runs/signoff.csv came from G9's whole run with
--record, and every later whole run of the grade, the release run's among
them, was held to them. After the release run, a whole run with --record
on its build (``signoff run signoff/sarabande_df_140.toml -D
grade=build/grade_140 --record``, 13:16 to 13:52, beside the second try of
the extra DRC rules) ended SIGNOFF PASS, 31 passed (record is not
applicable in a run that writes it), and renewed the rows. The changes were
small, as below.

.. table:: Record rows sarabande_df_140, G9 and G11

   ================  ==============  ==============
   Row               G9              G11
   ================  ==============  ==============
   setup_slack_ns    0.086438        0.085695
   hold_slack_ns     0.10163         0.100481
   power_mw          228.427         228.537
   cell_area_um2     2.57128e+06     2.57075e+06
   wire_length_um    9.1913e+06      9.23582e+06
   ================  ==============  ==============

The other rows, bench_bearing_cycles and synth_cells among them, did not
change.
