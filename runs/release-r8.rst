==========================================
Release run on the layout of run R8
==========================================

The layout of run R8 is the final layout of release 1.0. It was built by
``make gds`` (8 threads) in a clean clone of commit 1f220f6, with ``build``
a fresh link, in 6 minutes 23 seconds while a second build of the same
commit ran beside it, and its DEF equals that second build's to the byte
(SHA-256 62e6044c...). Later commits changed no
input of the flow. The package was then built with ``make handoff`` on a
parasitics run of its own, and its small views equal the committed ones in
``views/``.

1. Whole run with --record
==========================

The first whole run (sign-off command 1.6d, 8 cores, ``--record``, at
commit 09fc321) took 48 minutes and ended with **SIGNOFF PASS**, 29 checks
passed and 5 not applicable. Its verdict lines:

.. code-block:: text

   PASS  rebuilt, design, size, bench, placement, structure, antenna,
         crossings, grid, coverage, equiv, parasitics, macros, corners,
         exceptions, constrained, clocks, sdc, routing, power, lvs, drc,
         ir, gatesim, mutants, rtl, goals
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   N/A   lock, frozen, levels, faults, record
   SIGNOFF PASS sarabande_df: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check had nothing to compare in the clone, which stands outside
the folder that holds the locked limits; the working repository's copy was
compared by the checks of CI. The record check wrote the run's 14 figures
to runs/signoff.csv instead of comparing them, and the new file was
committed (commit 79a5410), because the RTL, the clock structure and the
repair margins had changed since run R3 (*Closure of the changed design*,
*Clock structure: hand trunk and tree builder*).

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.5205 ns, u_engine.u_surface_writer.g_bank[0].u_sram.u_macro/A_DOUT[26]
        to u_engine.u_surface_writer.ram_out[0][26]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C 0.059366 ns, smp_data[115] to u_engine.u_capture.sample_data[115]$_DFF_P_/D
   pass setup/shift/slow_1p08V_125C 11.342 ns
   pass hold/shift/fast_1p32V_m40C 0.072092 ns
   pass lvs top/sarabande_df: compared 278235 instances, 153997 nets and 438 ports
   pass drc deck: ran 590 KLayout rules
   pass ir drop/VDD 0.063833 % (at most 3), 0.766 mV
   pass power total 203.4 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass mutants all 28 of 30 caught, control 17 of 20 caught
   pass coverage lines 99.198 %, branches 98.687 %
   pass goals bench_bearing_cycles 39361 (at most 40000), die_area_um2 5.7018e+06 (at most 5.702e+06)

The setup figure rose from +0.471 ns in run R3 to +0.521 ns, and the worst
path is now an SRAM's read data. Hold at the fast corner is +0.059 ns
(+0.057 ns in R3). The two new mutant survivors are read in the mutant
record.

.. table:: Figures against run R3

   ==========================  =============  =============
   Figure                      R3             R8
   ==========================  =============  =============
   Setup, func, slow (ns)      +0.471         +0.521
   Hold, func, fast (ns)       +0.057         +0.059
   Synthesised cells           122,676        122,372
   Registers                   20,528         20,528
   Placed cells                -              153,123
   Cell area (um2)             -              2,563,277
   Wire length (m)             -              9.30
   Power, workload (mW)        207.9          203.4
   IR drop (mV)                0.7            0.77
   LVS instances               277,104        278,235
   Mutants, all and control    29/30, 18/20   28/30, 17/20
   ==========================  =============  =============

2. Release run
==============

The release run (``signoff run signoff/sarabande_df.toml --release``,
8 cores) ran in the same clean clone at commit 79a5410, which differs from
09fc321 only in the renewed record, on the same build folder. It took 47
minutes and ended with **SIGNOFF PASS**. The record check compared the
run's 14 figures with runs/signoff.csv and found every one equal, since the
layout is the same.

.. code-block:: text

   PASS  rebuilt, design, size, bench, placement, structure, grid, antenna,
         crossings, coverage, equiv, macros, parasitics, electrical, slack,
         corners, exceptions, constrained, clocks, sdc, power, routing,
         lvs, drc, ir, rtl, gatesim, mutants, goals
   PASS  record       16 of 16 items passed
   N/A   frozen, lock, levels, faults
   SIGNOFF PASS sarabande_df: 30 passed; not applicable: lock, frozen, levels, faults

At a release the mutant and coverage bars count the design's own testbench
alone: 28 of 30 and 17 of 20 mutants, 99.2% of lines and 98.7% of branches.
The kit's extra DRC rules are left out, as the release bars do for a block
of over 10,000 cells (*DRC with the kit's extra rules* gives their own
runs). The rtl check proved all but 507 of 64,263 compare points and
covered those by 20,000 random cycles, which the check allows.

The survivors of both runs are 5, 93 and 107, read in the mutant record,
and two in the new reset masks: 20 (``cfg_request_n`` held at 1 in the
engine's mask) and 103 (the sequencer's FREEZE edge without the mask). After
the release run the crossing run gained a check of commands written as
rst_cfg_n falls, which fails on each of the two applied by hand (mutant
record, section "Reset mask survivors"); the mutant figures of that
testbench come from CI's mutant check.

3. Project checks
=================

The project's own checks of ``make signoff`` then ran in the clone on the
layout of run R8, with the release run's extraction and current files.
Each passed.

.. table:: Project checks on the layout of run R8

   ====================  ===========================================================
   Check                 Result
   ====================  ===========================================================
   route-check           0 router violations, 0 antenna violations, routing and ECO
   clock-check           clk_core 1.753 to 2.145 ns, skew 0.392 ns (slow);
                         0.829 to 0.998 ns, skew 0.169 ns (fast); clk_cfg skew
                         0.102 and 0.091 ns; leaves of 8 pins at most
   tm2-check             0 TopMetal2 shapes, no TM2.bR violation
   critical-report       stall paths +4.187 ns and broadcast paths (S and D to the
                         accumulators) +0.869 ns at the slow corner, hold +0.230 ns
                         at the fast corner, the least of each set
   scan-check            32 chains shifted through the routed netlist, 770 cycles
   reset-check           11 control outputs known from reset, four-state
   reset-structure       reset ports reach only 2 synchroniser inputs
   equivalence-routed    routed netlist equal to the RTL (scan_en, test_mode at 0)
   em-check              1,684,344 segments, worst 0.185 of the limit (Metal1),
                         TopMetal1 0.0087 at a 150 um feed pitch
   ====================  ===========================================================

The package that ``make handoff`` built in the clone before the whole runs
read back its standalone constraints at both corners and both modes to the
slack of the original ones (setup +0.521 ns func slow, hold +0.059 ns func
fast), and its manifest is in ``views/``.
