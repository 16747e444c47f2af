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
       so a total step never meets the stall at the top level; only a bench of
       the group alone, with stalls during the segment-end work, could show it
