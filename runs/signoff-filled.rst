==========================================
Sign-off of release 1.1
==========================================

The ECO level ``sarabande_df-filled`` is the layout of release 1.0 with the
FILLED ECO (*Functional ECO FILLED on the layout of release 1.0*). Its
sign-off configuration, ``signoff/sarabande_df_filled.toml``, includes the
macro's locked limits, holds ports, pins, pin order, outline, clock trees and
the TopVia1 to TopMetal2 layers frozen against release 1.0's routed DEF
(with the three new registers listed as new clock sinks), and sets the
ECO's own targets as goals.

1. Whole run with --record
==========================

The whole run (sign-off command 1.6d, 8 cores, ``--record``, working build
of commit 946832a) took 47 minutes. It passed every check but one and ended
with **SIGNOFF FAIL**:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1229 s
         error registers: 22 of 20531 registers' next states are undecided:
         u_engine.u_phase_estimator.product[10], ... and 17 more
   PASS  lock, rebuilt, design, size, bench, placement, grid, structure, antenna,
         crossings, macros, parasitics, electrical, slack, corners, coverage,
         frozen, exceptions, clocks, constrained, sdc, power, lvs, routing, drc,
         gatesim, ir, mutants, rtl, goals
   N/A   levels, faults, record
   SIGNOFF FAIL sarabande_df-filled (not signed off): 30 passed; failed: equiv

The equivalence check compares the layout's netlist with files.synth, which
was then the resynthesised patched RTL. Resynthesis had built the phase
estimator's multiplier anew, and the check could not decide the 22 product
registers against the layout's multiplier, which is release 1.0's. The rtl
check, which compares the layout with the patched RTL and lets such points
rest on random runs, passed, and so did the project's proof of the routed
netlist against the patched RTL.

files.synth is now the ECO netlist: the frozen synthesis netlist with the
comparison's edits (``make eco-netlist``), which the equivalence checker
proves equal to the patched RTL (EQUIVALENT, certificate accepted). A run of
the equivalence and size checks with ``--record`` (1 minute 24 seconds) then
passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 78 s
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=1.2303e+05

The record rows ``sarabande_df-filled`` in runs/signoff.csv hold the whole
run's 14 figures, with synth_cells renewed by this run.

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.50606 ns, u_engine.u_surface_writer.g_bank[0].u_sram.u_macro/A_DOUT[25]
        to u_engine.u_surface_writer.ram_out[0][25]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C 0.05951 ns, smp_data[115] to u_engine.u_capture.sample_data[115]$_DFF_P_/D
   pass setup/shift/slow_1p08V_125C 11.17 ns
   pass hold/shift/fast_1p32V_m40C 0.073495 ns
   pass lvs top/sarabande_df compared 278482 instances, 154889 nets and 438 ports
   pass drc deck ran 590 KLayout rules
   pass ir drop/VDD 0.063833 % (at most 3), 0.766 mV
   pass power total 203.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass mutants all 29 of 30 caught, control 18 of 20 caught
   pass coverage lines 99.199 %, branches 98.687 %
   pass frozen ports, pins, pin_order, outline, clock_tree, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
   pass goals cells_moved 0 (at most 0), cells_added 1148 (at most 1531), cells_removed 256 (at most 1531),
        nets_rerouted 3636 (at most 4619), setup_slack_ns 0.50606 (at least 0.364), hold_slack_ns 0.05951 (at least 0)

The worst setup path is the one of release 1.0, an SRAM's read data, and the
new read-data path into s_axi_rdata[11] is no longer among the worst. The
mutant survivors are those of release 1.0 (5, 93 and 107); no mutant of the
draw fell in the new logic, and the bench run filled was seen to fail on
five hand-made mutations of it (set on the FULL level, the copy of FULL
reset to zero, clear winning over set, irq ignoring IRQ_ENABLE[3], rst_core_n
keeping FILLED).

.. table:: Release 1.1 against release 1.0

   ============================  ===========  ===========
   Figure                        1.0 (R8)     1.1
   ============================  ===========  ===========
   Setup, func, slow (ns)        +0.521       +0.506
   Setup, shift, slow (ns)       +11.342      +11.170
   Hold, func, fast (ns)         +0.059       +0.0595
   Hold, shift, fast (ns)        +0.072       +0.0735
   Placed cells                  153,123      154,015
   Cell area (um2)               2,563,280    2,571,903
   Wire length (um)              9,302,290    9,542,984
   LVS instances                 278,235      278,482
   Workload power (mW)           203.4        203.5
   Bench runs                    11           12
   ============================  ===========  ===========

2. Project checks
=================

``make eco-checks ECO_PATCH=eco/filled.patch`` ran the project's own checks
on the ECO layout with the whole run's extraction, and all passed:

.. table:: Project checks of release 1.1

   ======================  ==============================================================
   Check                   Result
   ======================  ==============================================================
   Route and antenna       0 and 0 in the functional step and in the timing ECO
   Clocks, slow corner     clk_core 17,976 pins, 1.753-2.162 ns, skew 0.410 ns; clk_cfg
                           2,565 pins, 2.031-2.148 ns, skew 0.117 ns
   Clocks, fast corner     clk_core 0.829-1.005 ns, skew 0.176 ns; clk_cfg 0.908-1.000 ns,
                           skew 0.092 ns
   TopMetal2               0 shapes
   Stall, broadcast paths  met at both corners; worst S/D to accumulators +0.869 ns (slow
                           setup)
   Scan shift              32 chains, 770 cycles, on the ECO's routed netlist with its
                           chain lengths
   Four-state reset        11 outputs known in 512 clk_core cycles (patched RTL)
   Reset structure         reset ports reach only 2 synchroniser inputs (patched RTL)
   Routed equivalence      EQUIVALENT to the patched RTL; the ECO netlist too
   Electromigration        worst 0.1845 of the limit (Metal1), TopMetal1 0.0087
   ======================  ==============================================================

The new registers added 3 sinks to clk_cfg's tree. Its skew at the slow
corner rose from 0.102 to 0.117 ns and its latest arrival from 2.126 to
2.148 ns. clk_core's tree has no new cell or sink, and reads 0.410 ns of
skew and 2.162 ns of insertion on the new extraction, against 0.392 and
2.145 ns in release 1.0. All are within the limits of 0.6 and 3.0 ns.

3. Release run
==============

``signoff run signoff/sarabande_df_filled.toml --release`` ran in a clean
clone of commit 3d97ada, with ``build`` a fresh link. The clone had built
release 1.0's layout with ``make gds`` (routed DEF SHA-256 62e6044c..., equal
to the release), the ECO with ``make eco-functional`` (DEF e9b1e4ec..., equal
to the working build's) and the package with ``make eco-handoff``, whose
views equal the committed ones in ``views/filled/``. The run took 38 minutes
35 seconds on 8 cores:

.. code-block:: text

   PASS  rebuilt, design, size, bench, placement, structure, grid, antenna,
         crossings, equiv, parasitics, electrical, slack, corners, macros,
         frozen, coverage, exceptions, constrained, clocks, sdc, power, lvs,
         drc, routing, rtl, ir, gatesim, mutants, goals
   PASS  record       16 of 16 items passed, 0 s
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   levels, faults
   SIGNOFF PASS sarabande_df-filled: 31 passed; not applicable: lock, levels, faults

The lock had nothing to compare in the clone, which stands outside the
folder that holds the locked limits; ``signoff lock`` in the working
repository passed. A first release run was ended after 17 minutes by the
kernel's out-of-memory killer, while CI and the extra DRC rules ran beside
it. The extra rules (``make eco-drc-extra``) were then stopped after 1 hour
46 minutes, before they had finished, to leave the memory to the release
run; their three main-rule tables had no marker. A later run of the extra
rules on this layout ended with no marker (*DRC with the kit's extra
rules*, section 3).
