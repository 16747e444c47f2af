==========================================
sarabande-df release 1.0
==========================================

Release 1.0 is the signed-off flat macro ``sarabande_df`` of commit
79a5410, with the RTL frozen at commit c6d8876 and the layout of run R8
of the run table. The sign-off command's release run on a clean clone of
that commit ended with **SIGNOFF PASS** (*Release run on the layout of run
R8*).

1. Contents
===========

The release holds the design, its verification and its implementation, as
the repository keeps them at that commit. The hand-off package is built by
``make handoff`` and is described in the integration notes.

.. table:: Release contents

   ======================  ==================================================================
   Item                    Where
   ======================  ==================================================================
   RTL                     rtl/, one module per file, GROUPS = 4, frozen at commit c6d8876
   Specification           doc/plan.rst, doc/interface.rst, doc/design_review.rst
   Model and test cases    model/, tests/cases/
   Testbenches             tb/sarabande_df_tb.sv (11 runs), tb/frequency_group_tb.sv (3 runs)
   Constraints             sdc/func.sdc, sdc/shift.sdc; standalone copies for each mode and
                           corner in views/
   Flow                    Makefile, flow/, tools/ (synthesis, floorplan, grid, placement,
                           scan, clock trees, routing, timing ECO, GDS)
   ECO procedure           doc/eco.rst, eco/ (functional ECO on the routed layout)
   Hand-off views          views/ (LEF, Liberty and SDC for each mode and corner, path
                           report, pin table, manifest); GDS, netlist and SPEF built
   Integration notes       doc/integration.rst, doc/pin_table.rst
   Sign-off                signoff/, runs/
   ======================  ==================================================================

2. Figures
==========

The figures below come from the sign-off command's whole runs on the
layout of run R8 (*Release run on the layout of run R8*), unless the source
says otherwise. runs/signoff.csv holds the record that the release run was
compared with.

.. table:: Targets and release figures

   ======================================  =====================  ========================================  ==========================
   Target                                  Limit                  Measured                                  Source
   ======================================  =====================  ========================================  ==========================
   Start to last result word               40,000 cycles          39,361 cycles                             bench workload run
   Results bit-exact against the model     all runs               11 of 11 runs on RTL and both netlists    bench, gatesim
   Setup, func, slow corner                0 ns                   +0.521 ns                                 slack
   Setup, shift, slow corner               0 ns                   +11.342 ns                                slack
   Hold, func, fast corner                 0 ns                   +0.059 ns                                 slack
   Hold, shift, fast corner                0 ns                   +0.072 ns                                 slack
   Slew, capacitance, fanout               Liberty's limits       19 of 19 items met                        electrical
   Clock skew, clk_core, slow              0.6 ns                 0.392 ns                                  make clock-check
   Insertion delay, clk_core, slow         3.0 ns                 2.145 ns                                  make clock-check
   Cells                                   about 104,000          122,372 synthesised, 153,123 placed       size, placement
   Die                                     2.5:1, 5,702,000 um2   3,775.60 x 1,510.18 um, 5,701,836 um2     goals, placement
   Starting utilisation                    63%                    62.68%                                    floorplan report
   IR drop                                 3% per rail            0.064% (0.77 mV)                          ir
   Electromigration                        LEF DC limits          0.185 of the limit (Metal1)               make em-check
   LVS                                     clean                  278,235 instances, 0 faults               lvs
   DRC, main rules                         no marker              590 rules, 0 markers                      drc
   Routing and antennas                    no violation           0 and 0                                   routing, antenna
   Mutants, all and control                26 of 30, 14 of 20     28 of 30, 17 of 20                        mutants
   Coverage, lines and branches            90%                    99.2%, 98.7%                              coverage
   Workload power, func, typical           -                      203.4 mW                                  power
   ======================================  =====================  ========================================  ==========================

3. Skipped, waived and unmet
============================

Nothing is waived and signoff/pending is empty. The items below are left
out or were not met, each with its reason.

1. The whole sign-off runs leave the DRC deck's extra rules out (``[decks]
   extra_rules = false``), as the command's release run does for a block of
   over 10,000 cells. ``make drc-extra`` runs them alone: on the layout of run
   R3 they passed with no marker in 2 hours 33 minutes (862 rules), and on
   the final layout of run R8 in 2 hours 35 minutes, again with no marker (``runs/drc-extra.rst``).
2. Mutant survivors. Survivor 107 (group 3's total enable without the stall
   term) is caught by the frequency group testbench with a hand-applied
   mutant, but the mutant check builds that extra testbench on the
   unmutated group, so it still survives there; survivors 5 and 93 are read
   as unobservable at the ports (``runs/mutant-reading.rst``).
   Survivors 20 and 103, in the new reset masks, survived the release run
   (28 of 30, 17 of 20); the crossing run gained a check after it that
   catches both (29 of 30, 18 of 20 in CI's mutant check at commit bac701e).
3. The electromigration check uses the technology LEF's limits at 105 C,
   without derating to the slow corner's 125 C, for which the kit gives no
   figure. The worst segment uses 0.185 of its limit, which leaves room for
   the derating of 0.50 that Black's equation gives with an assumed
   activation energy and exponent. TopMetal1 is rated between the chip's
   TopMetal2 feeds at an assumed 150 um pitch, from the via currents of an
   IR analysis that feeds every strap along its length.
4. The routed equivalence holds scan_en and test_mode at 0, so it does not
   compare the scan and test-mode paths. The scan shift simulation exercises
   the shift path of every chain, and nothing compares the test-mode capture
   logic with the RTL.
5. Capture mode has no constraints or views, and the hand-off views carry no
   case analysis, reset bound or reset length. The integration notes
   (*sarabande-df integration notes*, sections 3.2 and 11) say what the
   chip's constraints must add.
6. The workload power is at the typical corner, from an activity without
   cell delays, so glitch power is left out.
7. The functional ECO procedure has been run on trial patches and on an
   empty one, but not on a real change of the design (``doc/eco.rst``).
8. The planned clock trunk of review row R10 did not lower the insertion
   delay; the builder's own upper levels are the trunk, and the record gives
   the comparison (``runs/clock-structure.rst``).

4. Manifest
===========

The package of the release carries the checksums below
(``sarabande_df_manifest.txt``). It was built by ``make handoff`` in the
clean clone at commit 09fc321, before the whole runs; commit 79a5410 only
renewed the sign-off record, so the package is that of the release. The
GDS, the netlist and the SPEF files are built, not committed.

.. code-block:: text

   Commit      09fc321c726129f2928b515ea3ccee41253946d7 (clean work tree)
   Layout      build/layout/final.odb
   Parasitics  build/signoff/extraction/parasitics
   
   File                               Bytes  SHA-256
   ---------------------------  -----------  ----------------------------------------------------------------
   sarabande_df.gds               178215372  9debfbecf70e2fe0429c7cc5721c9f13de7e3d5c391108a90185f932703ecaa2
   sarabande_df.lef                  298142  29b7362e372a3001a6f5eabe28480b085abef461bd548b96458f57bf1adc7c5b
   sarabande_df.v                  22224420  60f22535547f8c288df970af74b7f55b4569bb2578ff9a21e4b56e2a519f98fe
   sarabande_df_fast.spef         178137337  46e1d0b960cd185c9f088c26a6f64dc40193c7d45204abd80e77b1d95c409ced
   sarabande_df_func_fast.lib       1424898  937cadacea7aba0d0cc061db0f17e3c63b13229e3e348b031a17aa06e90633b2
   sarabande_df_func_fast.sdc          5951  1e043680af19dba520e02f91e511e80e61ff38fefce27543efe4817b505bc096
   sarabande_df_func_slow.lib       1425526  ccca858d928bf3c833ed9224bfda5343fac401ccd9ad8f49898a5a1ae663970a
   sarabande_df_func_slow.sdc          5789  d795a76ee31eca72a72335d8a51e9181b292a58443304ca9e8cd4e9f1de10bdd
   sarabande_df_paths.rpt              3385  f46da2bc870839fceb720c933e40ae8ccc04d10f876c5ddd23b97a6a4455e03d
   sarabande_df_pins.csv              24247  a74b57d6abe1109b455465e1efaa9d471d852f42936fd6bd0a7bbad1f60de5e6
   sarabande_df_sdc_check.rpt           801  bd7d5f02fb61e7b4c3b6778d1cc04bb4b8c4f7bae8502c8cb3d7950a4cb13f88
   sarabande_df_shift_fast.lib       341772  8fc10f46aa8bec1011096f8bfb08cfce8b6f4569b2a7785e36f63d48a526b7e5
   sarabande_df_shift_fast.sdc         5519  e5332329928000b185b22c0dd21766813cce2503e8a55de80d75de1c8240b5f0
   sarabande_df_shift_slow.lib       339659  992664b5a1f150a2864aa2109312c0bd7d8d9af98fcd2e8b5258452f92f32aa5
   sarabande_df_shift_slow.sdc         5391  8d028cb350b0ecdb17e222ea4d3f061f1a57eb42abe7076c28cd5b61b20a91e3
   sarabande_df_slow.spef         178137337  ed6ff7c79104243950cd4b407c5d7787ecf7db2984f6f0c297c2c675af7c72ce
