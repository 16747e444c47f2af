# sarabande-df

sarabande-df is the direction-finding correlator and bearing engine of a
beacon homing receiver: one flat hard macro in IHP SG13G2 at 127.5 MHz. It
captures 1,024 samples from each of eight antenna elements into eight
snapshot SRAMs, searches 512 code phases by 4 frequency bins of the OQPSK
beacon code on a reference element, estimates every element's carrier phase
at the best hypothesis and fits a bearing, which it sends as six 64-bit
result words. The host programs it over AXI4-Lite.

![Routed layout, run R3](runs/routed.png)

The routed layout of run R3 (commit e6487cb) is signed off: the sign-off
command's fourth whole run on it ended with **SIGNOFF PASS**, 30 checks
passed and 4 not applicable (`runs/signoff-3.rst`). The project's own
checks passed on the same layout.

## Targets and results

The figures come from the sign-off command's whole runs on the layout of
run R3 (commit e6487cb, `runs/signoff-3.rst`), unless the source says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Start to last result word | 40,000 cycles | 39,361 cycles | bench workload run (`FIGURE bearing_cycles`), commit d5796ad |
| Results bit-exact against the model | all runs | 9 of 9 runs pass on RTL and both netlists | sign-off bench and gatesim |
| Setup, clk_core 7.843 ns and clk_cfg 15.686 ns | 0 ns, all corners | met, +0.471 ns, both modes | sign-off slack |
| Hold | 0 ns, all corners | met, +0.057 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty's limits | met (the flow repairs to 0.75 ns) | sign-off electrical |
| Skew, insertion delay | 0.6 ns, 3.0 ns | 0.404 ns, 2.439 ns (clk_core, slow corner) | make clock-check on the sign-off extraction |
| Cells | about 104,000 | 118,436 by unit, 122,676 flat (GROUPS = 4) | `runs/size.rst`; sign-off size |
| Outline | 2.5:1 | 3775.60 x 1510.18 um die, 35 um inset | floorplan report |
| Starting utilisation | 63% | 62.77% | floorplan report |
| Routing | no violation | 0 router violations, 0 antenna violations | route check; sign-off routing and antenna |
| IR drop | 3% per rail | 0.06% (0.7 mV), fed at every TopMetal1 strap | sign-off ir |
| Electromigration | technology LEF DC limits | worst 0.207 of the limit (Metal1) | make em-check |
| LVS | clean | clean, 277,104 instances compared | sign-off lvs |
| DRC | clean, no waiver | 0 markers, main rules; extra rules left out as at release | sign-off drc |
| Routed netlist against RTL | equal | proved equal (scan_en, test_mode at 0) | make equivalence-routed |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 99.2% lines, 98.3% branches | sign-off coverage |

## Status

The RTL is frozen at commit d5796ad (the specification, section 8). For
its synthesis, 63% starting utilisation and the 2.5:1 aspect give a die of
3,775.60 x 1,510.18 um with a 35 um core inset. A later RTL change needs a
reason from a report, a review finding or a failing test.

Closed: specification, reference model and cases, full RTL at GROUPS = 4,
testbench, constraints for both modes, synthesis, floorplan, power grid, scan
in 32 chains with its shift simulation, the four-state reset simulation,
placement, clock trees within their limits, routing without violations, GDS,
equivalence of the synthesised and routed netlists with the RTL, the
electromigration check and the hand-off views (`make handoff`,
`doc/integration.rst`). `signoff/pending` lists every open sign-off item and is empty.

Left out or unmet, with the reason:

- The DRC deck's extra rules are not run (`[decks] extra_rules = false`).
  The sign-off command's release run leaves them out for a block of over
  10,000 cells, and on the first routed layout they ran over an hour on one
  core without a verdict.
- The electromigration check uses the technology LEF's limits as they
  stand, at 105 C, without derating to the slow corner's 125 C, for which
  the kit gives no figure. TopMetal1 carries no current in the sign-off IR
  analysis, which feeds every TopMetal1 strap, so that layer is not checked
  in effect.
- The routed equivalence holds scan_en and test_mode at 0, so it does not
  compare the scan and test-mode paths. The scan shift simulation exercises
  the shift path of every chain, and nothing compares the test-mode capture
  logic with the RTL.
- The hand-off views carry no case analysis, reset bound or reset length,
  and scan capture has no constraints or views. The integration notes
  (*sarabande-df integration notes*, sections 3.2 and 11) say what the
  chip's constraints must add.

## Building

The project needs the tools installed on this machine: the sign-off command
`signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout's Python
module, Verilator, Python 3 with NumPy, and the synthesis, place-and-route,
simulation and equivalence tools that `tools/README.rst` names with their
versions and steps. Everything that names those tools stands in `tools/`.

The test command, which CI runs, is:

    bash .ci/run

It checks the model, runs the testbench and mutants through the sign-off
command, synthesises, places, builds the clock trees, routes and writes the
GDS at full size, checks the routing, floorplan, scan, clock and TopMetal2
targets, runs the scan shift and reset simulations, proves the synthesised
and routed netlists equal to the RTL, checks that a functional ECO with an
empty patch changes nothing, and runs the early sign-off on the
placed layout and the sign-off timing checks on the routed one. `make gds`
builds the layout into `build/`. `make signoff` writes the hand-off
package (`make handoff`), runs the whole sign-off on the layout (`signoff
run signoff/sarabande_df.toml`), which compares the views committed in
`views/` with the package, and then the project's own checks: route, clock
tree, TopMetal2, stall and broadcast paths, scan shift, four-state reset,
routed equivalence and electromigration. `make views` copies a new
package's small views into `views/`.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: arithmetic, units, pipeline, floorplan, clocks, cycle budget |
| `doc/interface.rst` | Ports, registers, collisions and resets |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Hand-off package, constraints and views by mode, pins, supplies, clocks, resets, scan and software set-up |
| `doc/eco.rst` | Functional ECO on the routed layout: steps, layers, test, sign-off |
| `runs/runs.rst` | Table of runs and the records of each decision |
