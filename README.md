# sarabande-df

sarabande-df is the direction-finding correlator and bearing engine of a
beacon homing receiver: one flat hard macro in IHP SG13G2 at 127.5 MHz. It
captures 1,024 samples from each of eight antenna elements into eight
snapshot SRAMs, searches 512 code phases by 4 frequency bins of the OQPSK
beacon code on a reference element, estimates every element's carrier phase
at the best hypothesis and fits a bearing, which it sends as six 64-bit
result words. The host programs it over AXI4-Lite.

![Routed layout, run R8](runs/routed.png)

This is **release 1.0**, commit 79a5410. The routed layout of run R8
(flow of commit 1f220f6, RTL frozen at commit c6d8876) is signed off: the
sign-off command's release run on a clean clone ended with **SIGNOFF
PASS** (`runs/release-r8.rst`), and the project's own checks passed on the
same layout. The release notes are `doc/release.rst`.

## Targets and results

The figures come from the sign-off command's whole runs on the layout of
run R8 (`runs/release-r8.rst`, record in `runs/signoff.csv`), unless the
source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Start to last result word | 40,000 cycles | 39,361 cycles | bench workload run (`FIGURE bearing_cycles`) |
| Results bit-exact against the model | all runs | 11 of 11 runs pass on RTL, 11 on both netlists | sign-off bench and gatesim |
| Setup, clk_core 7.843 ns and clk_cfg 15.686 ns | 0 ns, all corners | met, +0.521 ns (func), +11.342 ns (shift) | sign-off slack |
| Hold | 0 ns, all corners | met, +0.059 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty's limits | met, 19 of 19 | sign-off electrical |
| Skew, insertion delay | 0.6 ns, 3.0 ns | 0.392 ns, 2.145 ns (clk_core, slow corner) | make clock-check on the sign-off extraction |
| Cells | about 104,000 | 122,372 synthesised (121,372 by unit) at GROUPS = 4, 153,123 placed | sign-off size and placement; the specification, section 4.7 |
| Outline | 2.5:1, fixed at RTL freeze | 3,775.60 x 1,510.18 um die, 35 um inset | floorplan check; sign-off goals |
| Starting utilisation | 63% | 62.68% of the core | floorplan report |
| Routing | no violation | 0 router violations, 0 antenna violations | route check; sign-off routing and antenna |
| IR drop | 3% per rail | 0.064% (0.77 mV), fed at every TopMetal1 strap | sign-off ir |
| Electromigration | technology LEF DC limits | worst 0.185 of the limit (Metal1); TopMetal1 0.0087 at a 150 um feed pitch | make em-check |
| LVS | clean | clean, 278,235 instances compared | sign-off lvs |
| DRC | clean, no waiver | 0 markers on the 590 main rules; with the extra rules, 862 rules and 0 markers in a run of their own | sign-off drc; make drc-extra |
| Routed netlist against RTL | equal | proved equal (scan_en, test_mode at 0) | make equivalence-routed |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 in the release run; 29 of 30, 18 of 20 with the crossing check added after it | sign-off mutants; CI at commit bac701e |
| Coverage | 90% lines and branches | 99.2% lines, 98.7% branches | sign-off coverage |
| Workload power | - | 203.4 mW (func, typical corner) | sign-off power |

## Status

Closed: specification, reference model and cases, full RTL at GROUPS = 4,
testbenches, constraints for both modes, synthesis, floorplan in the frozen
outline, power grid, scan in 32 chains with its shift simulation, the
four-state and structural reset checks, placement, the planned clock
structure, routing without violations, the timing ECO stage, GDS,
equivalence of the synthesised and routed netlists with the RTL, the
electromigration check, the functional ECO procedure and the hand-off
package (`make handoff`, `doc/integration.rst`). `signoff/pending` is
empty.

The RTL changed after its first freeze (commit d5796ad) for review cases S5
and S6 and for a finding of the layout, and is frozen at commit c6d8876 (the
specification, section 8). The outline is fixed in the flow's settings.

Left out or unmet, with the reason:

- The whole sign-off runs leave the DRC deck's extra rules out (`[decks]
  extra_rules = false`), as the command's release run does for a block of
  over 10,000 cells. `make drc-extra` runs them alone: on the layout of run
  R3 they passed with no marker in 2 hours 33 minutes (862 rules), and on
  the final layout of run R8 in 2 hours 35 minutes, again with no marker (`runs/drc-extra.rst`).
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
- The functional ECO procedure has been run on trial patches and on an
  empty one, but not on a real change of the design (`doc/eco.rst`).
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

It checks the model, runs the testbenches and mutants through the sign-off
command, synthesises, places, builds the clock trees, routes, runs the
timing ECO stage and writes the GDS at full size, checks the routing,
floorplan, scan, clock and TopMetal2 targets, runs the scan shift, reset
and reset-structure checks, proves the synthesised and routed netlists
equal to the RTL, checks that an empty functional ECO changes nothing, and
runs the early sign-off on the placed layout and the sign-off timing checks
on the routed one.

`make gds` builds the layout into `build/`. `make handoff` builds the
hand-off package into `build/handoff/` (GDS, LEF, netlist, SPEF, SDC and
Liberty for each mode and corner, the stall and broadcast path report, the
pin table and a manifest), and `make views` copies its small views into
`views/`. `make signoff` builds the package on an extraction of its own,
runs the whole sign-off, which compares the committed views with the
package, and then the project's own checks; `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. `make drc-extra` runs
the kit's extra DRC rules alone, and `make eco-functional
ECO_PATCH=eco/NAME.patch` carries an RTL patch into the routed layout
(`doc/eco.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: arithmetic, units, pipeline, planned size, floorplan, clocks, cycle budget, freeze |
| `doc/interface.rst` | Ports, registers, result framing, collisions and resets |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Hand-off package, constraints and views by mode, pins, supplies, clocks, resets, scan and software set-up |
| `doc/eco.rst` | Functional ECO on the routed layout: steps, layers, test, sign-off |
| `doc/release.rst` | Release 1.0: contents, figures, open items, checksums |
| `runs/runs.rst` | Table of runs and the records of each decision |
