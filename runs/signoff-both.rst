==========================================
make signoff over both levels
==========================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilds the macro from the RTL to
GDS, signs off the layout of release 1.0 with the sign-off command's release
bars and the project's checks, then builds the FILLED ECO on it and signs
off release 1.1 the same way. It was run once, as one command, in a clean
clone of commit 84f3de6 with build/ a fresh link and the locked limits
beside the clone, so that the lock check compared the limits file instead of
reading N/A. Nothing else ran on the machine. It ended with exit status 0
after 2 hours 0 minutes on 8 cores (17:35 to 19:36 on 2026-12-26).

1. Verdicts
===========

Both levels were signed off. The main level's run took 33 minutes and the
ECO level's 36, each after its own extraction and package::

   SIGNOFF PASS sarabande_df: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sarabande_df-filled: 32 passed; not applicable: levels, faults
   ECO CHECKS PASSED

The lock check passed on both levels (0 of 1 locked files changed), and
record passed 16 of 16 items on both. The ECO level's frozen check passed
10 of 10 items and its goals 8 of 8. The routed DEFs were byte-equal to the
released ones.

.. table:: Routed DEFs of the run

   ===========  ================================================================
   Level        SHA-256 of the routed DEF
   ===========  ================================================================
   Release 1.0  62e6044cb0661e499234fcb212639e2841334f0fb12cddb078a16e9ef24ce673
   Release 1.1  e9b1e4ec0ac3679fcdc35fd3d331ef16b8cf3cc7e401f8d5edd1238168771f8d
   ===========  ================================================================

2. Project checks
=================

Every project check of both levels passed. The table gives their figures.

.. table:: Project checks

   ======================================  =====================  =====================
   Check                                   Release 1.0            Release 1.1
   ======================================  =====================  =====================
   Router and antenna reports              0 lines                0 lines
   Skew, clk_core, slow                    0.392 ns               0.410 ns
   Insertion delay, clk_core, slow         2.145 ns               2.162 ns
   Skew, clk_cfg, slow                     0.102 ns (2,562 pins)  0.117 ns (2,565 pins)
   S/D to accumulators, slow setup         +0.869 ns              +0.869 ns
   TopMetal2 shapes                        0                      0
   Scan shift                              32 chains, 770 cycles  32 chains, 770 cycles
   Four-state reset                        11 outputs known       11 outputs known
   Reset structure                         passed                 passed
   Routed equivalence                      EQUIVALENT             EQUIVALENT
   Electromigration, worst                 0.1845 (Metal1)        0.1845 (Metal1)
   Electromigration, TopMetal1             0.0087                 0.0087
   ======================================  =====================  =====================

3. Figures against the README
=============================

Every figure of the README's table of targets was compared with what this
run printed. None differed at the README's precision.

.. table:: README figures and this run

   ==============================  ======================  ======================
   Figure                          Release 1.0             Release 1.1
   ==============================  ======================  ======================
   Setup, func / shift, slow       +0.5205 / +11.342 ns    +0.5061 / +11.170 ns
   Hold, func / shift, fast        +0.0594 / +0.0721 ns    +0.0595 / +0.0735 ns
   Cells, synthesis / placed       122,372 / 153,123       123,027 / 154,015
   Added, removed, moved, nets     -                       1,148, 256, 0, 3,636
   IR drop                         0.064% (0.766 mV)       0.064% (0.766 mV)
   LVS instances                   278,235                 278,482
   DRC markers, 590 main rules     0                       0
   Mutants, all / control          96.7% / 90.0%           96.7% / 90.0%
   Coverage, lines / branches      99.2% / 98.7%           99.2% / 98.7%
   Workload power                  203.39 mW               203.49 mW
   Start to last result word       39,361 cycles           39,361 cycles
   ==============================  ======================  ======================

The release run leaves the kit's extra DRC rules out at this size. They ran
on their own on both layouts (*DRC with the kit's extra rules*, sections 2
and 3). The ECO level's bench took 39.0 s of simulation in this run, close
to the 40 s that the sign-off command asks for (*FILLED monitor and runs of
the ECO bench*, section 4).

4. CI
=====

CI (``bash .ci/run``) ran alone on a clean clone of commit 84f3de6 with an
empty HOME just before this run. It passed all 23 steps in 23 minutes 39
seconds. Its three lanes took these times, in seconds: model 7, synthesis
28, layout 305; beside the layout, function 467 (bench, coverage 82 and
mutants 466); beside the make steps, routed 468 and early 382; the make
steps from routing to eco-reset about 700 together (eco-unchanged 187,
eco-filled 269, eco-function 95); then clocks 7 and the ECO level's early
run 222. Its routed DEFs were equal to those in section 1.
