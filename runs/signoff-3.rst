==========================================
Sign-off runs on the layout of run R3
==========================================

The layout of run R3 was built from a clean build folder by ``make gds`` at
commit e6487cb (8 threads): synthesis to GDS in 2 minutes 46 seconds, with
global routing overflow of 5,498 tracks resolved by the detailed router,
0 router violations and 0 antenna violations. Its sign-off figures equal
those of run R2 to the last digit, since the flow did not change between
the two.

1. Third whole run
==================

The third whole run (sign-off command 1.6d, 8 cores, ``--record``) took
43 minutes. Its verdict lines:

.. code-block:: text

   PASS  lock, design, size, bench, placement, antenna, grid, structure,
         coverage, crossings, parasitics, equiv, macros, corners,
         exceptions, constrained, clocks, sdc, power, gatesim, routing,
         mutants, ir, rtl, goals
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  lvs          11 of 12 items passed
           pass opens: 0 opens
           pass shorts: 0 shorts
           pass ports: 0 port faults
           pass top/sarabande_df: compared 277104 instances, 154533 nets and 438 ports
           fail pending/*: nothing fails under the pending row sarabande_df:lvs: remove the row
   FAIL  drc          3 of 4 items passed
           pass deck: ran 590 KLayout rules
           fail pending/*: nothing fails under the pending row sarabande_df:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   SIGNOFF FAIL sarabande_df (not signed off): 27 passed; failed: drc, lvs

LVS and DRC found nothing. Both failed only because the pending list still
held their rows, which the command reads when the run starts. The rows were
removed (commit e377a85), and the fourth run below repeats the whole run on
the same layout.

The LVS error of the second run (an AttributeError while a cell master was
read from the GDS) did not recur. A run of the LVS check alone with the
sign-off command 1.6d on the second run's layout passed the point where the
error had occurred, and this run's LVS compared every instance. The error
is taken as fixed in the command; no change to the layout or the GDS writer
was made for it.

The DRC deck ran its main rules, 590 of them, in 23 minutes. The kit's extra
rules are left out (``[decks] extra_rules = false``), as the command's
release run does for a block of over 10,000 cells. On the first routed
layout they had run for over an hour on one core without a verdict.

Slack, from the run's own lines:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.47053 ns, res_ready to u_engine.u_result_stream.res_data[0]$_DFFE_PP0P_/D
   pass hold/func/fast_1p32V_m40C: 0.057357 ns, u_engine.u_capture.sample_data[177]$_DFF_P_/Q
        to u_engine.u_snapshot_read.g_element[7].u_sram.u_macro/A_DIN[33]
   pass setup/shift/slow_1p08V_125C: 13.688 ns, rst_cfg_n to u_engine.u_sequencer.low_i[19]$_DFFE_PP_/D

.. table:: Main figures of the third run

   ===========================  ==================
   Figure                       Value
   ===========================  ==================
   Synthesised cells            122,676
   Placed cells (no fill)       153,659
   Registers                    20,528
   Cell area                    2,578,865 um2
   Utilisation                  73.8%
   Wire length                  9,887,588 um
   Vias                         1,180,944
   Power (workload)             207.9 mW
   IR drop                      0.7 mV (0.06%)
   Clock latency                2.194 ns
   Clock skew (sign-off)        0.244 ns
   ===========================  ==================

2. Project checks on the same layout
====================================

The project's own checks were run one by one on the layout of run R3 after
the third whole run, as ``make signoff`` runs them after its whole run:

.. table:: Project checks

   ====================  ======  ================================================================
   Check                 Result  Figures
   ====================  ======  ================================================================
   route-check           pass    0 router violations, 0 antenna violations
   clock-check           pass    clk_core skew 0.404 ns, insertion 2.035 to 2.439 ns (slow);
                                 clk_cfg 0.065 ns, 2.266 to 2.331 ns; fast corner within both
   tm2-check             pass    0 shapes on TopMetal2
   critical-report       done    every stall and broadcast path set met at both corners
   scan-check            pass    32 chains of the routed netlist shifted, 770 cycles
   reset-check           pass    11 control outputs known within 514 clk_core cycles of reset
   equivalence-routed    pass    routed netlist equal to the RTL, scan_en and test_mode at 0
   em-check              pass    1,584,047 segments, worst 0.207 of the limit (Metal1)
   handoff               done    GDS, LEF, netlist, two SPEF and two Liberty views written
   ====================  ======  ================================================================

The clock check and the path report read the third run's extracted
parasitics. With a skew limit of 0.2 ns the clock check failed on clk_core
at both corners, as it must. The electromigration check failed, as it must,
on a copy of the VDD current file whose Via2 element at (1301.34, 842.94) um
carried 4.5 mA against 4.0 mA allowed for its 10 cuts. It uses the
technology LEF's limits without temperature derating, since the kit gives
them at 105 C and no derating to the slow corner's 125 C. No TopMetal1
segment carries current, because the sign-off IR analysis feeds every
TopMetal1 strap, so that layer is not checked in effect.

The stall and broadcast paths at the slow corner (setup and hold, ns):

.. code-block:: text

   Path                                      Starts   Ends      Slow      Slow      Fast      Fast
                                                           setup      hold     setup      hold
   stall_early to stall copies                   1      5     5.667     1.257     6.860     0.424
   g_group[3].u_group S/D to accumulators       30   1408     0.634     0.701     4.790     0.243
   columns to g_group[2].u_group inputs         96     24     2.369     1.320     5.599     0.491

The timing views give a minimum clk_core period of 7.343 ns at the slow
corner and 3.097 ns at the fast one, and a clock-to-output of res_data[32]
of 3.23 to 4.50 ns (slow) and 1.37 to 1.89 ns (fast) over the load table.

3. Fourth whole run
===================

The fourth whole run (sign-off command 1.6d, 8 cores, with the empty
pending list of commit e377a85 and the layout of run R3 unchanged) took
40 minutes and signed the block off:

.. code-block:: text

   PASS  lock, design, bench, size, placement, antenna, structure, coverage,
         grid, crossings, equiv, parasitics, electrical, corners, slack,
         macros, exceptions, constrained, clocks, sdc, power, lvs, routing,
         drc, gatesim, ir, mutants, rtl, goals
   PASS  record       16 of 16 items passed
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS sarabande_df: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the third run's (setup +0.471 ns, hold +0.057 ns, 29 of
30 and 18 of 20 mutants caught, 207.9 mW), and the record check compared
them with runs/signoff.csv. The project checks of section 2 were run again
on this run's extraction and current files afterwards, with the same
results.
