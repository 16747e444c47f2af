==========================================
Mutants on the RTL as Yosys reads it
==========================================

The sign-off command's mutant check first runs every bench run with no
mutant on, on the RTL as Yosys reads it. That run failed at commit def8f79,
although the same runs passed on the RTL in Verilator and in the four-state simulator::

    ERROR mutants      0 of 1 items passed, 58 s
      with no mutant on, run test=workload ... does not pass on the RTL as Yosys
      reads it: BENCH FAIL ... case nominal word 0: 0x0000008800000089,
      expected 0x0001008800010089

The bin fields of result word 0 were 0 where 1 was expected. A per-module
comparison of the two readings under random inputs found mismatches only in
the register file (BIN_FREQ, PROJ and BASE) and the phase estimator (element
phases). Each wrote a part-select at a variable position
(``cfg_bin_freq[24 * index +: 24]``). Yosys lowers that to a mask and a data
select at a negative offset and writes the select as a partly out-of-range
part-select, which Verilator 5.046 wraps instead of reading as X. Bins 1 to 3
therefore ran at frequency 0 and bin 0 won every surface entry.

The register file now keeps BIN_FREQ, PROJ and BASE as word arrays that are
packed onto the ports at fixed positions, and the phase estimator writes each
element's slot by an equality test (commit 7680490).

.. table:: Before and after

   ======================================  ================  ================
   Run                                     def8f79           7680490
   ======================================  ================  ================
   Bench on the Yosys reading              0 of 9            9 of 9
   Bench on the RTL (both simulators)      9 of 9            9 of 9
   Mutants, all modules                    not run           30 of 30 caught
   Mutants, control logic                  not run           19 of 20 caught
   Coverage, lines and branches            99.2%, 98.3%      not rerun
   ======================================  ================  ================

At commit c28d33e (one squarer a group, regional resets) the mutant check
caught 28 of 30 over all modules and 18 of 20 in control logic, with three
and one proved equivalent. The four survivors were traced and none changes
an output that a bench can reach, so the bench was left as it is:

.. list-table:: Survivors
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - group 0's regional reset synchroniser, first stage never reset
     - The stage only releases group 0 one cycle earlier after a reset, and the
       group is idle for at least the 1,024 capture cycles before any START
   * - group 0's totals_done stuck at 1 in the sequencer's wait
     - The groups run in lockstep, so the wait ends in the same cycle on the
       other active groups' totals_done
   * - phase estimator, condition that loads the CORDIC's x input for the azimuth
     - The inverted condition loads d_0 in every idle cycle up to the fitter's
       done, after which d_0 no longer changes, so the azimuth run starts with
       the same value; a shadow-register probe over all nine runs (173 loads,
       17 of them azimuth loads) saw no difference
   * - group 3's total enable without the stall term
     - The writer stalls only after totals_done, when no total step is left,
       so a total step never meets the stall at the top level. The frequency
       group testbench (tb/frequency_group_tb.sv) shows it in run test=sweep,
       first with a one-cycle stall in cycle 13, but the mutant check runs
       that testbench on an unmutated group, so the mutant still survives
       there (see below)

Frequency group testbench
=========================

The frequency group testbench drives one ``frequency_group`` through a
stand-in for stages 0 to 3 of the read pipeline, which holds under its own
copy of the stall as the real pipeline does. Every pass is compared with the
arithmetic of the design specification (section 3), lane by lane for the 16
totals and segment by segment for the four values of the lane that seg_lane
selects. Its runs are registered as an [[extra_bench]] of the sign-off
configuration.

.. table:: Runs of the frequency group testbench

   ====================================  ===========================================================
   Run                                   Stalls
   ====================================  ===========================================================
   test=sweep                            An unstalled pass, then one pass for every cycle from 4 to
                                         80 after the issue of a segment's last sample, with that
                                         cycle stalled in all eight segments. Totals and segment
                                         values must equal the unstalled pass
   test=sweep,length=17,seed=2           The same sweep with stalls of 17 cycles instead of one
   test=stalls,seed=3                    Twelve tasks under random stalls, of up to 3 cycles in the
                                         first six and up to 20 in the rest. One group has no task,
                                         and its totals must stay zero
   ====================================  ===========================================================

A stall in cycle 7 holds the last accumulate and one in cycle 75 the last
total add. The runs take 0.1 to 0.4 s each in Verilator.

With the survivor applied by hand (``!stall`` replaced by 1 in the group's
total enable, in a copy of the RTL outside the repository) and assertions
left out, as the mutant check leaves them out, all three runs fail::

   BENCH FAIL cycle 12485: stall of 1 at cycle 13: lane 0 total 0x11e45452, expected 0x0995beda
   BENCH FAIL cycle 13765: stall of 17 at cycle 13: lane 0 total 0x126a9c33, expected 0x011fd776
   BENCH FAIL cycle 1223: random stalls, pass 0: lane 2 total 0x0249df1d, expected 0x01d2f6f3

Without an error limit, both sweeps fail at the odd cycles from 13 to 75,
where a total step meets the stall, and nowhere else. Cycles 15, 19 and 23
pass, because the second add of lanes 0 to 2 is zero in every segment of
that task, so a repeated add changes nothing. The sweep's cycles are
therefore those of the read pipeline table (design specification, section
4.1). With assertions kept, the group's own check of the stalled totals
stops the simulation first.

The sign-off command (1.6d) accepts the testbench and runs it in the
coverage and mutant checks, but not in the bench check, whose items list the
nine runs of the top-level testbench only. Its mutant check builds the extra
testbench from the RTL files as written plus the mutated design, which is a
flattened ``sarabande_df`` with every mutant behind a run-time select. The
``frequency_group`` that the testbench instantiates comes from the unmutated
file, so every run of it passes whatever mutant is selected. Each survivor's
last run in the check's log is test=sweep of this testbench, with BENCH
PASS. The mutant check's figures are therefore those of the top-level
testbench alone, and its notes give the same 96.7% and 90.0% for that
testbench.

.. table:: Mutant check and coverage, before and after the testbench

   ======================================  ================  ================
   Run                                     Fourth whole run  With testbench
   ======================================  ================  ================
   Mutants, all modules                    29 of 30 caught   29 of 30 caught
   Mutants, control logic                  18 of 20 caught   18 of 20 caught
   Survivors                               5, 93, 104        5, 93, 104
   Coverage, lines and branches            99.2%, 98.3%      99.2%, 98.3%
   ======================================  ================  ================

The second column is ``signoff run --only bench,coverage,mutants -j 4`` on
commit 98cc380 with the testbench added. It ended in SIGNOFF PARTIAL with
bench, coverage and mutants passed, in 581 s (mutants 580 s, bench and
coverage 60 s each). The top-level testbench already reached every line
and branch of the group, so coverage does not move. Mutant 104 stays a survivor
until the mutant check builds an extra testbench on the mutated RTL.

Reset mask survivors
====================

The whole run at commit 79a5410 left two survivors in the masks that keep
the engine away from the register file while rst_cfg_n asserts. They are
listed in the following table.

.. table:: Reset mask survivors

   ======  ====================  ==================================================
   Mutant  Place                 Change
   ======  ====================  ==================================================
   20      sarabande_df.sv:92    ``cfg_request_n`` stuck at 1 in ``cfg_reset``, so
                                 the engine's mask rises only with the register
                                 file's own reset
   103     sequencer.sv:122      ``!cfg_reset`` stuck at 1 in ``freeze_edge``, so
                                 FREEZE is taken under the mask
   ======  ====================  ==================================================

Both change only a command whose pulse reaches the engine after the
synchronised rst_cfg_n level falls and before the register file's reset
clears the pulse. The crossing run did cut such a START, at offset 1, but
accepted either outcome, because a command handshaken before the port falls
may take effect whole or not at all.

The latency table (*sarabande-df interface*, section 6) has the engine
ignore commands from the second clk_cfg edge after rst_cfg_n falls. The
latencies hold with a synchroniser whose first stage goes metastable, which
simulation cannot show. A fall just after a clk_cfg edge is therefore
counted from just before that edge, which becomes edge 1. The register file
passes a command to the engine on the clk_cfg edge after its handshake, so a
CONTROL write handshaken at edge 1 or later must have no effect.

The crossing run now ends with START and FREEZE writes, each offered for one
clk_cfg edge, with rst_cfg_n falling from one clk_core cycle after the offer
to four before it. The handshakes then fall on edges 1, 1, 2, 2 and 3, and
the last offer is not taken. STATUS BUSY, ABORTED and FROZEN must read as
before the write (sarabande_df_tb.sv, task ``commands_under_cfg_mask``, line
2639). The run takes about 0.2 s longer, and the RTL passes all 11 runs.

Each survivor was applied by hand to a copy of the RTL outside the
repository, with assertions left out, and the testbench was built and run in
Verilator as the mutant check does. test=crossing fails in the new check
only, at offset 1, where rst_cfg_n falls half a clk_core cycle after the
handshake::

   mutant 20:
   BENCH FAIL 2463078.464 ns cycle 314048: START with rst_cfg_n at offset 1, handshake at clk_cfg edge 1: STATUS 0x02e, was 0x026, although the engine ignores commands by then
   BENCH FAIL 2474215.524 ns cycle 315468: FREEZE with rst_cfg_n at offset 1, handshake at clk_cfg edge 1: STATUS 0x022, was 0x020, although the engine ignores commands by then
   mutant 103:
   BENCH FAIL 2457086.412 ns cycle 313284: FREEZE with rst_cfg_n at offset 1, handshake at clk_cfg edge 1: STATUS 0x022, was 0x020, although the engine ignores commands by then

Under mutant 20 the START is taken and then aborted, which sets ABORTED.
Mutant 103 leaves START masked, so only its FREEZE fails. The same copy
without a mutant passes. The mutant check of CI on a clean clone of commit
bac701e, which holds the new check, then caught both: 29 of 30 over all
modules and 18 of 20 in control logic, with survivors 5, 93 and 107 left.
