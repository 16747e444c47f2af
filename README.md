# sarabande-df

sarabande-df is the direction-finding correlator and bearing engine of a
beacon homing receiver: one flat hard macro in IHP SG13G2 at 127.5 MHz. It
captures 1,024 samples from each of eight antenna elements into eight
snapshot SRAMs, searches 512 code phases by 4 frequency bins of the OQPSK
beacon code on a reference element, estimates every element's carrier phase
at the best hypothesis and fits a bearing, which it sends as six 64-bit
result words. The host programs it over AXI4-Lite.

![Placed layout, run P4](runs/placed.png)

The layout is routed with no router violation. The sign-off command's second
run on it passed 26 checks; LVS stopped with an error inside the command and
the DRC deck has not yet run to its end, so the design is **not signed off**
(`runs/signoff-1.rst`).

## Targets and results

The figures come from the sign-off command's second run, on the layout of
commit f278253's flow (`runs/signoff-1.rst`), unless the source says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Start to last result word | 40,000 cycles | 39,361 cycles | bench workload run (`FIGURE bearing_cycles`), commit d5796ad |
| Results bit-exact against the model | all runs | 9 of 9 runs pass on RTL and both netlists | sign-off bench and gatesim |
| Setup, clk_core 7.843 ns and clk_cfg 15.686 ns | 0 ns, all corners | met, +0.471 ns, both modes | sign-off slack |
| Hold | 0 ns, all corners | met, +0.057 ns | sign-off slack |
| Slew, capacitance, fanout | Liberty's limits | met (the flow repairs to 0.75 ns) | sign-off electrical |
| Skew, insertion delay | 0.6 ns, 3.0 ns | 0.286 ns, 2.552 ns (clk_core, slow corner) | clock check, commit 2a84ead |
| Cells | about 104,000 | 118,436 by unit, 120,949 flat (GROUPS = 4) | `runs/size.rst` |
| Outline | 2.5:1 | 3766.00 x 1506.40 um die, 35 um inset | floorplan report |
| Starting utilisation | 63% | 62.8% | floorplan report |
| Routing | no violation | 0 router violations, 0 antenna violations | route check; sign-off routing and antenna (first run) |
| IR drop | 3% per rail | passes (fed over the TopMetal1 pins) | sign-off ir (first run) |
| LVS | clean | passed on the first run's layout; the command stopped with an internal error on the second | sign-off lvs |
| DRC | clean, no waiver | not run to its end (extra rules on one core) | sign-off drc |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants (first run) |
| Coverage | 90% lines and branches | passes | sign-off coverage |

## Status

Closed: specification, reference model and cases, full RTL at GROUPS = 4,
testbench, constraints for both modes, synthesis, floorplan, power grid, scan
in 32 chains with its shift simulation, the four-state reset simulation,
placement, clock trees within their limits, routing without violations, GDS,
and equivalence of the netlists with the RTL. Open: the DRC verdict, the LVS
error of the second run, a whole run with every check finished on one
layout, the electromigration check, the hand-off views (LEF, Liberty) and
the RTL freeze.
`signoff/pending` lists every open sign-off item.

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
targets, runs the scan shift and reset simulations, proves the netlist equal
to the RTL and runs the early sign-off on the placed layout. `make gds`
builds the layout into `build/`; `signoff run signoff/sarabande_df.toml`
runs the whole sign-off on it.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: arithmetic, units, pipeline, floorplan, clocks, cycle budget |
| `doc/interface.rst` | Ports, registers, collisions and resets |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Views, placement, supplies, clocks and software set-up |
| `runs/runs.rst` | Table of runs and the records of each decision |
