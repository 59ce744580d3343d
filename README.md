# Alfalfa-AMU

Alfalfa-AMU (`amu`) is the memory-side atomic and reduction unit of a pooled CXL memory expander, one beside each DDR5 channel controller.
It executes fetch-add, swap, compare-swap, min/max and vector add on one 64-byte line at a time, for INT32, INT64 and FP32 elements and BF16 operands accumulated in FP32, with order kept per line.
The block is implemented flat on ASAP7 at 800 MHz, with eleven SRAM macros: a request store on two `fakeram7_64x256`, tags on one `fakeram7_128x64`, and a two-way line buffer of eight `fakeram_256x64`, four per way, which replace the withdrawn 256x256 shape at unchanged latency.

![routed amu](runs/amu_route.png)

The picture shows the routed layout of release 1.4 (282.96 by 142.56 um die), drawn by `scripts/layout_picture.py` from the final DEF without the filler cells: the eight data macros along the north edge as four column pairs with the M8 straps over them at the 21.6 um pitch, the tag macro west of them, the request store stacked on the west side, the M9 supply straps in red, the standard cells in grey with the routing faint behind them, and the band of port registers along the south edge under the wide-interface pins.

## Releases

| release | builds from | released at | what changed |
|---|---|---|---|
| 1.0 | the flow and RTL of commit 7c06d48 | commit aa028af (tag `v1.0`, which a fresh clone does not have) | first release |
| 1.1 | commit 268ece3 (flow: the leakage stage) | commit 89c2604 | leakage recovery by LVT-to-RVT swaps on the routed database; RTL, testbench, floorplan and routing as in 1.0 |
| 1.2 | commit 8bfee28 (the ECO in `eco/`, on 1.1's flow) | commit 6760a94, not signed off (the ECO's own timing floors) | the four event counters cleared by a register write, made as a functional ECO on 1.1's routed database; repeaters on the three `scan_out` ports over 320 ps |
| 1.3 | commit a828222 | commit d43c405 | a new layout of the RTL, which now holds 1.2's counter clear, with the core reset boundary mended: the ports stay closed until the units behind them have been reset, and the register side reads the core reset through one synchronizer |
| 1.4 | commit 12dfe6e | this commit | a new layout of the RTL with the refusal counters' events gated by the ingress reset, so a beat refused just before a core reset, which the reset discards, is not counted |

A release builds from a clean checkout of its commit with `make signoff`, in an empty build folder: make judges its cache by dates, so a build folder of another release would keep that release's results.
The scripts and patches of release 1.2's ECO (`eco/`, `signoff/amu_eco.toml`, `signoff/amu_eco_frozen.toml`) stay in the tree outside the build and CI; they run at commit 6760a94.

## Status

Release 1.4 is signed off.
Its release run, one `make signoff` from a clean clone of 12dfe6e with `build/` an empty link, ran from 00:53 to 03:00 (2 h 7 min of wall time) and exited 0, with CI on another clone beside it for its first 12 minutes and nothing beside it after.
Its `signoff run signoff/amu.toml --record` gave SIGNOFF PASS (30 checks passed, `crossings`, `equiv`, `rtl`, `frozen`, `slack`, `drc`, `lvs` and `faults` among them; lock, antenna, levels and record not applicable, the lock because no lock stands beside a clone under `/var/cache`), and every own check passed.
`signoff run signoff/amu.toml --release` on the release build, with its own output folder, gave SIGNOFF PASS (31 passed, `record` among them within 2% of the recorded figures; lock, antenna and levels not applicable), from 03:02 to 03:28, and `signoff/pending` is empty.

| release 1.4 | figure | run |
|---|---|---|
| setup at SS, `func` / `shift` | +21.6 / +786.5 ps (1.3: +16.2 / +785.3 ps) | sign-off run |
| hold at FF, both modes | +3.9 ps (1.3: +3.3 ps) | sign-off run |
| synthesis | 74,746 cells (1.3: 74,992) | sign-off run, `size` |
| leakage stage | 16,683 of 20,947 LVT candidates swapped to RVT, 36.3 uW saved at TT | `14_leakage.odb`, flow log |
| standard-cell leakage at TT | 26.2 uW (1.3: 25.8 uW) | sign-off run, `power/instances.tsv` without the macros |
| wire | 648,086 um, 877,607 vias, 0 router violations | sign-off run |
| `scan_out` ports over 320 ps at SS | 2 (`scan_out[14]` 425.3 ps, `scan_out[6]` 385.5 ps; 1.3: `scan_out[4]` and `scan_out[14]`), since the flow places no port repeaters | `eco/port_report.tcl` by hand on the release build |

Release 1.4 mends one defect of the RTL of release 1.3 (runs/refusal-1.4.rst).
The event counters are cleared by the core reset synchronizer's output, two `clk` edges before the reset tree releases the ingress, so after a core reset pulse that held no rising `clk` edge a beat refused at the edge before the pulse was counted in `RETRY_COUNT`, `ERROR_COUNT` or `DISABLED_COUNT`, although the reset discarded it.
The three refusal events are now gated with the ingress reset at the register block, as the drop event already was with the DRAM unit's reset.
The bench's new case, a patch in `tests/bench` like those of release 1.3, fails before the mend for each of the three counters.

Release 1.3 mended two defects of the RTL of release 1.2 at the core reset boundary (runs/reset-1.3.rst).
After a core reset pulse that held no rising `clk` edge, the ports opened one edge before the units behind them were cleared and let an old `rsp`, `mrq` and `mwr` beat out; they now open only once the reset tree has cleared `amu_resp` and `amu_dram`.
The register side used the asynchronously asserted output of a reset synchronizer in several flip-flops, which could take it at different edges and hang the register port after a flush or clear; it now reads `rst_n` through one two-flop synchronizer, and the read generation moves from the reset tree.
The counter clear of release 1.2 is in `rtl/`, and the locked bench gains the tests of releases 1.2 to 1.4 as patches in `tests/bench`, applied to a copy under `build/src`.
Release 1.3 is signed off (runs/reset-1.3.rst).

Release 1.2 made the counter clear a functional ECO on 1.1's routed database and was not signed off: its close stage missed its own timing floors by 0.0035 to 0.29 ps, and the worst `shift` floor holds only within a window of clock shifts that the new flip-flops leave (runs/eco-1.2.rst).
Release 1.1 is signed off (runs/leakage-1.1.rst), and release 1.0 too (runs/closing-pass-2.rst).

## Open items

Each item names the run that gave its figures.

- **`scan_out` transitions.** Two scan outputs exceed the kit's 320 ps transition under the constraints' 5 fF load in release 1.4: `scan_out[14]` at 425.3 ps at SS (387.0 ps at TT, 367.4 ps at FF), driven by a `BUFx4_ASAP7_75t_R` over 290 um of wire, and `scan_out[6]` at 385.5 ps at SS (334.2 ps at TT), driven by a `BUFx3_ASAP7_75t_R` over 278 um, each buffer beside its chain's last flip-flop (`eco/port_report.tcl` by hand on the release build of 1.4, runs/refusal-1.4.rst). The sign-off command's electrical check does not judge ports, and `shift` timing passes. Release 1.2 placed repeaters on such routes by its ECO (`eco/port_repeaters.tcl`); the flow places none, so the next layout change should plan them in the flow after routing.
- **`STATUS` after a short core reset.** The register side reads `rst_n` through a plain two-flop synchronizer, so a core reset pulse that holds no rising `csr_clk` edge does not show in `STATUS.CORE_RESET`, and `STATUS` can read 0 for up to three `csr_clk` periods after it, before `COPY_PENDING` rises (Interface, section Resets). A synchronizer behind the reset synchronizer would catch such pulses, but it moves the register side's view of the end of a core reset two edges later, and the locked bench's generation case then fails (runs/reset-1.3.rst).
- **A check that a mutant passes.** The unit test's read of `FLUSH` in a core reset can not tell the `core_running` term of `BUSY` from the flush engine's own reset, which clears it at the same edge (runs/reset-1.3.rst).
- **Output arcs of the view script.** `flow/views.tcl` takes each output's flat arrival, to which it fits the arc, after `write_timing_model`, which leaves nets without the parasitics that were read; release 1.2's ECO view script (`eco/views.tcl`) reads them again, and `flow/views.tcl` should do the same.
- **ECO routing of the flow.** The ECO stage (`flow/eco.tcl`) keeps its branch for added or resized cells that clears every signal wire and routes the die again; releases 1.3 and 1.4 did not take it (no cell added). Release 1.2's route of the changed nets alone (`eco/route_nets.tcl`, `eco/splice_nets.tcl`) would replace it.
- **Metal-only changes.** The layout has no spare cells, so a change in metal alone has nothing to connect to; spare cells placed after global placement (inputs tied, `dont_touch`) would allow one.
- **VSS drop at the west edge.** The static drop is 1.80% (12.6 mV) on VSS at a hold buffer in the south-west corner against 1.04% on VDD (sign-off run of release 1.4). The cell rails on M1 and M2 meet the M9 straps only, and west of the first VSS strap (14.35 um from the die's west edge) a rail is fed from one end; a VSS strap on M9 about 3.5 um from the west edge would shorten that stub to about 2.5 um.
- **Clock tree for a faster grade.** Register clock arrivals at SS span 311.7 to 408.7 ps (97 ps) without derate, and the insertion delay is about 30% of the period (arrival check, release 1.4). A faster grade needs less insertion (fewer levels with stronger buffers, the trunk on upper layers) and a skew target that the tree builder holds.
- **Leakage left after the leakage stage.** The clock network keeps its LVT cells by rule, since its delays set the tree's balance, and 4,264 LVT candidates stay where a swap would cost more than the slack above the 25 ps floor (leakage stage of release 1.4: 16,683 of 20,947 swapped).
- **Repeated code.** The loop that takes a cell's worst setup slack over its pins stands both in `flow/leakage.tcl` and in `scripts/leakage_report.tcl`.

## Targets and results

Figures are from the release run of 1.4 and its sign-off run (runs/refusal-1.4.rst) unless the last column names another run.
Timing is at SS (0.63 V, 100 C) and FF with scan flops, 5% OCV, 40 ps of setup and 10 ps of hold uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 800 MHz, setup and hold at SS and FF | `signoff` run, extracted: setup +21.6 ps at SS, hold +3.9 ps at FF, in both modes (1.3: +16.2 and +3.3 ps); slew, load and fanout met | sign-off run |
| register clock `csr_clk` | 100 MHz, asynchronous | crossings passed, 216 crossings under 14 entries | sign-off run |
| clock tree | SRAM clock pins on the register tree; skew and insertion by an own script | own script, extracted, SS, without derate: `clk` registers 311.7 to 408.7 ps (mean 369.6), macros 380.4 to 413.2 ps, `csr_clk` mean 80.1 ps; with the 5% late derate the register mean is 388.1 ps; the `signoff` clocks check passed, port skew 21.8 ps at SS against 62.5 ps | `make check-clock-skew`, sign-off run |
| port budgets | 500 ps requests and responses, 560 ps DRAM read data, 450 ps DRAM requests and writes, 4 ns register port | as constrained; sdc, constrained, exceptions and clocks passed | sign-off run |
| outline | 282.96 by 142.56 um die (40,340 um2), 2:1 at 52% | 280.8 by 140.4 um core, 52% at the floorplan, 55.6% final (12,687 um2 of cells and 9,091 um2 of macros) | sign-off run |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, rails M1 and M2, straps M8 (over the macros) and M9; routing and the DRC deck passed; the kit has no antenna rules | sign-off run |
| static IR drop | 2% per rail | 1.04% on VDD at the tag macro, 1.80% on VSS at a hold buffer in the south-west corner (estimate: macro power from the specification) | sign-off run |
| SLVT share | at most 25% of instances | 0.00% | `make check-slvt` |
| hit latency | at most 9 cycles | 8 | `make sim` |
| scalar atomics | 1 per cycle to distinct lines | 1.000 on consecutive sets, 1.000 on stride two, 1.000 after a dirty eviction; 0.780 on random ways (not bounded) | `make sim` |
| hot line | 4 cycles per op | 4.000, the worse of the two start phases | `make sim` |
| reductions | 4 bytes per lane per cycle (25.6 GB/s with 8 lanes) | 4.000 | `make sim` |
| rebank | old-bank and rebanked streams equal cycle for cycle | 7,402, 2,956 and 1,491 beats equal on the RTL and on the final netlist | `make rebank`, `make rebank-netlist` |
| scan | 16 chains in `clk` and one in `csr_clk`, each shifted | 17 chains, 16,012 flip-flops, shifted through in 1,061 cycles on the final netlist | `make check-scan` |
| reset | no control output unknown after reset (four-state) | passed on the RTL, the synthesized and the final netlist | `make check-fourstate` |
| instances | about 75,000 (corrected estimate) | 74,746 cells from synthesis, 82,545 placed cells without fill and taps | sign-off run |
| power | (workload power for the IR drop) | 69.1 mW at TT on the workload, 42.2 mW of it macros; standard-cell leakage 26.2 uW at TT (62.3 uW in 1.0) | sign-off run |
| mutants | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 20 of 20; the survivor is equivalent at the ports | sign-off run |
| coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | sign-off run |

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
The views of release 1.2 are written by `make eco-views` under `build/eco/final/` from the ECO's final database, by the released scripts with the view step's parasitics read again after each model, and those of release 1.1 by `make views`. `doc/integration.rst` describes them, what they rest on and how far the Liberty views stand from flat timing.

## Building and testing

The tools are those of the machine image: Verilator, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`/opt/orfs/flow`), KLayout, Icarus Verilog and the `signoff` command, which is the project's sign-off.
`jq` is installed by `.ci/run`, and `make model` installs `rumur`.
`build/` holds every result and can be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/amu.toml --only lock,design,bench,mutants,coverage` on the bench copy under `build/src` (the locked bench with the patches of `tests/bench`), the unit tests of the lane and the register block, the rebank proof, the flow through global placement with the floorplan and constraint checks, `signoff run --early` on the placed database, the four-state reset simulation on the RTL and the synthesized netlist, and each own check on its bad input.
On a machine with 12 cores or more the layout steps and the rest run as two lanes side by side, each step logged under `build/ci/` and printed in full when it fails.

| target | what it does |
|---|---|
| `make bench-sources` | the locked bench under `tb/` copied to `build/src` with the patches of `tests/bench` (the counter clear's model and cases, the core reset pulses, the refused beats before a pulse), and its design file `build/src/design.json` |
| `make sim` | the twelve bench runs on the RTL |
| `make rebank` | the bench on the old 256x256 bank model and on the rebanked RTL, with the response streams compared cycle for cycle |
| `make lane-test`, `make csr-test` | unit tests of `amu_lane` and `amu_csr` |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under `build/flow` |
| `make chains`, `make cts`, `make route`, `make gds`, `make views` | scan chains, clock tree, routing, GDS and the hand-off views (netlist, LEF, Liberty by corner, SPEF, SDC) |
| `make pin-table` | the table of every signal port with its edge, order, layer and centre, from the final database or `PIN_DB` |
| `make check-handoff-sdc` | each mode timed on the final database with the flow constraints and with the hand-off constraints, which must agree; `make check-handoff-sdc-bad` shows it fail |
| `make checks` | the project's own checks on the final database (`FINAL_DB` names another): four-state reset, SLVT share, scan shift, clock arrivals, rebank on the netlist, hand-off constraints, the views read back (`make check-views`) and the threshold swaps (`make check-swaps`) |
| `make leakage` | the leakage recovery stage: `14_leakage.odb` from `13_eco.odb` and the ECO stage's SPEF (`make eco-parasitics`) |
| `make check-swaps` | the leakage stage's database against its start by the stage's own guard: nothing but LVT cells off the clock network taking their RVT twins (`SWAP_START`, `SWAP_DB` name others) |
| `make leakage-report` | standard-cell leakage by threshold class and group at TT, SS and FF, binned by setup slack at SS (`LEAKAGE_DB`, `LEAKAGE_SPEF`; `SIGNOFF_POWER` adds a sign-off run's leakage of the same cells) |
| `make signoff` | the release: the layout through its leakage stage, fill, GDS and views, every check of the `signoff` command on `signoff/amu.toml` with `--record`, and the own checks on the final database |
