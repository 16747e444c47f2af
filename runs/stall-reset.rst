==========================================
Stall assertions across an engine reset
==========================================

The frequency group's stall assertions check that every register that the
group clock drives holds while the registered stall is high. They were
disabled only in test mode, so a legal engine reset made them fail. The
mend and a bench run that places the reset in the stall are carried by
``eco/stall_reset.patch``, which make applies after ``eco/filled.patch`` for
release 1.1 and the 140 MHz grade. Neither netlist nor layout changed, and
both levels were signed off again with ``--release``.

1. Failure
==========

rst_core_n may be asserted alone at any time for four clk_cfg cycles
(*sarabande-df interface*, section 6). After a completed search whose best
code phase h* is off a multiple of 16, a second START on the frozen
snapshot reaches the end of its second search pass with the surface
writer's stall high in every group. An engine reset that lands there clears
the stall and the group's registers between two clk_core edges, among them
capture_lane, which still held h* mod 16 from the previous search's phase
passes. The attempt that began with the stall high then saw capture_lane
change, and the simulation stopped:

.. code-block:: text

   %Error: frequency_group.sv:467: Assertion failed in
   sarabande_df_tb.dut.u_engine.g_group[0].u_group: 'assert' failed.

The data after the reset was right. A reset in the first search after power
up or after an engine reset does not show it, because capture_lane is then
zero.

2. Fix
======

The 20 assertions now take ``disable iff (test_mode || !rst_n)``, as those
of the sequencer and the surface writer do, so the group's reset ends every
check that is under way. The other assertions of the delivered RTL were
read for the same form. The top's two reset-order checks sample reset nets
that change only on clock edges, and the sequencer's, the surface writer's
and the phase estimator's hold within one cycle and are disabled in reset,
so none of them needed a change.

The bench run stall_reset joins the twelfth entry of the run list (seed
16). After a first completed search (h* = 137, low bits 9), each sweep point
writes START on the frozen snapshot and drops rst_core_n alone for four
clk_cfg cycles, 2,218 to 2,237 clk_core cycles after the START handshake in
steps of one cycle. The port reaches the engine through the clk_cfg
synchroniser, so the engine's reset asserts at edges 2,223 to 2,241, every
other edge, and the groups stall after edges 2,224 to 2,238. Each point is
followed by a whole search checked bit-exact against the model, which also
sets capture_lane for the next point, so the run has 41 searches. The bench
places the reset from its ports alone.

3. Runs
=======

The table below gives the bench results before and after the mend, each
on the copy of release 1.1's sources with the new bench.

.. table:: Bench runs

   =================================================  ==========================================
   Sources and run                                    Result
   =================================================  ==========================================
   Before the mend, top bench, 12 runs                twelfth run fails at offset 2,220 (engine
                                                      reset at edge 2,225), group 0,
                                                      $stable(capture_lane); offsets 2,218 and
                                                      2,219 pass
   After the mend, top bench, 12 runs                 12 of 12 pass, 41 searches, 20 cut
   Before the mend, group gate enable tied high,      fails, $stable(phase) at 9,965 ns
   group testbench test=sweep
   After the mend, group gate enable tied high,       fails, $stable(phase) at 9,965 ns
   group testbench test=sweep
   After the mend, group testbench test=sweep         passes
   =================================================  ==========================================

The runs of the top bench took 38.2 s together before the new run and 57.5
s after it, of which the twelfth entry takes 20.7 s. A sweep with one port
offset for each engine edge in the stall (8 points) took 43.8 s, so no
sweep that covers the stall keeps the runs under the 40 s that the sign-off
command asks for. The sign-off prints a note for it.

The builds below were made after the patch, from the working build of the
commit before it. Every file compared is byte-equal.

.. table:: Netlists and layouts after the mend

   ========================================  ==================================================
   File                                      SHA-256 (first 8), same before and after
   ========================================  ==================================================
   Release 1.1 synthesis netlist             0566fca3
   Release 1.1 ECO edits, ECO netlist edits  8f9d0388, c532be37
   Release 1.1 ECO netlist                   397701a4
   Release 1.1 routed DEF                    e9b1e4ec
   Release 1.1 routed netlist                2672b005
   Grade synthesis netlist                   bb3c7aec
   Grade routed DEF                          3d050cb5
   ========================================  ==================================================

The ECO's proofs held against the mended RTL: the ECO netlist and the
routed netlist of release 1.1 are equivalent to it, and the ECO made the
same edits and rerouted the same nets, with empty router and antenna
reports. The grade's design file lists the new run, so its layout was
rebuilt from the floorplan on, and came out equal.

4. Sign-off
===========

Both levels whose sources carry the patch were signed off again on the
working build of commit 2e597ef, one whole run at a time, with the locked
limits compared. The release 1.1 run took 42 minutes and the grade's 44
minutes for the whole run, each after its own extraction and package.

.. table:: Whole runs with --release and project checks

   =======================  ==================================  ==================================
   Item                     Release 1.1 (make eco-release)      140 MHz grade (make grade-signoff)
   =======================  ==================================  ==================================
   Verdict                  SIGNOFF PASS, 32 passed             SIGNOFF PASS, 32 passed
   Lock, rebuilt, record    2 of 2, 12 of 12, 16 of 16          3 of 3, 12 of 12, 16 of 16
   Bench, gatesim           16 of 16, 24 of 24 (2,100 s)        16 of 16, 24 of 24 (2,227 s)
   Frozen, goals            10 of 10, 8 of 8                    6 of 6, 2 of 2
   Setup, hold              +0.506 ns, +0.0595 ns               +0.0857 ns, +0.1005 ns
   Mutants                  29 of 30, 18 of 20                  29 of 30, 18 of 20
   Coverage                 99.2% lines, 98.7% branches         99.2% lines, 98.7% branches
   Power, IR drop           203.5 mW, 0.064%                    228.5 mW, 0.072%
   Clock check, slow        clk_core skew 0.410 ns, 2.162 ns    clk_core skew 0.555 ns, 2.524 ns
   Project checks           ECO CHECKS PASSED                   all passed, read latency 9 cycles
   =======================  ==================================  ==================================

Every figure equals that of the earlier whole runs of the same layouts. The
mutant survivors are the same three (5, 93 and 107). The bench notes that
its runs took 77 s and 79 s in all, beside the runs' other checks.
Release 1.0 was not signed off again, since its frozen RTL does not carry
the patch, and the low-power derivative was not either, since its sources do
not carry it. The kit's extra DRC rules were not run again, because the
routed DEFs are byte-equal to those on which they found no marker.
