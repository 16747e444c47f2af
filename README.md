# sarabande-df

sarabande-df is the direction-finding correlator and bearing engine of a
beacon homing receiver: one flat hard macro in IHP SG13G2 at 127.5 MHz. It
captures 1,024 samples from each of eight antenna elements into eight
snapshot SRAMs, searches 512 code phases by 4 frequency bins of the OQPSK
beacon code on a reference element, estimates every element's carrier phase
at the best hypothesis and fits a bearing, which it sends as six 64-bit
result words. The host programs it over AXI4-Lite.

![Routed layout, run R8](runs/routed.png)

**Release 1.1** is the routed layout of release 1.0 (run R8) with the
functional ECO FILLED (`eco/filled.patch`), which adds STATUS[11] FILLED and
IRQ_ENABLE[3] so that the driver can wait for capture to fill by interrupt
(*sarabande-df interface*, section 4.2). The ECO was carried into the
routed database by `make eco-functional ECO_PATCH=eco/filled.patch` with the
frozen RTL, testbench and flow untouched, and its level `sarabande_df-filled`
is signed off: the sign-off command's release run of that level
(`signoff run signoff/sarabande_df_filled.toml --release`) on a clean clone
of commit 3d97ada ended with **SIGNOFF PASS** (31 passed, record 16 of 16
equal), and the project's checks passed on the same layout. Its sources
now also carry `eco/stall_reset.patch`, which make applies after
`eco/filled.patch`: the frequency group's stall assertions end at the
group's reset, so that an engine reset in a pass-end stall no longer stops
a simulation, and the bench gains run stall_reset. The netlists and the
routed DEF came out byte-equal, and `make eco-release
ECO_PATCH=eco/filled.patch SIGNOFF_FLAGS=--release` on commit 2e597ef
ended with **SIGNOFF PASS** (32 passed) and every ECO check passed
(`runs/stall-reset.rst`). The ECO's record is `runs/eco-filled.rst`, its
sign-off `runs/signoff-filled.rst`, and the release notes are
`doc/release.rst`.

Release 1.0 (commit 79a5410, layout of run R8) stays named and buildable:
`make gds` on this commit rebuilds its routed DEF byte for byte
(`runs/release-1.0.sha256`, which CI checks). `make signoff
SIGNOFF_FLAGS=--release`, run once as one command on a clean clone of
commit 84f3de6 with the locked limits compared, rebuilt both layouts
byte-equal and ended **SIGNOFF PASS** on both levels (31 and 32 checks
passed), with every project check passed, in 2 hours 0 minutes
(`runs/signoff-both.rst`). The kit's extra DRC rules found no marker on the
release 1.1 GDS (`runs/drc-extra.rst`).

![FILLED ECO: cells added (red) and removed (blue)](runs/eco-filled.png)

**Release 1.2**, the last release signed off, adds a **140 MHz speed grade** (level
`sarabande_df_140`): release 1.1's function built anew at clk_core 7.142 ns
and clk_cfg 14.284 ns in release 1.1's outline and pins, so that it can
replace release 1.1 on the chip (*sarabande-df plan*, section 9; `make grade-gds`, `make
grade-signoff`; integration notes, section 1.2). Its layout is run G11
(code of commit 2337282), which feeds the surface SRAMs' clock from higher
up the tree so that the SRAM read advance no longer adds to the skew:
clk_core skew 0.555 ns against 0.6 ns. `make signoff
SIGNOFF_FLAGS=--release`, run once as one command on a clean clone of
commit a7ac025 with the locked limits compared, rebuilt all three layouts
equal to the working builds and ended **SIGNOFF PASS** on release 1.0,
release 1.1 and the grade (31, 32 and 32 checks passed), with every project
check passed, in 3 hours 25 minutes (`runs/grade-140.rst`, section 8).
The kit's extra DRC rules found no marker on the grade's GDS (section 9 of
that record). With `eco/stall_reset.patch` the grade's synthesis netlist
came out byte-equal and its layout, rebuilt from the floorplan on, equal
to G11's routed DEF (3d050cb5...), and `make grade-signoff
SIGNOFF_FLAGS=--release` on commit 2e597ef ended with **SIGNOFF PASS** (32
passed) and every project check passed (`runs/stall-reset.rst`).

![Routed layout of the 140 MHz grade, run G11](runs/grade-140.png)

**Release 1.3 is in progress and not signed off.** It adds a **low-power
derivative** (level `sarabande_df_lp`): release 1.1's function at 127.5 MHz
in release 1.1's outline and pins, with the RTL power changes of
`eco/lowpower.patch` and 144 clusters of spare cells for metal-only ECOs
(`make grade-gds GRADE=lp`, `make grade-signoff GRADE=lp`; integration
notes, sections 1.3 and 1.4; ECO notes, section 8). On its layout (run L19,
code of commit c324b08) the workload draws **128.4 mW** against 203.5 mW
for release 1.1 and the limit of 173.0 mW, measured by the sign-off
command's power check on the same run, mode and corner (record *Workload
power*). The derivative's whole sign-off run with `--record` ended SIGNOFF FAIL with 27
checks passed and three failed: rtl (the phase estimator's values array,
written on four gated clocks, reads in the sign-off RTL reader as a memory
that it cannot map), electrical (three input pins of a surface SRAM over
their 0.595 ns slew limit) and frozen (its start DEF, release 1.1's routed
DEF, was not in the side build folder of that run; frozen alone with it
passed 6 of 6). Setup slack is +0.220 ns and hold +0.094 ns, and its
project clock check misses the skew and insertion delay limits at the slow
corner (clk_core skew 0.952 ns and insertion delay 3.472 ns, clk_cfg insertion delay 3.113 ns, against 0.6 ns and 3.0 ns), which `signoff/pending` lists. The release run and the kit's
extra DRC rules on its GDS are left to later sessions (`runs/lowpower.rst`,
sections 6 to 8); CI with its lane passed alone in 48 minutes 23 seconds.

![Spare cells (red) of the low-power derivative, run L19, with the lanes band between the first two columns below](runs/lowpower-spares.png)

## Targets and results

Release 1.1's figures come from the sign-off command's whole run with
`--release` on the ECO layout at commit 2e597ef and the project's checks on
it (`runs/stall-reset.rst`), which repeated those of its whole run with
`--record` (`runs/signoff-filled.rst`, record rows `sarabande_df-filled` in
`runs/signoff.csv`), unless the source says otherwise. Release 1.0's figures are in `runs/release-r8.rst`. The 140
MHz grade's come from its whole run with `--release` on the layout of run
G11 in `make grade-signoff` on commit 2e597ef (SIGNOFF PASS, 32 passed,
record 16 of 16) and from the project's checks on it with that run's
extraction (`runs/stall-reset.rst`), which repeated those of the release
run of commit a7ac025 (`runs/grade-140.rst`, sections 4, 6, 7 and 8). The
grade's record rows `sarabande_df_140` in `runs/signoff.csv` now come from a
whole run with `--record` on the same layout in the same clone (section
10). The low-power derivative's come from its whole run with `--record` on
layout L19 and the project's checks on it (`runs/lowpower.rst`, section 6),
and its record rows `sarabande_df_lp` from that run; figures in bold miss
their limit or a check.

| Target | Limit | Release 1.1 | Release 1.0 | 140 MHz grade, G11 | Low-power derivative, L19 | Source |
|---|---|---|---|---|---|---|
| Start to last result word | 40,000 cycles | 39,361 cycles | 39,361 | 39,361 cycles at 7.142 ns | 39,361 cycles | bench workload run (`FIGURE bearing_cycles`) |
| Results bit-exact against the model | all runs | 12 of 12 entries (16 runs) on RTL and on both netlists | 11 of 11 | 16 of 16 bench items on the RTL, gatesim 24 of 24, at 7.142 ns | 16 of 16 bench items on the RTL, gatesim 24 of 24 | sign-off bench and gatesim |
| Setup, clk_core 7.843 ns and clk_cfg 15.686 ns | 0 ns, all corners | +0.506 ns (func), +11.170 ns (shift) | +0.521, +11.342 | +0.086 ns, all modes (clk_core 7.142 ns, clk_cfg 14.284 ns); slack 39 of 39 | +0.220 ns; slack 39 of 39 | sign-off slack |
| Hold | 0 ns, all corners | +0.0595 ns (func), +0.0735 ns (shift) | +0.059, +0.072 | +0.100 ns | +0.094 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty's limits | 19 of 19 | 19 of 19 | 19 of 19 | **15 of 19**: 3 surface SRAM input pins over 0.595 ns at the slow corner (0.848 ns), listed in `signoff/pending` | sign-off electrical |
| Skew, insertion delay | 0.6 ns, 3.0 ns | 0.410 ns, 2.162 ns (clk_core, slow corner); clk_cfg 0.117 ns | 0.392, 2.145; 0.102 | 0.555 ns, 2.524 ns (clk_core, slow); clk_cfg 0.067 ns | **0.952 ns, 3.472 ns** (clk_core, slow); clk_cfg 0.278 ns, **3.113 ns**; listed in `signoff/pending` | make eco-clock-check on the sign-off extraction |
| Cells | about 104,000 | 123,027 in the ECO netlist, 154,015 placed | 122,372, 153,123 | 122,880 after synthesis, size 2 of 2 (cell area 2,570,700 um2) | 121,232 after synthesis, size 2 of 2 (cell area 2,686,000 um2), 4,464 of them spare cells placed | sign-off size and placement |
| ECO size | at most 1% of cells added or removed, 3% of nets rerouted, no cell moved | 1,148 added, 256 removed, 3,636 nets rerouted, 0 moved | - | - | - | sign-off frozen and goals |
| Outline | 2.5:1, fixed at RTL freeze | 3,775.60 x 1,510.18 um die, 35 um inset | same | same, pins and pin order equal to release 1.1 (frozen) | same, pins and pin order equal to release 1.1 (frozen 6 of 6) | sign-off goals and frozen |
| Routing | no violation | 0 router violations, 0 antenna violations | 0, 0 | 0, 0 | 0, 0 | ECO route and antenna reports; sign-off routing and antenna |
| IR drop | 3% per rail | 0.064% (0.77 mV) | 0.064% | 0.072% (0.87 mV, VDD) | 0.066% (0.79 mV) | sign-off ir |
| Electromigration | technology LEF DC limits | worst 0.1845 of the limit (Metal1); TopMetal1 0.0087 at a 150 um feed pitch | 0.185, 0.0087 | worst 0.240 of the limit (Metal1); TopMetal1 0.0095 | worst 0.216 of the limit (Metal1); TopMetal1 0.0061 | make eco-em-check; make grade-em-check |
| LVS | clean | clean, 278,482 instances | 278,235 | clean (lvs 11 of 11) | clean (lvs 11 of 11) | sign-off lvs |
| DRC | clean, no waiver | 0 markers on the 590 main rules; 862 rules with the extra ones, 0 markers | 0; 862 rules, 0 markers | 0 markers on the main rules (drc 3 of 3); 862 rules with the extra ones, 0 markers | 0 markers on the main rules (drc 3 of 3); extra rules not run | sign-off drc; make eco-drc-extra, make grade-drc-extra (`runs/drc-extra.rst`) |
| Routed netlist against RTL | equal | proved equal to the patched RTL, as is the ECO netlist | proved | proved equal to the patched RTL (commit 2e597ef) | proved equal, spare cells included (scan_en, test_mode at 0); **rtl check failed** (memory of four write clocks), listed | make eco-functional |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 28 of 30, 17 of 20 | 29 of 30, 18 of 20 (the whole run's draw on release 1.1's RTL) | 28 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 99.2% lines, 98.7% branches | 99.2%, 98.7% | 99.2% lines, 98.7% branches | 99.2% lines, 98.7% branches | sign-off coverage |
| Workload power | - | 203.5 mW (func, typical corner) | 203.4 mW | 228.5 mW (func, typical corner, at 140 MHz) | 128.4 mW (func, typical corner), limit 173.0 mW | sign-off power and ir |
| Spare cells | - | - | - | - | 144 clusters, 4,464 cells (864 flops), each kind within 744 um, release 1.1's FILLED change twice within 900 um | make spare-check GRADE=lp |

## Status

Closed: specification, reference model and cases, full RTL at GROUPS = 4,
testbenches, constraints for both modes, synthesis, floorplan in the frozen
outline, power grid, scan in 32 chains with its shift simulation, the
four-state and structural reset checks, placement, the planned clock
structure, routing without violations, the timing ECO stage, GDS,
equivalence of the synthesised and routed netlists with the RTL, the
electromigration check, the hand-off package (`make handoff`,
`doc/integration.rst`), and the functional ECO procedure, which has now
carried the FILLED change into the released layout (`doc/eco.rst`) with its
own sign-off configuration (`signoff/sarabande_df_filled.toml`), checks and
package (`make eco-handoff`, `views/filled/`), and the 140 MHz speed grade
with its own layout, sign-off configuration (`signoff/sarabande_df_140.toml`),
checks and package (`make grade-handoff`, `views/grade_140/`), signed off
in the release run of commit a7ac025. The low-power derivative (release
1.3) has its RTL power changes, spare cells, layout, sign-off
configuration (`signoff/sarabande_df_lp.toml`), checks and package (`make
grade-handoff GRADE=lp`, `views/grade_lp/`), but is not signed off:
`signoff/pending` lists its open rows (section on left-out items below).

The RTL changed after its first freeze (commit d5796ad) for review cases S5
and S6 and for a finding of the layout, and is frozen at commit c6d8876 (the
specification, section 8). The outline is fixed in the flow's settings.
Release 1.1 changes the design only through `eco/filled.patch`, which make
applies to a copy; its specification is in the interface document (marked
release 1.1), its review rows are E1 to E18 in `doc/design_review.rst`, and
the model, the bench run `filled` and the changed checks of existing runs
are part of the patch. The patched bench predicts FILLED from its ports in
every run, and runs power_up, fill_in_cfg_reset and meeting place the cases
of review rows E2, E6, E7, E11, E13 and E14. It failed on seven hand-made
mutations of the register file, three of which the first release 1.1 bench
passed, and with it the ECO level's coverage stayed at 99.2% and 98.7% and
its mutants at 29 of 30 and 18 of 20 (`runs/eco-filled-bench.rst`).

Left out or unmet, with the reason:

- The low-power derivative misses the clock limits at the slow corner on
  the sign-off extraction of its layout L19 (clk_core skew 0.952 ns and insertion delay 3.472 ns, clk_cfg insertion delay 3.113 ns, against 0.6 ns and 3.0 ns), though the same
  check on placement-estimated wires passes (clk_core 0.409 ns, 2.829 ns).
  The tree builder's clk_core tree is 0.7 to 0.8 ns deeper than release
  1.0's; side runs put about 0.3 ns of it on the new fitter and phase
  estimator gates and 0.1 to 0.2 ns on the spare cells and capture gates,
  and the latest sinks after extraction are the result words and the
  configuration registers behind the new result and configuration gates
  (`runs/lowpower.rst`, section 7).
  CI counts a failure of the derivative's clock check as this listed miss
  only while the failing figures are those that `signoff/pending` records,
  no worse.
- The derivative's release run and the kit's extra DRC rules on its GDS
  have not been run; the derivative's closing runs do not fit one session
  (review row L2).
- The derivative's remaining avoidable costs are not fixed: lanes idle in
  phase passes (about 4.4 mW, which needs a phase-pass input on the
  frequency group, whose port list its own testbench fixes), registers that
  hold while clocked in 357 smaller groups (about 10 mW), and the clocks of
  the spare flops (3.6 mW), which are clocked so that a metal-only change
  keeps its clock and scan (record *Workload power*, section 3).
- The derivative's mutant survivors are those of release 1.1 (5, 93, 107)
  and two new draws: 9 (the result word index without its reset, which is
  loaded at every start before use) and 100 (the phase estimator's clear
  of its conversion state at an abort or a new estimate, stuck off, which
  no bench run shows at a port; it was not read further). The bench is
  locked, so neither gains a test.

- The whole sign-off runs leave the DRC deck's extra rules out (`[decks]
  extra_rules = false`), as the command's release run does for a block of
  over 10,000 cells. `make drc-extra`, `make eco-drc-extra` and `make
  grade-drc-extra` run them alone, in about 2.5 to 2.8 hours: on the
  layouts of runs R3 and R8, on the release 1.1 layout and on the grade's
  layout G11, 862 rules found no marker each time (`runs/drc-extra.rst`).
- Mutant survivors. Survivor 107 (group 3's total enable without the stall
  term) is caught by the frequency group testbench with a hand-applied
  mutant, but the mutant check builds that extra testbench on the
  unmutated group, so it still survives there; survivors 5 and 93 are read
  as unobservable at the ports (`runs/mutant-reading.rst`).
  Survivors 20 and 103, in the new reset masks, survived the release run
  (28 of 30, 17 of 20); the crossing run gained a check after it that
  catches both (29 of 30, 18 of 20 in CI's mutant check at commit bac701e).
- The electromigration check uses the technology LEF's limits at 105 C,
  without derating to the slow corner's 125 C, for which the kit gives no
  figure. The worst segment uses 0.185 of its limit, which leaves room for
  the derating of 0.50 that Black's equation gives with an assumed
  activation energy and exponent. TopMetal1 is rated between the chip's
  TopMetal2 feeds at an assumed 150 um pitch, from the via currents of an
  IR analysis that feeds every strap along its length.
- The routed equivalence holds scan_en and test_mode at 0, so it does not
  compare the scan and test-mode paths. The scan shift simulation exercises
  the shift path of every chain, and nothing compares the test-mode capture
  logic with the RTL.
- Capture mode has no constraints or views, and the hand-off views carry no
  case analysis, reset bound or reset length. The integration notes
  (*sarabande-df integration notes*, sections 3.2 and 11) say what the
  chip's constraints must add.
- The workload power is at the typical corner, from an activity without
  cell delays, so glitch power is left out.
- The FILLED ECO is large for three registers and their gates: 1,148 cells
  added, 256 removed and 3,636 nets rerouted, within its goals of 1% and
  3%. It copied 839 gates for a change that a hand patch would make with a
  few, because the comparison reuses frozen nets only where their
  structure matches; reuse by simulated values was tried and dropped, since
  its routed netlists could not be proved (`runs/eco-filled.rst`). Its 23
  open compare points (a multiplier that resynthesis built anew) were taken
  as unchanged on random patterns, and the routed proof against the patched
  RTL then decided them.
- The ECO's sign-off compares the layout with the ECO netlist (the frozen
  synthesis netlist with the ECO's edits), not with the resynthesised
  netlist: against that one the equivalence check left 22 multiplier
  registers undecided in the first whole run, which failed on that check
  alone. The ECO netlist and the routed netlist are each proved equal to the
  patched RTL (`runs/signoff-filled.rst`).
- The bench predicts FILLED from its ports in every run, but it does not
  charge a rise of irq to FILLED while IRQ_ENABLE[2:0] may be set, and it
  takes FULL's delay from the sample pins, which the interface does not
  state (`runs/eco-filled-bench.rst`). Runs power_up, filled,
  fill_in_cfg_reset, meeting and stall_reset share the twelfth entry of the
  run list, since the sign-off takes twelve runs at most.
- The bench's runs take 57.5 s of simulation together (77 s in the whole
  run of release 1.1), over the 40 s that the sign-off command asks for,
  which makes its gate-level and mutant checks slower. Run stall_reset takes
  20.7 s of it: it sweeps the fall of rst_core_n over the pass-end stall in
  20 one-cycle steps, each with a whole search after it, and a sweep of one
  step for each engine edge in the stall still took 43.8 s. Through the
  clk_cfg synchroniser the engine's reset lands on every other clk_core edge
  of the stall (`runs/stall-reset.rst`).
- Release 1.0's frozen RTL keeps the stall assertions without the reset
  term, which stop a simulation when an engine reset lands in a pass-end
  stall after a completed search; releases 1.1 and 1.2 carry the mend. The
  low-power derivative's sources (`eco/filled.patch` and
  `eco/lowpower.patch`) do not carry it yet, and the stall assertions that
  its patch adds to the snapshot read have the same form.
- CI takes 48 minutes alone, over its 30-minute aim; the grade's lane is
  the long path, and it slowed with the longer bench runs beside it.
- The grade's skew, 0.738 ns on G9, is 0.555 ns on G11 against 0.6 ns,
  45 ps inside the limit; its tightest SRAM read is +0.083 ns.
- The planned clock trunk of review row R10 did not lower the insertion
  delay; the builder's own upper levels are the trunk, and the record gives
  the comparison (`runs/clock-structure.rst`).

## Building

The project needs the tools installed on this machine: the sign-off command
`signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout's Python
module, Yosys with `read_slang`, Verilator, Python 3 with NumPy, and the
synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps. Everything that
names those tools stands in `tools/`.

The test command, which CI runs, is:

    bash .ci/run

It checks the model, runs the testbenches, coverage and mutants through the
sign-off command, synthesises, places, builds the clock trees, routes, runs
the timing ECO stage and writes the GDS at full size, checks the routing,
floorplan, scan, clock and TopMetal2 targets, runs the scan shift, reset
and reset-structure checks, proves the synthesised and routed netlists
equal to the RTL, checks that an empty functional ECO changes nothing, and
runs the early sign-off on the placed layout and the sign-off timing checks
on the routed one. For release 1.1 it checks that the routed DEF of release
1.0 rebuilds byte for byte, builds the FILLED ECO with its proofs, checks the
patched model, runs the patched testbenches and their coverage through the
sign-off command, runs the scan shift and the reset checks of the ECO, and
runs the early sign-off on the ECO's routed DEF, which holds its three new
registers to the same constraints. The testbenches, coverage and mutants
run beside the layout, and the routed sign-off checks beside the make
steps. The ECO's whole sign-off run, its package and its clock, path and
electromigration checks need the whole run's extraction and are left to
`make signoff`, which took 2 hours for both levels. On a clean clone of commit 84f3de6, with an empty HOME and
no other job on the machine, CI passed its 23 steps in 23 minutes 39
seconds. For the 140 MHz grade, a lane of its own beside the others builds
the grade to its routed layout with its two ECO rounds on the sign-off
extraction, checks its routing and floorplan, proves its synthesised and
routed netlists, measures the snapshot read latency, runs the routed
sign-off checks, the early check and the bench with coverage, and then its
clock check. Before any step, the run stops with a failure if less than 40
GB are free where build/ lies, since a whole run writes about 27 GB and a
tool that meets a full disk stops without a clear message (seen to fail on
a copy that asked for 900 GB). The grade's early check and bench run beside
its make steps once its layout is built, and the ECO level's early check
ends the make lane, so that the grade's lane is the only long path. On a
clean clone of commit d6bfd36 with an empty HOME and no other job on the
machine, CI passed all 33 steps in 25 minutes 3 seconds (14:24 to 14:49 on
2026-12-27), exit status 0. The grade's layout step, with the two sign-off
extractions of its ECO rounds, takes 16.6 minutes of that, and its routed
sign-off checks 6.7 minutes after it. Before this order, CI took 44 minutes
alone on commit 6715049, and 30 minutes on commit fbd2b54 with the kit's
extra DRC rules running beside it. Those figures predate the low-power
derivative's lane.

The derivative's lane builds its layout at 7 threads beside the macro's 8,
so that the layouts fit the machine's 15 cores; the grade's layout follows
the macro's ECOs. The lane checks the derivative's routing, floorplan and
spare cells, proves its synthesised and routed netlists, measures its read
latency, runs the routed sign-off checks and `--early`, the lock, design,
bench, coverage and mutants, and its clock check. CI also checks the routed DEFs of
releases 1.1 and 1.2 by checksum (`runs/release-1.1.sha256`,
`runs/release-1.2.sha256`), the disk guard asks for 40 GB, and the count is
46 steps. On a clean clone of commit 807cbe2 with an empty HOME and no
other job on the machine, CI passed 44 steps with two listed misses (the
derivative's routed sign-off step, with its open slew items, and its clock
check) and no failure in 48 minutes 23 seconds (07:26 to 08:15 on
2026-12-28), exit status 0, with at most 26.7 GB of memory in use on the
machine (sampled every 10 s). It is 18 minutes over the 30-minute aim. The
grade's layout (1,117 s) can start only after the macro's layout and its two
ECOs (about 14 minutes), and its routed and early sign-off checks (537 s and
362 s) follow it; beside them the bench runs of the macro, ECO and grade
levels, with coverage and mutants, now take longer with run stall_reset,
and the grade's layout and routed checks took 410 s and 194 s more than on
commit 830aa0a (32 minutes 11 seconds before run stall_reset). The
derivative's layout took 732 s beside them.

CI counts a step as a listed miss, not as a pass, only where the figures
that fail are those that `signoff/pending` records, no worse. A failing
project check under a key without a colon (the derivative's clock check)
is judged by `.ci/clock_miss.py`: the check's table must hold every corner,
mode and clock, no session may print an error, and every failing row must
be a skew or insertion delay that the row records for that corner, mode
and clock. A sign-off step that ends with items open under
`signoff/pending` is judged by `.ci/open_items.py` on the run's report: each
open item's figures (for slew, the pins over and the worst slew) must be
within those that its row opens with, and an open item of another kind, or
a check open as a whole, fails the step. Anything else fails. On the
derivative's layout L19 the clock step and the routed sign-off step count
as listed misses; the clock step failed with the extraction removed (no
table) and with the row recording a skew of 0.900 ns against the measured
0.952 ns, and the slew judge failed on a report with the worst slew raised
to 0.901 ns.

`make gds` builds the layout into `build/`. `make handoff` builds the
hand-off package into `build/handoff/` (GDS, LEF, netlist, SPEF, SDC and
Liberty for each mode and corner, the stall and broadcast path report, the
pin table and a manifest), and `make views` copies its small views into
`views/`. `make signoff` builds the package on an extraction of its own,
runs the whole sign-off, which compares the committed views with the
package, and then the project's own checks, and it fails unless every
whole run ends in SIGNOFF PASS (a run left SIGNOFF OPEN by the rows of
`signoff/pending` fails it too); `make signoff SIGNOFF_FLAGS=--release`
applies the release bars. `make drc-extra` runs
the kit's extra DRC rules alone. `make eco-functional
ECO_PATCH=eco/NAME.patch` carries an RTL patch into the routed layout
(`doc/eco.rst`); for release 1.1, `make eco-functional eco-handoff
ECO_PATCH=eco/filled.patch` builds its layout and package, `make eco-views`
copies the small views into `views/filled/`, and `make eco-release` runs its
whole sign-off and checks, as `make signoff` does after release 1.0's. Any
target prefixed `grade-` runs for the 140 MHz grade in `build/grade_140`
(for example `make grade-gds`, `make grade-handoff grade-views`), and with
`GRADE=lp` for the low-power derivative in `build/grade_lp`; `make signoff`
ends with `make grade-signoff` for each, the grade's extraction, package,
whole run and project checks.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: arithmetic, units, pipeline, planned size, floorplan, clocks, cycle budget, freeze, 140 MHz grade |
| `doc/interface.rst` | Ports, registers, result framing, collisions and resets; release 1.1 marked |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Hand-off package, constraints and views by mode, pins, supplies, clocks, resets, scan and software set-up |
| `doc/eco.rst` | Functional ECO on the routed layout: steps, layers, test, sign-off; metal-only ECO with the derivative's spare cells |
| `doc/release.rst` | Releases 1.2, 1.1 and 1.0: contents, figures, open items, checksums; release 1.3 in progress |
| `runs/runs.rst` | Table of runs and the records of each decision |
| `runs/eco-filled.rst`, `runs/signoff-filled.rst` | The FILLED ECO and its sign-off |
| `runs/grade-140.rst` | The 140 MHz grade: SRAM read design, clock advance, ECO rounds, skew, sign-off |
| `runs/power.rst` | Workload power of release 1.1 and the low-power derivative by unit and cause, each change's gain |
| `runs/stall-reset.rst` | The stall assertions' reset mend, its bench run, and releases 1.1 and 1.2 signed off again |
| `runs/lowpower.rst` | The low-power derivative's layout runs L1 to L19, its whole run and project checks, the clock miss |
