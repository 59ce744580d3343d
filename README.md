# Alfalfa-AMU

Alfalfa-AMU (`amu`) is the memory-side atomic and reduction unit of a pooled CXL memory expander, one beside each DDR5 channel controller.
It executes fetch-add, swap, compare-swap, min/max and vector add on one 64-byte line at a time, for INT32, INT64 and FP32 elements and BF16 operands accumulated in FP32, with order kept per line.
The block is implemented flat on ASAP7 at 800 MHz, with eleven SRAM macros: a request store on two `fakeram7_64x256`, tags on one `fakeram7_128x64`, and a two-way line buffer of eight `fakeram_256x64`, four per way, which replace the withdrawn 256x256 shape at unchanged latency.

![routed amu](runs/amu_route.png)

The picture shows the second closing pass after detailed route (282.96 by 142.56 um die), drawn by `scripts/layout_picture.py` from the routed database: the eight data macros along the north edge as four column pairs with the M8 straps over them at the 21.6 um pitch, the tag macro west of them, the request store stacked on the west side, the M9 supply straps in red, the standard cells in grey with the routing faint behind them, and the band of port registers along the south edge under the wide-interface pins.

## Status

The block is not signed off.
The last complete sign-off run is the first full pass (commit ab187a9, runs/signoff-first-full.rst), which ended in SIGNOFF FAIL with 25 checks passed and four items open.
The first closing pass carried the fixes for those four and reached the post-route ECO stage.
Its routed database was then taken through fill and GDS without the ECO and judged by `signoff run` (runs/closing-pass.rst): the hold miss and the M7 width markers were gone, timing met (setup +25.8 ps at SS, hold +1.0 ps at FF), and three items failed, each traced to its cause and fixed in the flow: six pins over the transition limit at SS, 2.34% IR drop at the tag macro, and the router marker at `store_data[0]`, which comes from the abutted request store macros.
The second closing pass, `make signoff` from a clean clone with those fixes, routed with no router marker and was stopped in its ECO stage, before the ECO's detailed route (runs/closing-pass-2.rst). On the flow's extraction before the ECO it shows no transition miss, setup +5.3 ps at SS and hold -2.8 ps at FF on three endpoints, which the ECO mends with two buffers.
Each open item stands in `signoff/pending` with its figure and the state of its fix.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) with scan flops, 5% OCV and 40 ps of setup uncertainty.
Sign-off figures are from the runs on the first closing-pass layout, and flow figures from the closing passes, on the RTL of this commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 800 MHz, setup and hold at SS and FF | first closing-pass layout without ECO, `signoff` run: setup +25.8 ps at SS, hold +1.0 ps at FF; 6 pins over the 320 ps transition limit at SS | runs/closing-pass.rst |
| register clock `csr_clk` | 100 MHz, asynchronous | crossings passed | first full pass |
| clock tree | SRAM clock pins on the register tree; skew and insertion by an own script | own script, extracted, SS, first closing-pass layout: `clk` registers 347 to 435 ps (mean 402), macros 417 to 460 ps. The script's earlier figures lacked the extracted wires (fixed); the `signoff` run's sink arrivals give a mean of 377 ps at SS | runs/closing-pass.rst |
| port budgets | 500 ps requests and responses, 560 ps DRAM read data, 450 ps DRAM requests and writes, 4 ns register port | as constrained; sdc, constrained and clocks passed (port skew 36 ps); port registers within 3.4 um of their pins in the closing pass | first full pass, runs/port-band.rst |
| outline | 282.96 by 142.56 um die (40,340 um2), 2:1 at 52% | 280.8 by 140.4 um core, 53% after placement, 55% after the clock tree | closing pass, `check_floorplan` |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, rails M1 and M2, straps M8 (over the macros) and M9; the deck passed on the first closing-pass layout (87 of 435 windows) | runs/closing-pass.rst |
| static IR drop | 2% per rail | 2.34% on VDD, 2.35% on VSS at the tag macro on the first closing-pass layout (estimate: macro power from the specification); the macro grid now builds about twice the stacks, not yet judged | runs/closing-pass.rst |
| SLVT share | at most 25% of instances | 0.00% | `make check-slvt`, first full pass |
| hit latency | at most 9 cycles | 8 | `make sim` on this commit |
| scalar atomics | 1 per cycle to distinct lines | 1.000 on consecutive sets, 1.000 on stride two, 1.000 after a dirty eviction; 0.780 on random ways (not bounded) | `make sim` |
| hot line | 4 cycles per op | 4.000, the worse of the two start phases | `make sim` |
| reductions | 4 bytes per lane per cycle (25.6 GB/s with 8 lanes) | 4.000 | `make sim` |
| rebank | old-bank and rebanked streams equal cycle for cycle | 7,402, 2,978 and 1,491 beats equal on the RTL; the netlist run is from the first full pass | `make rebank` |
| scan | 16 chains in `clk` and one in `csr_clk`, each shifted | 17 chains, 16,007 flip-flops, shifted through in 1,061 cycles | `make check-scan`, first full pass |
| reset | no control output unknown after reset (four-state) | passed on the RTL and the synthesized netlist of this commit (CI) | `make check-fourstate` |
| instances | about 75,000 (corrected estimate) | 74,651 cells from synthesis, 81,881 after the clock tree | closing pass |
| mutants | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 20 of 20; the survivor is equivalent at the ports | `make ci-function` on this RTL |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `make ci-function` on this RTL |

## Documents

- `doc/spec.rst`: the specification, with pipeline, memories, floorplan, clocking and the derivation of sizes and margins
- `doc/interface.rst`: ports, encodings, order rules, registers, resets and the measured streams
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, port budgets and the hand-off views for placing the block in the expander
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `model/README.rst`: the Murphi models of the line table protocol and the pipeline
- `runs/runs.rst`: the table of runs and the records of runs that decided something

## Hand-off views

`make views` writes the views under `build/flow/final/`: `amu.gds`, the logical netlist `amu.v`, the netlist with fill, tap and supply pins `amu_physical.v`, the abstract `amu.lef`, Liberty at SS, TT and FF with a late and an early view each (`amu_slow.lib` and `amu_slow_min.lib`, and the same for `typical` and `fast`, each corner written in a session of its own), `amu.spef`, and a stand-alone SDC for each mode (`amu_func.sdc`, `amu_shift.sdc`), written from the timed database by `flow/handoff_sdc.tcl` and checked against the flow constraints by `make check-handoff-sdc`.
`make check-views` reads every view back: each Liberty pair against the block's flat timing at its corner in both modes, the abstract against the database, and both netlists linked against the kit.
`make pin-table` writes the pin table, which a `[[rebuilt]]` entry holds equal to the committed `doc/pins.csv`.
`doc/integration.rst` describes the views, what they rest on and how far the Liberty views stand from flat timing.

## Building and testing

The tools are those of the machine image: Verilator, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`/opt/orfs/flow`), KLayout, Icarus Verilog and the `signoff` command, which is the project's sign-off.
`jq` is installed by `.ci/run`, and `make model` installs `rumur`.
`build/` holds every result and can be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/amu.toml --only lock,design,bench,mutants,coverage`, the unit tests of the lane and the register block, the rebank proof, the flow through global placement with the floorplan and constraint checks, `signoff run --early` on the placed database, the four-state reset simulation on the RTL and the synthesized netlist, and each own check on its bad input.
On a machine with 12 cores or more the layout steps and the rest run as two lanes side by side, each step logged under `build/ci/` and printed in full when it fails.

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
| `make signoff` | the layout, the ECO stage, the hand-off views, every check of the `signoff` command with `--record`, and the own checks. From a clean checkout on 8 threads the closing pass took 4 h 11 min to the start of the ECO stage (detailed route 3 h 9 min); its full wall time is not yet measured |
