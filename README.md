# sarabande-df

sarabande-df is the direction-finding correlator and bearing engine of a
beacon homing receiver: one flat hard macro in IHP SG13G2 at 127.5 MHz. It
captures 1,024 samples from each of eight antenna elements into eight
snapshot SRAMs, searches 512 code phases by 4 frequency bins of the OQPSK
beacon code on a reference element, estimates every element's carrier phase
at the best hypothesis and fits a bearing, which it sends as six 64-bit
result words. The host programs it over AXI4-Lite.

![Placed layout, run P4](runs/placed.png)

The layout is placed, not routed, so the design is **not signed off**.

## Targets and results

The figures come from commit f958809 (run P4 of `runs/runs.rst`) and the
sign-off command's bench run on the same RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Start to last result word | 40,000 cycles | 39,297 cycles | bench workload run (`FIGURE bearing_cycles`) |
| Results bit-exact against the model | all runs | 9 of 9 runs pass | `signoff run --only bench` |
| clk_core | 7.843 ns, slow corner | +0.337 ns placed (ideal clocks) | run P4 |
| clk_cfg, AXI budget 7.1 ns | 15.686 ns | met placed | run P4 |
| Scan shift | 40 ns | met placed | run P4 |
| Hold | 0 ns | -0.654 ns placed (ideal clocks, SRAM inputs) | run P4; repaired after the clock tree |
| Cells | about 104,000 | 118,436 by unit, 120,949 flat (GROUPS = 4, `runs/size.rst`) | synthesis at commit b5d4eb0 |
| Outline | 2.5:1 | 3766.00 x 1506.40 um die, 35 um inset | floorplan report |
| Starting utilisation | 63% | 62.8% (72% placed) | floorplan report, floorplan check |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutant check |
| Coverage | 90% lines and branches | 99.2% and 98.3% (at commit def8f79) | sign-off coverage check |
| Skew, insertion delay | 0.6 ns, 3.0 ns | not built yet | |
| IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## Status

Closed: specification, reference model and cases, full RTL at GROUPS = 4,
testbench, constraints for both modes, synthesis, floorplan, power grid, scan
insertion in 32 chains, placement with setup met at the slow corner, and
equivalence of the synthesised netlist with the RTL. Open: clock trees, hold
repair, routing, GDS, the whole sign-off run, the scan shift simulation, the
four-state reset simulation and the electromigration check. `signoff/pending`
lists every open sign-off item.

## Building

The project needs the tools installed on this machine: the sign-off command
`signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Verilator, Python 3
with NumPy, and the synthesis, place-and-route, simulation and equivalence
tools that `tools/README.rst` names with their versions and steps. Everything
that names those tools stands in `tools/`.

The test command, which CI runs, is:

    bash .ci/run

It checks the model, runs the testbench and mutants through the sign-off
command, synthesises and places the design at full size, checks the floorplan
and scan targets, proves the netlist equal to the RTL and runs the early
sign-off on the placed layout. `make place` alone builds the layout into
`build/`; `make timing`, `make picture` and `make check-floorplan` report on
it.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: arithmetic, units, pipeline, floorplan, clocks, cycle budget |
| `doc/interface.rst` | Ports, registers, collisions and resets |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Views, placement, supplies, clocks and software set-up |
| `runs/runs.rst` | Table of runs and the records of each decision |
