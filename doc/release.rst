==========================================
sarabande-df releases
==========================================

Release 1.1 is the current release of the flat macro ``sarabande_df``. It is
release 1.0 with one functional change, STATUS[11] FILLED and IRQ_ENABLE[3],
made as an ECO on the routed layout of release 1.0. Release 1.0 stays
buildable from the same commit: ``make gds`` rebuilds its routed DEF byte
for byte, and ``make eco-functional ECO_PATCH=eco/filled.patch`` builds
release 1.1 from it.

Release 1.2 adds the 140 MHz speed grade ``sarabande_df_140`` (section 0),
a second macro with release 1.1's function, pins and outline. The release
run over all three levels ended with every level signed off. Releases 1.1
and 1.2 also carry ``eco/stall_reset.patch``, which make applies after
``eco/filled.patch``: the frequency group's stall assertions end at the
group's reset, and the bench gains run stall_reset. It changes no netlist
and no layout, and both levels were signed off again with it (*Stall
assertions across an engine reset*). Release 1.0's frozen RTL keeps the
old assertions, which stop a simulation when an engine reset lands in a
pass-end stall after a completed search. Release 1.3,
the low-power derivative ``sarabande_df_lp``, is in progress and not signed
off (section 3).

0. Release 1.2
==============

Release 1.2 adds a speed grade of the same macro: release 1.1's function
built anew at clk_core 7.142 ns and clk_cfg 14.284 ns, in release 1.1's
outline and pins (*sarabande-df plan*, section 9). ``make grade-gds`` builds
its layout in build/grade_140, ``make grade-handoff`` its package and
``make grade-views`` copies the small views into views/grade_140/. Releases
1.0 and 1.1 are unchanged: their routed DEFs rebuilt byte-equal
(62e6044c... and e9b1e4ec...) after every flow change of the grade, last in
the release run of commit a7ac025.

.. table:: Release 1.2 additions

   ======================  ==================================================================
   Item                    Where
   ======================  ==================================================================
   Build settings          flow/grade_140.tcl, flow/grade_sdc.py, flow/patched_design.py,
                           the Makefile's grade-TARGET rules
   SRAM read design        flow/scan_swap.tcl (capture twins), flow/clock_tree.tcl (SRAM
                           clock advance), plan section 9
   Closure                 flow/eco_extracted.tcl (ECO rounds on the sign-off extraction),
                           flow/pins.tcl (pins from release 1.1's table)
   Checks                  make read-latency, make sram-read-report
   Sign-off                signoff/sarabande_df_140.toml, runs/signoff.csv rows
                           sarabande_df_140 (whole run with --record on G11)
   Record                  runs/grade-140.rst, runs/grade-140.png (G11), run table rows G1
                           to G11
   Hand-off views          views/grade_140/ (make grade-handoff, layout of run G11, manifest
                           from the release run's clean clone of a7ac025)
   Integration notes       doc/integration.rst sections 1.2 and 7
   Review                  doc/design_review.rst rows G1 to G5
   ======================  ==================================================================

The grade's layout is run G11 (code of commit 2337282).
``make signoff SIGNOFF_FLAGS=--release`` was run once, as one command, in a
clean clone of commit a7ac025 with the locked limits compared. It rebuilt
the three routed DEFs equal to the working builds (release 1.0 62e6044c...,
release 1.1 e9b1e4ec..., the grade 3d050cb5...) and ended with **SIGNOFF
PASS** on each level (31, 32 and 32 checks passed, lock, rebuilt, record,
frozen and goals among them), with every project check passed, in 3 hours
25 minutes (*Speed grade 140 MHz: SRAM read and closure*, section 8). The
clk_core skew of the grade is 0.555 ns against 0.6 ns, and the kit's extra
DRC rules found no marker on its GDS (*DRC with the kit's extra rules*,
section 4).

The grade's sources now also carry ``eco/stall_reset.patch``. Its synthesis
netlist came out byte-equal, and its layout, rebuilt from the floorplan on
because the design file lists the new bench run, came out equal to G11's
routed DEF (3d050cb5...), with the synthesised and routed netlists proved
equal to the patched RTL. ``make grade-signoff SIGNOFF_FLAGS=--release`` on
the working build of commit 2e597ef, with the locked limits compared, ended
with **SIGNOFF PASS** (32 passed: lock 3 of 3, rebuilt 12 of 12, bench 16
of 16, gatesim 24 of 24, frozen 6 of 6, record 16 of 16), and every project
check passed (*Stall assertions across an engine reset*). The figures below
are those of this run and equal those of the release run of a7ac025.

.. table:: Targets and 140 MHz grade figures (G11)

   ======================================  =====================  ========================================  ==========================
   Target                                  Limit                  Measured                                  Source
   ======================================  =====================  ========================================  ==========================
   Start to last result word               40,000 cycles          39,361 cycles at 7.142 ns                 bench workload run
   Results bit-exact against the model     all runs               16 of 16 bench items, gatesim 24 of 24    bench, gatesim
   Setup, slow corner                      0 ns                   +0.086 ns                                 slack
   Hold, fast corner                       0 ns                   +0.100 ns                                 slack
   Slew, capacitance, fanout               Liberty's limits       19 of 19 items met                        electrical
   Clock skew, clk_core, slow              0.6 ns                 0.555 ns                                  make grade-clock-check
   Insertion delay, clk_core, slow         3.0 ns                 2.524 ns                                  make grade-clock-check
   Pins, pin order, outline                release 1.1's          unchanged                                 frozen (6 of 6)
   IR drop                                 3% per rail            0.072% (0.87 mV)                          ir
   Electromigration                        LEF DC limits          0.240 of the limit (Metal1)               make grade-em-check
   LVS                                     clean                  11 of 11 items                            lvs
   DRC, main rules                         no marker              3 of 3 items, 0 markers                   drc
   DRC, extra rules                        no marker              862 rules, 0 markers                      make grade-drc-extra
   Routing and antennas                    no violation           0 and 0                                   routing, antenna
   SRAM read, worst                        0 ns                   +0.083 ns (surface bank 1)                make grade-sram-read-report
   Snapshot read latency                   9 cycles               9 cycles                                  make grade-read-latency
   Workload power, func, typical           -                      228.5 mW at 140 MHz (203.5 mW in 1.1)     power
   ======================================  =====================  ========================================  ==========================

Open items of release 1.2 are listed below. Nothing is waived, and
signoff/pending holds no row of the grade.

1. The clk_core skew of the grade leaves 45 ps to the limit, and its
   tightest SRAM read +0.083 ns.
2. The grade's record rows in runs/signoff.csv come from a whole run with
   --record on G11 (*Speed grade 140 MHz: SRAM read and closure*, section
   10), and the run on commit 2e597ef matched them (record 16 of 16).
3. The items of release 1.1 (section 1.3) hold for the grade too, since its
   function and bench are release 1.1's.

0.1 Manifest
------------

The grade's package carries the checksums below
(``views/grade_140/sarabande_df_manifest.txt``), from ``make grade-signoff``
on the working build of commit 2e597ef. The GDS carries no dates, and the
SPEF checksums change with the dates in their headers from build to build.

.. code-block:: text

   Commit      2e597ef19d24fa6957860f967ff0ade244fa0fc1 (clean work tree)
   Layout      build/grade_140/layout/final.odb
   Parasitics  build/grade_140/signoff/extraction/parasitics
   
   File                               Bytes  SHA-256
   ---------------------------  -----------  ----------------------------------------------------------------
   sarabande_df.gds               178542654  aabd16ad48cd7ca9477c4917a9415d5ccf69d41ee992a928520c6e138c53f802
   sarabande_df.lef                  299246  d72445b6a16f805073fe4f7b9ee060ae4f50cbbb9f9d81ea714c178ca1e4205b
   sarabande_df.v                  22229969  6242c493cffbf40a1716fd7e61e5bf30801ad39f1d11c78bec949403f1394cd1
   sarabande_df_fast.spef         178235708  cd40fdb791af528d00d079442d278e853d685088a4fadd1d4c36f32d46cf2500
   sarabande_df_func_fast.lib       1432458  689b298df3c1c109953c075c331390b9e4f3c086a0efa462efc1d68b571f210e
   sarabande_df_func_fast.sdc          6156  9dd17788708dc80ac3ff72ca14cd8acebbf36779e1cade3a2563978c5e36159f
   sarabande_df_func_slow.lib       1430287  5b41983bcc627742400ffe66c90ccdbbfc183b4c0281ae14cbc46f94c1c810fc
   sarabande_df_func_slow.sdc          6036  ed260ccb2084d59a29097e093ddb5a8436ac9a67ec05b667e85972d088308994
   sarabande_df_paths.rpt              3428  77c3ae93bd0117a7e4c3fe531464d4da87b67fb89aeabcf6c40a60afe0949eb7
   sarabande_df_pins.csv              24247  a74b57d6abe1109b455465e1efaa9d471d852f42936fd6bd0a7bbad1f60de5e6
   sarabande_df_sdc_check.rpt           801  a9fc6f82e49e4e729e03f5472ac2b742b34bcb178d08ee5beda82cb0334f35e6
   sarabande_df_shift_fast.lib       341278  3979d3d5e6de0dab85adaf618801441f48fff06ec3507dfef62ee098912deb31
   sarabande_df_shift_fast.sdc         5455  2ed9e931de337387160ecc7615299b12b071bf6919040d137a57f3a34fedf86e
   sarabande_df_shift_slow.lib       337949  313a1e465eeb85cc6dfd889e0d3f68f5d7667f5dc5f8479779dc068491385ef7
   sarabande_df_shift_slow.sdc         5359  f82e5809f31f0a5c13fdcb32fbf127a6198ba68aa81663407477a1c07d127527
   sarabande_df_slow.spef         178235708  00629440f6bc0ef70419a0a1fffa9e45e81841e7f0031b2934c20c980b788969
   
   Files that carry the date of their writing:
     sarabande_df_fast.spef (SPEF *DATE)
     sarabande_df_slow.spef (SPEF *DATE)

1. Release 1.1
==============

Release 1.1 is the layout of run R8 with the FILLED ECO (row E1 of the run
table). Its layout has not changed since commit 3d97ada, whose release run
of the ECO level ended with **SIGNOFF PASS** (*Sign-off of release 1.1*).
``make signoff SIGNOFF_FLAGS=--release`` was then run as one command on a
clean clone of commit 84f3de6, with the locked limits compared: it rebuilt
both layouts byte-equal and ended with **SIGNOFF PASS** on release 1.0 (31
passed) and on release 1.1 (32 passed, record 16 of 16 equal, frozen 10 of
10, goals 8 of 8), with every project check passed (*make signoff over both
levels*). The kit's extra DRC rules found no marker on its GDS (*DRC with
the kit's extra rules*, section 3).

Its sources now also carry ``eco/stall_reset.patch`` (commit ff0347e). The
ECO rebuilt the same synthesis netlist, edits, ECO netlist and routed DEF
(e9b1e4ec...), both proved equal to the patched RTL, and ``make eco-release
ECO_PATCH=eco/filled.patch SIGNOFF_FLAGS=--release`` on the working build
of commit 2e597ef, with the locked limits compared, ended with **SIGNOFF
PASS** (32 passed: lock 2 of 2, rebuilt 12 of 12, bench 16 of 16, gatesim
24 of 24, frozen 10 of 10, goals 8 of 8, record 16 of 16) and ECO CHECKS
PASSED (*Stall assertions across an engine reset*). The figures of section
1.2 are those of this run and equal the earlier ones.

1.1 Contents
------------

Release 1.1 holds everything of release 1.0 (section 2.1) and the items
below.

.. table:: Release 1.1 additions

   ======================  ==================================================================
   Item                    Where
   ======================  ==================================================================
   Change                  eco/filled.patch: RTL (register file), model, bench run filled,
                           model checks, existing runs following release 1.1
   Assertion mend          eco/stall_reset.patch: stall assertions of the frequency group
                           disabled in the group's reset, bench run stall_reset
   Specification           doc/interface.rst (marked release 1.1), doc/design_review.rst
                           rows E1 to E18
   ECO procedure           doc/eco.rst, flow/functional_eco.tcl, flow/eco_edits.tcl,
                           flow/eco_gates.py, flow/eco_compare.py, flow/eco_netlist.tcl
   Sign-off                signoff/sarabande_df_filled.toml, runs/signoff.csv rows
                           sarabande_df-filled, runs/signoff-filled.rst
   Record                  runs/eco-filled.rst, runs/eco-filled.png
   Hand-off views          views/filled/ (built by make eco-handoff)
   Integration notes       doc/integration.rst, for release 1.1
   ======================  ==================================================================

1.2 Figures
-----------

The figures below come from the ECO level's whole run with --release on
commit 2e597ef and its project checks, unless the source says otherwise.

.. table:: Targets and release 1.1 figures

   ======================================  =====================  ========================================  ==========================
   Target                                  Limit                  Measured                                  Source
   ======================================  =====================  ========================================  ==========================
   Start to last result word               40,000 cycles          39,361 cycles                             bench workload run
   Results bit-exact against the model     all runs               12 of 12 entries on RTL, both netlists    bench, gatesim
   Setup, func, slow corner                0 ns                   +0.506 ns                                 slack
   Setup, shift, slow corner               0 ns                   +11.170 ns                                slack
   Hold, func, fast corner                 0 ns                   +0.0595 ns                                slack
   Hold, shift, fast corner                0 ns                   +0.0735 ns                                slack
   Slew, capacitance, fanout               Liberty's limits       19 of 19 items met                        electrical
   Clock skew, clk_core, slow              0.6 ns                 0.410 ns                                  make eco-clock-check
   Insertion delay, clk_core, slow         3.0 ns                 2.162 ns                                  make eco-clock-check
   Cells added, removed, moved             1%, 1%, 0              1,148, 256, 0 of 153,123                  frozen, goals
   Nets rerouted                           3%                     3,636 of 153,995                          frozen, goals
   Setup against release 1.0               within 0.157 ns        0.015 ns lower                            goals
   Die                                     2.5:1, 5,702,000 um2   3,775.60 x 1,510.18 um, 5,701,836 um2     goals, frozen
   IR drop                                 3% per rail            0.064% (0.77 mV)                          ir
   Electromigration                        LEF DC limits          0.1845 of the limit (Metal1)              make eco-em-check
   LVS                                     clean                  278,482 instances, 0 faults               lvs
   DRC, main rules                         no marker              590 rules, 0 markers                      drc
   DRC, main and extra rules               no marker              862 rules, 0 markers                      make eco-drc-extra
   Routing and antennas                    no violation           0 and 0                                   routing, antenna
   Mutants, all and control                26 of 30, 14 of 20     29 of 30, 18 of 20                        mutants
   Coverage, lines and branches            90%                    99.2%, 98.7%                              coverage
   Workload power, func, typical           -                      203.5 mW                                  power
   ======================================  =====================  ========================================  ==========================

1.3 Skipped, waived and unmet
-----------------------------

Nothing is waived, and signoff/pending holds no row of release 1.1. The
items of release 1.0 (section 2.3) still hold, but for item 7, since the
ECO procedure has now run on a real change. The items below are new.

1. The ECO's sign-off compares the layout with the ECO netlist, not with a
   resynthesis of the patched RTL, whose rebuilt multiplier left 22
   registers undecided. The ECO netlist and the routed netlist are each
   proved equal to the patched RTL, and the rtl check passed.
2. 23 compare points that the checker left open were taken as unchanged on
   random patterns; the routed proof decided them.
3. The ECO copied 839 gates and added 495 repair cells for a change of a few
   gates, since frozen nets are reused only where their structure matches.
4. The bench predicts FILLED from its ports in every run, but it does not
   charge a rise of irq to FILLED while IRQ_ENABLE[2:0] may be set, since
   it does not predict DONE, REFUSED and NOT_READY, and it takes FULL to
   rise two clk_core edges after the 1,024th sample set, a delay that the
   interface document does not state (*FILLED monitor and runs of the ECO
   bench*, section 5).
5. Runs power_up, filled, fill_in_cfg_reset, meeting and stall_reset share
   the twelfth entry of the run list, since the sign-off command takes
   twelve runs at most, so run filled starts after run power_up. The
   bench's runs took 57.5 s together alone and 77 s in the whole run, over
   the 40 s that the sign-off command asks for; stall_reset's sweep of 20
   reset offsets, each with a whole search, takes 20.7 s of it, and a sweep
   of one offset for each engine edge in the stall still took 43.8 s.
6. rst_core_n reaches the engine through the clk_cfg synchroniser, so the
   engine's reset lands on every other clk_core edge of the pass-end stall
   (edges 2,223 to 2,241 after the START handshake), not on the edges
   between.

1.4 Manifest
------------

The package of release 1.1 carries the checksums below
(``views/filled/sarabande_df_manifest.txt``), from ``make eco-release`` on
the working build of commit 2e597ef. The GDS carries no dates, and the SPEF
checksums change with the dates in their headers from build to build.

.. code-block:: text

   Commit      2e597ef19d24fa6957860f967ff0ade244fa0fc1 (clean work tree)
   Layout      build/eco/filled/layout/final.odb
   Parasitics  build/eco/filled/signoff/extraction/parasitics
   
   File                               Bytes  SHA-256
   ---------------------------  -----------  ----------------------------------------------------------------
   sarabande_df.gds               181449242  bbc2e77a40e99ffc93fc321f3bf0f6f3e86f7e1b26cd4bd5360495d322c8a2a6
   sarabande_df.lef                  298142  29b7362e372a3001a6f5eabe28480b085abef461bd548b96458f57bf1adc7c5b
   sarabande_df.v                  22311476  071fa643cc6e1a8c0a4ed660729e89172961227ee5a36ed592254cffc0a15361
   sarabande_df_fast.spef         181848251  9ace874eb3535a12469ad41937fe7fe38d0411b58d0f551e693c656f86b432d4
   sarabande_df_func_fast.lib       1424089  c90abfbc871b72c84ea1f71b33dea44ec0964f979151f30ca4b5968623e8d2c1
   sarabande_df_func_fast.sdc          5831  5c84fb1e36181a7c4f548f7c3aa2578bea280941ea3201bd9ec21fb8d6c42875
   sarabande_df_func_slow.lib       1426279  1ad789bbcd084463b4506451de51d220f736949e69329a28e38e961d8b511463
   sarabande_df_func_slow.sdc          5761  13b6bff126b8e7243ba5b38c32c8ebb79ceca1e02e64f2f0f781a8edacfa8770
   sarabande_df_paths.rpt              3407  43c16d0261b780feaab31b128b1a69267ceb06e7b695fef9f9893b3d5739c0f7
   sarabande_df_pins.csv              24247  a74b57d6abe1109b455465e1efaa9d471d852f42936fd6bd0a7bbad1f60de5e6
   sarabande_df_sdc_check.rpt           801  54ef03eb1be070fe3756d7da97dfe1b23af9a91fd74cf2fc74a186f637346235
   sarabande_df_shift_fast.lib       341808  839aabb9a59c024a8e2f4ff44fdc37a8bf3d44fa91bb7150d588a821864a8039
   sarabande_df_shift_fast.sdc         5423  71310c2457ea3e2840383d22c7088c85ba9e6c910d188ab6d9bd69a96448f5e9
   sarabande_df_shift_slow.lib       339774  bb26e93d8509280b7f90de0f831593ecfcc9cd06512f59a2e99548d39ff61fec
   sarabande_df_shift_slow.sdc         5367  001d35d20703b919b69ba22e0c5c1bfbd9530ac4d4f2734dd1c64782c416633c
   sarabande_df_slow.spef         181848251  7e202e43f6f9715917155d1392c9e3b39ff005af5d665a391b3f4eb2daf2d66b
   
   Files that carry the date of their writing:
     sarabande_df_fast.spef (SPEF *DATE)
     sarabande_df_slow.spef (SPEF *DATE)

2. Release 1.0
==============

Release 1.0 is the signed-off flat macro ``sarabande_df`` of commit
79a5410, with the RTL frozen at commit c6d8876 and the layout of run R8
of the run table. The sign-off command's release run on a clean clone of
that commit ended with **SIGNOFF PASS** (*Release run on the layout of run
R8*).

2.1 Contents
------------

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

2.2 Figures
-----------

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
   DRC, main and extra rules               no marker              862 rules, 0 markers                      make eco-drc-extra
   Routing and antennas                    no violation           0 and 0                                   routing, antenna
   Mutants, all and control                26 of 30, 14 of 20     28 of 30, 17 of 20                        mutants
   Coverage, lines and branches            90%                    99.2%, 98.7%                              coverage
   Workload power, func, typical           -                      203.4 mW                                  power
   ======================================  =====================  ========================================  ==========================

2.3 Skipped, waived and unmet
-----------------------------

Nothing is waived, and signoff/pending holds no row of release 1.0. The
items below are left out or were not met, each with its reason.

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

2.4 Manifest
------------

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

3. Release 1.3 (in progress)
============================

Release 1.3 adds a low-power derivative of release 1.1 (level
``sarabande_df_lp``): release 1.1's function at 127.5 MHz in release 1.1's
outline and pins, with the RTL changes of ``eco/lowpower.patch``, which make
applies after ``eco/filled.patch`` to a copy of the sources, and 144
clusters of spare cells. ``make grade-gds GRADE=lp`` builds its layout in
build/grade_lp at 7 threads, ``make grade-handoff GRADE=lp`` its package and
``make grade-views GRADE=lp`` copies the small views into views/grade_lp/.
It is not signed off: the release run has not been made, and the items
below are open.

.. table:: Release 1.3 additions

   ======================  ==================================================================
   Item                    Where
   ======================  ==================================================================
   RTL power changes       eco/lowpower.patch (snapshot reads, clock gates, power-intent
                           assertions); record *Workload power*
   Build settings          flow/grade_lp.tcl; the Makefile's GRADE_*_lp variables
   Spare cells             flow/spares.tcl, flow/check_spares.tcl (make spare-check), ECO
                           notes section 8, integration notes section 1.4
   Sign-off                signoff/sarabande_df_lp.toml with the locked limits;
                           runs/signoff.csv rows sarabande_df_lp
   Record                  runs/lowpower.rst, runs/power.rst, runs/lowpower-spares.png, run
                           table rows L1 to L19
   Hand-off views          views/grade_lp/ (layout of run L19)
   Integration notes       doc/integration.rst sections 1.3, 1.4 and 6
   Review                  doc/design_review.rst rows L1 to L7
   ======================  ==================================================================

The figures below come from the whole sign-off run with ``--record`` on the
layout of run L19 (code of commit c324b08) and the project's checks on it
with that run's extraction.

.. table:: Targets and derivative figures (L19)

   ======================================  =====================  ========================================  ==========================
   Target                                  Limit                  Measured                                  Source
   ======================================  =====================  ========================================  ==========================
   Start to last result word               40,000 cycles          39,361 cycles, as release 1.1             bench workload run
   Results bit-exact against the model     all runs               16 of 16 bench items, gatesim 24 of 24    bench, gatesim
   Setup, slow corner                      0 ns                   +0.220 ns                                 slack
   Hold, fast corner                       0 ns                   +0.094 ns                                 slack
   Slew, capacitance, fanout               Liberty's limits       15 of 19 items met: 3 surface SRAM        electrical
                                                                  inputs over 0.595 ns (0.848 ns)
   Clock skew, clk_core, slow              0.6 ns                 0.952 ns                                  make grade-clock-check
   Insertion delay, slow                   3.0 ns                 clk_core 3.472 ns, clk_cfg 3.113 ns       make grade-clock-check
   Pins, pin order, outline                release 1.1's          unchanged                                 frozen (6 of 6)
   IR drop                                 3% per rail            0.066% (0.79 mV)                          ir
   Electromigration                        LEF DC limits          0.216 of the limit (Metal1)               make grade-em-check
   LVS                                     clean                  11 of 11 items                            lvs
   DRC, main rules                         no marker              3 of 3 items, 0 markers                   drc
   DRC, extra rules                        no marker              not run                                   -
   Routing and antennas                    no violation           0 and 0                                   routing, antenna
   Workload power, func, typical           173.0 mW               128.4 mW (203.5 mW in 1.1)                power, goals
   Spare cells                             -                      144 clusters, 4,464 cells                 make spare-check
   ======================================  =====================  ========================================  ==========================

Open items of release 1.3:

1. Not signed off. The whole run failed rtl (the phase estimator's values
   array reads in the sign-off RTL reader as a memory of four write clocks),
   electrical (three surface SRAM inputs over their slew limit) and, in its
   side build folder only, frozen; the project's clock check misses the
   skew and insertion delay limits at the slow corner. signoff/pending lists
   the first two and the clock check (*Low-power derivative: layout runs*,
   sections 6 and 7).
2. The release run with ``--release`` over all four levels and the kit's
   extra DRC rules on the derivative's GDS have not been run. CI with the
   derivative's lane passed alone in 48 minutes 23 seconds on commit
   807cbe2, with the derivative's routed and clock steps as its two listed
   misses (README).
3. Avoidable power left: lanes idle in phase passes (about 4.4 mW), small
   holding register groups (about 10 mW), the spare flops' clocks (3.6 mW)
   (*Workload power*, section 3.4).
4. Mutant survivors 9 and 100 are new draws of the derivative's RTL, beside
   release 1.1's 5, 93 and 107; the locked bench gains no test.
5. The items of release 1.1 (section 1.3) hold for the derivative too,
   since its function and bench are release 1.1's.

3.1 Manifest
------------

The derivative's package carries the checksums below
(``views/grade_lp/sarabande_df_manifest.txt``). Its GDS is written without
dates, so its checksum repeats from build to build. The two SPEF files carry
the date of the sign-off extraction that wrote them.

.. code-block:: text

   # Generated by make handoff. Do not edit.

   Commit      7f74db8cb4214f4b195b0c6c600640fc03aae326 (work tree with 3 uncommitted or untracked paths)
   Layout      build/grade_lp/layout/final.odb
   Parasitics  build/grade_lp/signoff/extraction/parasitics

   File                               Bytes  SHA-256
   ---------------------------  -----------  ----------------------------------------------------------------
   sarabande_df.gds               190214744  18fe9027aec3a78f1cf47d98d397a86f9ff9d7a930e6bd627a4a03b4ac7ed3f0
   sarabande_df.lef                  287678  0c5e4c1b13c01416317a24040f3d2d611e327ca4e03e0e51318a68d6ae781063
   sarabande_df.v                  22908541  c207753bfedfb5def53cb364b5e0b4533e2ec353fe473716cbf8172e665cef55
   sarabande_df_fast.spef         195310474  fd94b7f594e15abdd371052c7a805e4197a9e6737486d4d8f35555c7f3154d72
   sarabande_df_func_fast.lib       1429902  ef5b859f7b1345c4c47300ba0c4f33a2894bd6ea2793da5896dda1733add7884
   sarabande_df_func_fast.sdc          6159  9ce63df3e43e665ebdd2c060fc8d79af6bcfba90fb0111b8e6b8976cd01de611
   sarabande_df_func_slow.lib       1418142  0f49ed4a438a35e26cbd2e56743d3d63566cee5999c421ae222618b5c5fbe075
   sarabande_df_func_slow.sdc          6093  b6bcfaaa957c1737a4d57991d47b3a46a1c0fa0c270ad1b9b85764477b52acac
   sarabande_df_paths.rpt              3397  abcd4c1386c5ec324afd12ca2d19a89048eeeff112f7dec3e4d33c59222b9f59
   sarabande_df_pins.csv              24247  a74b57d6abe1109b455465e1efaa9d471d852f42936fd6bd0a7bbad1f60de5e6
   sarabande_df_sdc_check.rpt           801  8d599f86209f6ba3bf5579f7e69df44e5be7b6b77173d337da4e9c7b7cbba3fe
   sarabande_df_shift_fast.lib       342169  87b810578a4d4d0c9e5ebdd2a1b67c542fc318ffdf98cb30b04ab9228352b643
   sarabande_df_shift_fast.sdc         5462  e11842674dedae088e773ebd872ca7ce92f59fb8911892475966f2ce98b0c923
   sarabande_df_shift_slow.lib       335800  7cc67618c9627f290715bc41d9ddc8de0eca8b7bcae610a2592f461732e18511
   sarabande_df_shift_slow.sdc         5406  e6cae0b6330ac66abf1119e3c669c4c429a54532b2c20e8b8a364eb044874828
   sarabande_df_slow.spef         195310474  cecf45f940722b36424fd662b267676f9399b86f152e83bebe17f27d0449a491

   Files that carry the date of their writing:
     sarabande_df_fast.spef (SPEF *DATE)
     sarabande_df_slow.spef (SPEF *DATE)

