==========================================
FILLED monitor and runs of the ECO bench
==========================================

The bench of release 1.1 now predicts STATUS[11] FILLED from its ports in
every run, and four runs place the reset and same-cycle cases of review rows
E2, E6, E7, E11, E13 and E14. All of it lives in the bench and design file
hunks of the ECO patch; the register file and model hunks are unchanged.

1. Monitor
==========

1.1 Rule
--------

The monitor follows the register file and capture at every clk_core edge.
It counts the sample sets that capture accepts since its last restart
(RESUME of a frozen capture, or the engine reset), takes FULL as set from
the second clk_core edge after the 1,024th is driven (the pin register,
then the write of its pair), and takes the copy of FULL at every rising
clk_cfg edge. FILLED is set where the copy goes from zero to one, cleared by
a STATUS write with bit 11 unless set at the same edge, and cleared under
the engine mask and in the register file's reset. irq follows FILLED and
IRQ_ENABLE[3] at the same edge.

Where the interface document leaves a moment open, every allowed choice is
followed as a state of its own, and a state is dropped when irq or a STATUS
read disagrees with it. A run fails when no state is left. The choices are
given below, in clk_cfg edges from the port's edge or the handshake.

.. table:: Moments left open

   =====================================  ==========================  ===================================
   Event                                  Edges allowed               Interface document
   =====================================  ==========================  ===================================
   FREEZE or RESUME acts on capture       handshake to the answer     sections 4.1 and 4.3, row E14
   STATUS or IRQ_ENABLE write performed   handshake to the answer     section 4.1
   Engine mask after rst_core_n falls     2 or 3                      section 6 (two-stage synchroniser)
   Capture cleared                        one clk_core cycle later    section 6, latency table
   Capture accepts samples again          port rise to 8              section 6, latency table
   Register file in reset                 1 to 3                      section 6, latency table
   Register file leaves reset             1 to 5                      section 6, latency table
   Command cut by rst_cfg_n acts          up to 2, or not at all      section 6
   =====================================  ==========================  ===================================

A STATUS read is compared with FULL and FILLED as they were before the edge
that registers it (interface document, section 4.2). irq high is accepted
without FILLED only while IRQ_ENABLE[2:0] may be set, since DONE, REFUSED
and NOT_READY are not predicted. The old rule that irq changes only within
24 clk_core cycles of a write of CONTROL, STATUS or IRQ_ENABLE, a search's
end or an engine reset still holds, and exempts only the edges at which the
monitor's FILLED drives irq. At most 48 states were followed at once, in
run reset_cfg.

1.2 Run list
------------

The sign-off takes twelve bench runs at most, and release 1.1 already had
twelve. Runs may therefore be chained: ``+test`` and ``+seed`` take lists,
and each run in the list starts from its own seed and watchdog. The twelfth
entry is ``+test=power_up,filled,fill_in_cfg_reset,meeting
+seed=13,12,14,15``, so run filled keeps seed 12. Each run also stands alone
under its own name.

2. Runs added
=============

The runs below were added for the review rows that had none.

.. table:: Runs

   ==================  ====  =========  ==============================================================
   Run                 Seed  Rows       Cases
   ==================  ====  =========  ==============================================================
   power_up            13    E7         Both ports low from time zero, rst_cfg_n ending 1,100 clk_core
                                        cycles after rst_core_n while samples flow. FULL set and FILLED
                                        clear, no rise in 40 cycles, the driver's sequence raises irq
                                        once. Then both resets at their minimum length: the first fill
                                        raises irq once, no rise in 60 cycles, none after the clear
   fill_in_cfg_reset   14    E6, E4     1,024 sample sets fed while rst_cfg_n is held low for 1,200
                                        clk_core cycles: FULL set, FILLED clear, irq low for 60 cycles,
                                        the driver's sequence from a read of FULL raises irq. A reset
                                        of minimum length ending 6 cycles after to 14 cycles before
                                        the rise of FULL
   meeting             15    E2, E11,   rst_core_n falling 0 to 6 clk_core cycles before the FILLED
                             E13, E14   edge; a clear of NOT_READY and one of FILLED, each with a STATUS
                                        read accepted in the same cycle; IRQ_ENABLE written one edge
                                        before, at and after the FILLED edge, and zero at it; FREEZE
                                        offered over 12 cycles around FULL at both alignments
   ==================  ====  =========  ==============================================================

In run meeting, irq was high for 0, 0, 1, 1, 2, 2 and 3 clk_cfg cycles as
rst_core_n fell 6 down to 0 clk_core cycles before the FILLED edge. The
one-cycle pulse of row E2, with no bit left set, came at 4 and 3 cycles.
The IRQ_ENABLE writes raised irq at the later of the write and the FILLED
edge, as row E13 asks::

    IRQ_ENABLE 0x8 written at edge 34891, FILLED edge 34893: irq rose at 34893
    IRQ_ENABLE 0x8 written at edge 35971, FILLED edge 35971: irq rose at 35971
    IRQ_ENABLE 0x8 written at edge 37053, FILLED edge 37051: irq rose at 37053
    IRQ_ENABLE 0x0 written at edge 38133, FILLED edge 38133: irq rose at 0

In run fill_in_cfg_reset, a FULL that rose 6 clk_core cycles or less after
rst_cfg_n set nothing, and one that rose 10 or 14 cycles after set FILLED.
The run requires FILLED from 12 cycles on (five clk_cfg edges and one more
cycle), and none up to the rise of the port.

3. Mutations
============

Each mutation was made in a scratch copy of the patched RTL and never
committed. The first three were chosen where the release 1.1 bench passes
all twelve runs. The rest show each new run failing on a fault of its own.

.. table:: Mutations of the register file

   ===  ============================================  ============  ==================================
   Ref  Change                                        Old bench     New bench
   ===  ============================================  ============  ==================================
   M1   ``sticky_set[3]`` also set by ``cmd_start``   12 of 12      crossing, irq, reset_cfg and
                                                      pass          surface fail
   M2   copy taken from FULL delayed by one clk_cfg   12 of 12      power_up, filled,
        register                                      pass          fill_in_cfg_reset, meeting fail
   M3   copy masked by FROZEN                         12 of 12      meeting fails
        (``full_seen`` ``& ~status_frozen``)          pass
   M4   copy resets to zero                           not run       power_up, filled,
                                                                    fill_in_cfg_reset fail
   M5   irq from the registered IRQ_ENABLE, not the   not run       filled, fill_in_cfg_reset,
        one being written                                           meeting fail
   M6   read no longer waits for a write accepted     not run       meeting fails
        with it (``write_first`` term removed)
   M7   sticky bits kept under the engine mask        not run       filled, meeting fail
   ===  ============================================  ============  ==================================

The first messages were these::

    M1 irq:      STATUS read 0x00000c20 shows FULL 0 and FILLED 1, not as predicted;
                 predicted: (count 12, FILLED 0, IRQ_ENABLE 0x0)
    M2 power_up: irq 0 at the clk_cfg edge of cycle 2269, not as FILLED predicts;
                 predicted: (count 1024, FILLED 1, IRQ_ENABLE 0x8)
    M3 meeting:  STATUS read 0x00000026 shows FULL 1 and FILLED 0, not as predicted
    M4 power_up: STATUS read 0x00000824 shows FULL 1 and FILLED 1, not as predicted;
                 predicted: (count 1024, FILLED 0, IRQ_ENABLE 0x0)
    M5 meeting:  IRQ_ENABLE 0x8 written at edge 10695, FILLED set at edge 10695:
                 irq rose at 10697, expected 10695
    M6 meeting:  clear of NOT_READY with a read: the read returned STATUS 0xc24,
                 expected 0x804 under mask 0xc04
    M7 meeting:  irq 1 at the clk_cfg edge of cycle 3211, not as FILLED predicts;
                 predicted: (count 0 masked, FILLED 0, IRQ_ENABLE 0x8)

M1 passes the four FILLED runs, since FILLED is already set at every START
in them. M3 was first missed by the monitor as well, because FREEZE may be
taken before the last sample set and the read's FULL was not compared; the
monitor now compares FULL, and run meeting offers FREEZE at both alignments.

4. Sign-off bench run
=====================

The bench was run through the sign-off command on 2026-12-26, after
``make build/eco/filled/design.json ECO_PATCH=eco/filled.patch``::

    signoff run signoff/sarabande_df_filled.toml --only design,bench --out build/so-bench-6 -j 4
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 41 s

All twelve entries of the run list ended in BENCH PASS, the chained entry
included, and the model check of the patched copy passed 21 of 21.

.. table:: Before and after

   ===========================  ===========  ==========
   Figure                       Release 1.1  This bench
   ===========================  ===========  ==========
   Entries in the run list      12           12
   Runs                         12           15
   Bench items passed           16 of 16     16 of 16
   Bench simulation time (s)    21.6         37.2
   ===========================  ===========  ==========

The sign-off asks that all runs stay under 40 s together, which leaves
2.8 s. The same bench took 34.7 s in the run before (build/so-bench-5) on
the shared machine, so the margin is within the spread between runs.

4.1 Coverage, mutants and netlists
----------------------------------

The ECO level's coverage and mutants were run again on this bench, with
``--record``, and its gate-level runs on their own::

    signoff run signoff/sarabande_df_filled.toml --only bench,coverage,mutants --record \
        --out build/eco/filled/signoff/bench-record -j 6
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 493 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared

    signoff run signoff/sarabande_df_filled.toml --only gatesim --out build/eco/filled/signoff/gatesim-new -j 4
    PASS  gatesim      24 of 24 items passed, 1913 s

Coverage stayed at 99.2% of lines and 98.7% of branches, and the mutants
at 29 of 30 and 18 of 20, with the same survivors 5, 93 and 107 as release
1.1. The record's one figure, bench_bearing_cycles, was written with its
value unchanged (39,361), so runs/signoff.csv did not change. The
gate-level runs passed on the ECO netlist and the routed netlist; they took
1,913 s alone on 4 cores, against 2,378 s in release 1.1's whole run, where
other checks ran beside them.

5. Left open
============

* FULL's delay from the sample pins is the bench's reading of sections 1
  and 2 of the interface document, which do not state it (row E16). A design
  with a longer delay would meet the document and fail the monitor.
* The lower bounds of the reset latencies come from the synchronisers that
  section 6 describes (two stages for the engine mask). The metastable
  third edge is accepted but never produced in simulation.
* While IRQ_ENABLE[2:0] may be set, a rise of irq is not charged to FILLED,
  and the old rule of causes applies. FILLED is then judged by STATUS reads
  and by irq staying high while FILLED must be set and enabled.
* The engine's own take of FREEZE is not visible at the ports, so row E14
  is placed by sweeping the FREEZE handshake, not by its take.
* Run filled now starts after run power_up in one simulation, not from time
  zero. The power-up starts from two-state initial values in the
  sign-off's simulator, and from unknowns only in the project's own
  simulator.
