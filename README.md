# Alfalfa-AMU

Alfalfa-AMU (`amu`) is the memory-side atomic and reduction unit of a pooled CXL memory expander, one beside each DDR5 channel controller.
It executes fetch-add, swap, compare-swap, min/max and vector add on one 64-byte line at a time, for INT32, INT64 and FP32 elements and BF16 operands accumulated in FP32, with order kept per line.
The block is implemented flat on ASAP7 at 800 MHz, with eleven SRAM macros: a request store on two `fakeram7_64x256`, tags on one `fakeram7_128x64`, and a two-way line buffer of eight `fakeram_256x64`, four per way, which replace the withdrawn 256x256 shape at unchanged latency.

![routed amu](runs/amu_route.png)

The picture shows the signed-off layout of the second closing pass after detailed route, whose routing the ECO stage kept (282.96 by 142.56 um die), drawn by `scripts/layout_picture.py` from the routed database: the eight data macros along the north edge as four column pairs with the M8 straps over them at the 21.6 um pitch, the tag macro west of them, the request store stacked on the west side, the M9 supply straps in red, the standard cells in grey with the routing faint behind them, and the band of port registers along the south edge under the wide-interface pins.

## Status

Release 1.0, tagged `v1.0`. The block is signed off.
The second closing pass (runs/closing-pass-2.rst) is `make signoff` from a clean clone; `signoff run signoff/amu.toml --record` on its build gave SIGNOFF PASS (30 checks passed; frozen, antenna, levels and record not applicable), and `runs/signoff.csv` holds its 20 figures.
The project's own checks pass on its final database: four-state reset, SLVT share, scan shift, clock arrivals, rebank on the final netlist, hand-off constraints and `make check-views`, the last once `shift` timing models were added to the views (it had failed on a `shift` row timed on the `func` model).
`signoff run signoff/amu.toml --release` on the same build, with the release bars and its own output folder, gave SIGNOFF PASS (31 checks passed, record among them within 2% of `runs/signoff.csv`; frozen, antenna and levels not applicable).
`signoff/pending` is empty.

The pass was not one uninterrupted command.
Its global route was started again once with a changed hold margin; its ECO stage was started five times while the stage was rewritten (its detailed route rerouted every net and crashed, swapped cells lost their wires, and an extraction in the same session rewrote the wires that the stage then wrote); and the sign-off run of its `make signoff` stopped at once because a run of the previous start still held the output folder, so the same `make signoff-run` was started by hand.
Each later start went on from the databases of the stages before it, whose inputs had not changed, and the last run of every stage used the script of commit 7c06d48, the flow and RTL that the figures below come from.
Summed from the stage times, `make signoff` takes about 5 h 40 min on this machine (detailed route 2 h 13 min on 12 threads, sign-off run 69 min on 11 cores beside other runs).

DRC beyond the first sample: the deck found no marker outside the rules that the kit's own blocks break too on two more draws of 87 windows each (`--seed 2` and `--seed 3`).

Open and noticed: the ECO stage's branch for added cells (full reroute) has never run; CI takes 32 to 40 minutes against the 20-minute aim (9 passed, 0 failed in 2,422 s from a clean clone of 7c06d48, beside a sign-off run), with the layout lane as the long pole.

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) and FF with scan flops, 5% OCV, 40 ps of setup and 10 ps of hold uncertainty.
Layout figures are from the second closing pass (`make signoff`, runs/closing-pass-2.rst) and its sign-off run, on the RTL and flow of commit 7c06d48.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 800 MHz, setup and hold at SS and FF | `signoff` run, extracted: setup +5.3 ps at SS, hold +2.1 ps at FF, in both modes; slew, load and fanout met | runs/closing-pass-2.rst |
| register clock `csr_clk` | 100 MHz, asynchronous | crossings passed | runs/closing-pass-2.rst |
| clock tree | SRAM clock pins on the register tree; skew and insertion by an own script | own script, extracted, SS, without derate: `clk` registers 314.5 to 406.7 ps (mean 372.6), macros 392.9 to 425.8 ps, `csr_clk` 81.1 ps; with the 5% late derate the register mean is 391.2 ps. The `signoff` clocks check passed | `make check-clock-skew`, runs/closing-pass-2.rst |
| port budgets | 500 ps requests and responses, 560 ps DRAM read data, 450 ps DRAM requests and writes, 4 ns register port | as constrained; sdc, constrained, exceptions and clocks passed; 1,213 port registers held in the south band, mean 1.3 um from their pins at placement | runs/closing-pass-2.rst |
| outline | 282.96 by 142.56 um die (40,340 um2), 2:1 at 52% | 280.8 by 140.4 um core, 53% after placement, 56% final (21,903 um2) | runs/closing-pass-2.rst |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, rails M1 and M2, straps M8 (over the macros) and M9; routing and the DRC deck passed (87 of 435 windows, and two more draws of 87 with seeds 2 and 3); the kit has no antenna rules | runs/closing-pass-2.rst |
| static IR drop | 2% per rail | 1.04% on VDD at the tag macro, 1.83% on VSS at an input buffer in the south-west corner (`signoff` ir check) (estimate: macro power from the specification) | runs/closing-pass-2.rst |
| SLVT share | at most 25% of instances | 0.00% | `make check-slvt`, runs/closing-pass-2.rst |
| hit latency | at most 9 cycles | 8 | `make sim` on this commit |
| scalar atomics | 1 per cycle to distinct lines | 1.000 on consecutive sets, 1.000 on stride two, 1.000 after a dirty eviction; 0.780 on random ways (not bounded) | `make sim` |
| hot line | 4 cycles per op | 4.000, the worse of the two start phases | `make sim` |
| reductions | 4 bytes per lane per cycle (25.6 GB/s with 8 lanes) | 4.000 | `make sim` |
| rebank | old-bank and rebanked streams equal cycle for cycle | 7,402, 2,978 and 1,491 beats equal on the RTL and on the final netlist | `make rebank`, `make rebank-netlist` in runs/closing-pass-2.rst |
| scan | 16 chains in `clk` and one in `csr_clk`, each shifted | 17 chains, 16,003 flip-flops, shifted through in 1,061 cycles on the final netlist | `make check-scan`, runs/closing-pass-2.rst |
| reset | no control output unknown after reset (four-state) | passed on the RTL, the synthesized and the final netlist | `make check-fourstate`, runs/closing-pass-2.rst |
| instances | about 75,000 (corrected estimate) | 74,651 cells from synthesis, 82,672 in the final logical netlist (without fill and taps) | runs/closing-pass-2.rst |
| power | (workload power for the IR drop) | 69.3 mW at TT on the workload, 42.2 mW of it macros | runs/closing-pass-2.rst |
| mutants | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 20 of 20; the survivor is equivalent at the ports | `signoff` run, runs/closing-pass-2.rst |
| coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `make ci-function` on this RTL |

## Documents

- `doc/spec.rst`: the specification, with pipeline, memories, floorplan, clocking and the derivation of sizes and margins
- `doc/interface.rst`: ports, encodings, order rules, registers, resets and the measured streams
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, port budgets and the hand-off views for placing the block in the expander
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `model/README.rst`: the Murphi models of the line table protocol and the pipeline
- `runs/runs.rst`: the table of runs and the records of runs that decided something

## Hand-off views

`make views` writes the views under `build/flow/final/`: `amu.gds`, the logical netlist `amu.v`, the netlist with fill, tap and supply pins `amu_physical.v`, the abstract `amu.lef`, Liberty at SS, TT and FF with a late and an early view each, for `func` (`amu_slow.lib` and `amu_slow_min.lib`, and the same for `typical` and `fast`) and for `shift` (`amu_slow_shift.lib` and `amu_slow_shift_min.lib`, and so on), each corner and mode written in a session of its own, `amu.spef`, and a stand-alone SDC for each mode (`amu_func.sdc`, `amu_shift.sdc`), written from the timed database by `flow/handoff_sdc.tcl` and checked against the flow constraints by `make check-handoff-sdc`.
`make check-views` reads every view back: each Liberty pair against the block's flat timing at its corner and mode, the abstract against the database, and both netlists linked against the kit.
`make pin-table` writes the pin table, which a `[[rebuilt]]` entry holds equal to the committed `doc/pins.csv`.
The views of the release are those of the signed-off build of the second closing pass. `doc/integration.rst` describes them, what they rest on and how far the Liberty views stand from flat timing.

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
| `make signoff` | the layout, the ECO stage, the hand-off views, every check of the `signoff` command with `--record`, and the own checks; about 5 h 40 min summed from the stage times of the second closing pass (runs/closing-pass-2.rst) |
