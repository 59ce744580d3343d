# Alfalfa-AMU

Alfalfa-AMU (`amu`) is the memory-side atomic and reduction unit of a pooled CXL memory expander, one beside each DDR5 channel controller.
It executes fetch-add, swap, compare-swap, min/max and vector add on one 64-byte line at a time, for INT32, INT64 and FP32 elements and BF16 operands accumulated in FP32, with order kept per line.
The block is implemented flat on ASAP7 at 800 MHz, with eleven SRAM macros: a request store on two `fakeram7_64x256`, tags on one `fakeram7_128x64`, and a two-way line buffer of eight `fakeram_256x64`, four per way, which replace the withdrawn 256x256 shape at unchanged latency.

![placed amu](runs/amu_place.png)

The picture shows placement 5 after the clock tree and global route (280.8 by 140.4 um core, 282.96 by 142.56 um die, cells up to M4 without the straps): the eight data macros along the north edge as four column pairs, the tag macro west of them, the request store stacked on the west side, and the wide-interface pins on the south edge.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with scan flops, 5% OCV and 40 ps of setup uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 800 MHz, setup and hold at SS and FF | setup +21.9 ps at SS; hold +8.6 ps at SS and -1.0 ps at FF on one scan input path (listed in `signoff/pending`) | full sign-off run on placement 5 (`make signoff-run`, runs/signoff-first-full.rst) |
| register clock `csr_clk` | 100 MHz, asynchronous | included in the figures above; crossings passed | full sign-off run |
| clock tree | SRAM clock pins on the register tree; skew and insertion measured by an own script | own script, extracted, SS: `clk` registers 197 to 292 ps (mean 236), macros 248 to 254 ps; `csr_clk` 60 ps. The signoff command gives 363 ps of latency, 74 ps of skew and 39 ps of slew; the two latencies differ and the cause has not been traced | `make check-clock-skew`, full sign-off run |
| uncertainty | 40 ps setup, 10 ps hold | as constrained; the sdc check passed | full sign-off run |
| port budgets | 500 ps requests and responses, 560 ps DRAM read data, 450 ps DRAM requests and writes, 4 ns register port | as constrained; sdc, constrained and clocks passed (port skew 36 ps) | full sign-off run |
| outline | 2:1 at 52% starting utilization | 280.8 by 140.4 um core in a 282.96 by 142.56 um die, 52.1% at floorplan, 55% after the clock tree | placement 5, `check_floorplan` |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, rails M1 and M2, straps M8 (over the macros) and M9; 19 DRC markers of M7 width at the macro grid stacks (listed) | `check_floorplan`, full sign-off run |
| static IR drop | 2% per rail | 1.71% on VDD, 1.33% on VSS at 74.0 mW (estimate: macro power from the specification) | full sign-off run |
| SLVT share | at most 25% of instances | 0.00% | `make check-slvt` on the final database |
| hit latency | at most 9 cycles | 8 | bench workload run (`signoff --only bench`) |
| scalar atomics | 1 per cycle to distinct lines | 1.000 on consecutive sets, 1.000 on lines 0, 2 to 126, 1.000 after a dirty eviction; 0.800 on random ways (not bounded) | bench workload run |
| hot line | 4 cycles per op | 4.000 | bench workload run |
| reductions | 4 bytes per lane per cycle (25.6 GB/s with 8 lanes) | 4.000 | bench workload run |
| rebank | old-bank and rebanked streams equal cycle for cycle | 3,339, 2,989 and 1,491 beats equal (workload, random seed 1, bypass), on the RTL and on the final netlist | `make rebank`, `make rebank-netlist` |
| scan | 16 chains in `clk` and one in `csr_clk`, each shifted | 17 chains, 16,007 flip-flops, shifted through in 1,061 cycles | `make check-scan` on the final netlist |
| reset | no control output unknown after reset (four-state) | passed on the RTL, the synthesized netlist and the final netlist | `make check-fourstate`, `make check-fourstate-final` |
| instances | about 50,000 (estimate) | 74,566 cells from synthesis, 81,629 placed after the clock tree and hold repair; the estimate is corrected in the specification | full sign-off run |
| mutants | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 20 of 20; the survivor is equivalent at the ports (runs/mutants-second-draw.rst) | full sign-off run |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | full sign-off run |

The block is not signed off.
The last full sign-off run ended in SIGNOFF FAIL with 25 checks passed: one hold path at FF missed by 1.0 ps, 19 DRC markers of M7 width at the macro grid's stacks, one router marker and the first record of `runs/signoff.csv` (runs/signoff-first-full.rst).
Those items stand in `signoff/pending`, and `runs/` records the runs behind each figure.
The routed layout is in `runs/amu_route.png`.

## Documents

- `doc/spec.rst`: the specification, with pipeline, memories, floorplan, clocking and the derivation of sizes and margins
- `doc/interface.rst`: ports, encodings, order rules, registers, resets and the measured streams
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, port budgets and the hand-off views for placing the block in the expander
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `model/README.rst`: the Murphi models of the line table protocol and the pipeline
- `runs/runs.rst`: the table of runs and the records of runs that decided something

## Building and testing

The tools are those of the machine image: Verilator, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`/opt/orfs/flow`), KLayout, Icarus Verilog and the `signoff` command, which is the project's sign-off.
`jq` is installed by `.ci/run`, and `make model` installs `rumur`.
`build/` holds every result and can be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/amu.toml --only lock,design,bench,mutants,coverage`, the unit tests of the lane and the register block, the rebank proof, the flow through global placement with the floorplan and constraint checks, `signoff run --early` on the placed database, the four-state reset simulation on the RTL and the synthesized netlist, and each own check on its bad input.

| target | what it does |
|---|---|
| `make sim` | the twelve bench runs on the RTL |
| `make rebank` | the bench on the old 256x256 bank model and on the rebanked RTL, with the response streams compared cycle for cycle |
| `make lane-test`, `make csr-test` | unit tests of `amu_lane` and `amu_csr` |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make chains`, `make cts`, `make route`, `make gds`, `make views` | scan chains, clock tree, routing, GDS and the hand-off views (netlist, LEF, Liberty by corner, SPEF, SDC) |
| `make pin-table` | the table of every signal port with its edge, order, layer and centre, from the final database or `PIN_DB` |
| `make check-handoff-sdc` | each mode timed on the final database with the flow constraints and with the hand-off constraints, which must agree; `make check-handoff-sdc-bad` shows it fail |
| `make checks` | the project's own checks on the final database (`FINAL_DB` names another): four-state reset, SLVT share, scan shift, clock arrivals, rebank on the netlist, hand-off constraints |
| `make signoff` | the layout, the hand-off views, every check of the `signoff` command and the own checks; about 4 hours from a clean checkout by the sum of the stage times of the last pass (synthesis to placement 15 min, placement to global route 62 min, detailed route to GDS 104 min, sign-off 36 min, views and own checks 21 min), which was not run as one command |
