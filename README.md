# Alfalfa-AMU

Alfalfa-AMU (`amu`) is the memory-side atomic and reduction unit of a pooled CXL memory expander, one beside each DDR5 channel controller.
It executes fetch-add, swap, compare-swap, min/max and vector add on one 64-byte line at a time, for INT32, INT64 and FP32 elements and BF16 operands accumulated in FP32, with order kept per line.
The block is implemented flat on ASAP7 at 800 MHz, with eleven SRAM macros: a request store on two `fakeram7_64x256`, tags on one `fakeram7_128x64`, and a two-way line buffer of eight `fakeram_256x64`, four per way, which replace the withdrawn 256x256 shape at unchanged latency.

![routed amu](runs/amu_route.png)

The picture shows the signed-off layout of the second closing pass after detailed route, whose routing the ECO stage kept (282.96 by 142.56 um die), drawn by `scripts/layout_picture.py` from the routed database: the eight data macros along the north edge as four column pairs with the M8 straps over them at the 21.6 um pitch, the tag macro west of them, the request store stacked on the west side, the M9 supply straps in red, the standard cells in grey with the routing faint behind them, and the band of port registers along the south edge under the wide-interface pins. Release 1.1 changes no shape that the picture draws, only the threshold implant of 16,599 cells, so the picture is 1.1's layout too.

## Releases

| release | builds from | released at | what changed |
|---|---|---|---|
| 1.0 | the flow and RTL of commit 7c06d48 | commit aa028af (tag `v1.0`, which a fresh clone does not have) | first release |
| 1.1 | commit 268ece3 (flow: the leakage stage) | commit 89c2604 | leakage recovery by LVT-to-RVT swaps on the routed database; RTL, testbench, floorplan and routing as in 1.0 |
| 1.2 | commit 8bfee28 (the ECO in `eco/`, on 1.1's flow) | this commit, not signed off (the ECO's own timing floors) | the four event counters cleared by a register write, made as a functional ECO on 1.1's routed database with only the patch's nets routed again; repeaters on the three `scan_out` ports over 320 ps |

A release builds from a clean checkout of its commit with `make signoff`, in an empty build folder: make judges its cache by dates, so a build folder of another release would keep that release's results.

## Status

Release 1.3 is a new layout of the RTL, which now holds release 1.2's counter clear and two mends of the core reset boundary: the ports stay closed until the units behind them have been reset, and the register side reads the core reset pin through one two-flop synchronizer.
Its release run is one `make signoff` from a clean clone of the committed tree with `build/` an empty link, with its start and end written beside the build.
If it fails, the failure is found in its logs, mended in a commit, and `make signoff` is started again in the same build folder, which goes on from the first stage whose inputs changed; the record then gives every run with its start, end, wall time and what failed.

Release 1.2 is released but not signed off.
Its release run, one `make signoff` from a clean clone of 8bfee28 with an empty build folder, ran from 13:25 to 19:57 (6 h 31 min of wall time), with nothing beside it until its sign-off run had ended at 19:43, and exited with code 2: `signoff run signoff/amu_eco.toml --record` gave SIGNOFF PASS, with `[frozen]`, `equiv` and `rtl` among the 31 checks that passed, and every own check passed on the ECO's final database but `make check-eco-floors` (three of them run afterwards on the same build, below).
The ECO's close stage misses its own timing floors by 0.0035 to 0.0038 ps at four endpoints of lane 6, and the worst `shift` setup slack at SS falls from 832.58 to 832.29 ps (open list, `signoff/pending`).
Three different attempts (keep-outs round the tightest start paths, clock leaves off those paths with every corner timed alone, and keep-outs beside every clock net) took the miss from -103 ps to these figures, so by the requirements' rule for a target that three attempts have missed, the release goes on from this routed database with the miss listed.
`signoff run signoff/amu_eco.toml --release` on the same build, with its own output folder, gave SIGNOFF PASS (32 passed, `record` among them, within 2% of the recorded figures; antenna and levels not applicable), from 19:43 to 20:42 beside the own checks.

| release 1.2, release build | figure | run |
|---|---|---|
| patch | 90 changed and 10 new registers, 276 cone cells, 216 leaf buffers, 3 port repeaters and the repair's cells added, 199 cells removed | release run, `build/eco/reports/patch_cones.rpt` |
| nets routed | 768 of 84,736 (0.91%), 0 router markers, 1,525 s on 8 threads; 33 corner-spacing markers beside held nets mended, none left | release run, `build/eco/logs/route_nets.log` |
| setup at SS, `func` / `shift` (start, final) | +5.760 / +5.757 ps, +832.58 / +832.29 ps | close stage, one corner a session |
| hold at FF, both modes (start, final) | +2.14 / +2.14 ps | the same |
| `scan_out` ports over 320 ps (start, final) | 3 (436.2 ps worst at SS) / 0 (313.1 ps worst, `scan_out[3]`, which has no repeater; `scan_out[4]` 306.8 ps) | `make eco-port-report`, `make check-port-drive` |
| `signoff run signoff/amu_eco.toml --record` | SIGNOFF PASS, 31 passed (`frozen` 23 of 23, `equiv`, `rtl`, `slack` 42 of 42, `routing`, `drc`, `lvs`, `faults` 7 of 7 among them); antenna, levels and record not applicable; 20 figures written to `runs/signoff.csv` | release run |
| own checks | four-state (RTL, synthesis, final), SLVT 0.00%, scan shift of 17 chains (16,009 flops), clock arrivals, rebank on the final netlist (7,402, 2,956 and 1,491 beats equal), hand-off constraints, views, guard and port drive pass; floors fail | release run, `make eco-checks`; make started no check after the floors failed, so the scan shift, the rebank and the netlists' four-state runs were run afterwards on the same build |

After the release run, a fourth attempt at the floors changed the ECO route: the clock and scan-enable nets that only gain pins of the new flip-flops keep their wires, the three port nets keep theirs, cut at the repeaters, and the router joins only the new pins to them (`eco/kept_wires.tcl`; runs/eco-1.2.rst, section Kept wires).
On a development build copied from the release run's folder, that route reached no marker after 32 passes (3,245 s on 8 threads) and the close stage at SS held the lane-6 endpoints and the worst `func` slack, but one line-buffer macro address endpoint fell 0.0021 ps under its start slack and the worst `shift` slack read 832.24 ps.
FF hold stayed at +2.14 ps; the finish, the views and the sign-off run were not run on that route, and this commit has had no release run, so release 1.2 stays the build of 8bfee28 described above.
A fifth attempt traced both misses (runs/eco-1.2.rst, sections What moved the clock and the address path, and The `shift` floor and the reference register): the address endpoint slows through a side input of its path, whose net gained coupling to a repair buffer's net, and the mean clock arrival moves mostly through one clock branch beside the counters, but the port budget's reference register stays only while the summed shift of all registers lies within -44 to +8 ps, and the three new flip-flops with their two leaves alone add about +76 ps.
With the side-input nets protected, the one route that ended clean left two corner-spacing markers that the corner mend does not take, so it was not timed and the ECO scripts stay as they were.

The first three release runs, on an earlier machine, do not stand: the first was killed for memory beside a development run, the second was stopped after `14_leakage.odb` to take a fix of the ECO route, and the build of the third, which went on in the same folder and gave the same result as the run above, was lost with the machine before its `--release` run had been read (runs/eco-1.2.rst, section Release runs).

Release 1.2 lets a write of any value to `RETRY_COUNT`, `ERROR_COUNT`, `DISABLED_COUNT` or `DROP_COUNT` clear that counter (`doc/interface.rst`, section Registers); release 1.1 ignores such a write.
The change is made as a late change reaches a signed-off block, as a functional ECO on the routed database of release 1.1 before fill (`14_leakage.odb`), whose placement and wiring stay.
`rtl/`, `tb/`, `tests/` and `flow/` stay as released in 1.1, so the checkout still builds release 1.1 and `signoff/amu.toml` still signs it off (`make signoff-base`).
The RTL change, the reference model, the bench's tests and the unit test's cases are patches in `eco/`, which make applies to a copy under `build/eco/src`; `signoff/amu_eco.toml` includes the same locked limits and reads the patched copy.
The ECO's synthesis runs the flow's own script and settings in a work folder of its own (`build/eco/orfs`), after 1.1's synthesis.
`eco/patch_cones.py` finds the patch by function, because synthesis maps unchanged logic differently from run to run: it simulates every net of both netlists on the same weighted random values of the registers, ports and macro outputs, and takes a net of the new netlist as a leaf of the patch only where an old net with the same values is proved equal to it, by equal structure, on every value of a support of at most 20 inputs, or by Yosys's SAT solver on a miter of both cones.
Registers whose function changed, new registers and their cones back to those leaves are copied into the database under the prefix `eco12_` (registers keep the names of the new netlist); each leaf net feeds the cones through one new buffer at its driver, and start cells that nothing reads any more are removed.
The stage places the new cells near what they connect to and legalizes them with every start cell locked, hangs new flip-flops on leaf nets of their own clocks (none that clocks the tightest start paths) and stitches them into the chains, repairs the copied cones with every start cell and net `dont_touch` for setup in both modes and for hold, and then moves each new cell whose pins lie under held M2 wires or beside a supply via stack to the nearest free site where they are clear.
Only the patch's nets are routed, in a session of their own from the patched DEF in which every other net is special with its shapes as special wires (`eco/route_nets.tcl`), keeping one track away from the nets of the tightest start paths and not crossing them, and one track away from every other clock net, and their wiring is written back into the patched database (`eco/splice_nets.tcl`); no whole-die router runs.
The router there keeps its 20 nm corner-to-corner spacing between its own wires but not from the held special wires, so the router's checker is run on the spliced database (`eco/route_check.tcl`), each patch shape at a corner-spacing marker beside a held net is lengthened along its track until it runs beside the held corner, as the router does between routed wires (`eco/mend_corners.tcl`), and a second check stops the stage on any corner-spacing, short or spacing marker between a patch net and another net.
Parasitics are extracted in a session of their own, and the close stage (`eco/close.tcl`) times both modes at SS, TT and FF, one corner a session as the sign-off does, against floors from the start in the same build, gives a new cell its LVT twin only where a setup floor needs it, reports every missed floor (`make check-eco-floors` fails on them), and stops when a start cell outside the patch moved or changed master or a net outside it lost or changed a wire (`eco/guard.tcl`, also `make check-eco-guard`).
The same stage plans repeaters on the measured routes of the output ports over 320 ps (`scan_out[4]` at 436 ps, `scan_out[14]` at 402 ps and `scan_out[5]` at 379 ps at SS in 1.1, under the constraints' 5 fF load), and `make check-port-drive` holds every output port and every repeater input to 320 ps at SS, TT and FF.

The release run of 1.2 is one `make signoff` from a clean clone of the committed tree with `build/` an empty link, started first in a session on a quiet machine, with its start and end written beside the build.
If it fails, the failure is found in its logs, mended in a commit, and `make signoff` is started again in the same build folder, which goes on from the first stage whose inputs changed; a failure in the stages of release 1.1 up to `14_leakage.odb`, which reproduced byte for byte in the development build, is recorded and the run is started again in an empty folder.
The record (`runs/eco-1.2.rst`) then gives every run with its start, end, wall time and what failed, `runs/signoff.csv` gains the rows of the `--record` run that passed, and this README states the wall time and whether 1.2 was built by one `make signoff`.

Release 1.1 is signed off: its layout was built with the flow of commit 268ece3, and its records and documents are those of the commit named in the table above. `signoff run signoff/amu.toml --release` on the same build, with its own output folder, gave SIGNOFF PASS (32 checks passed, `[frozen]` and record among them; antenna and levels not applicable). `signoff/pending` was empty at that release.

Release 1.1 takes back standard-cell leakage without touching the RTL, the testbench, the floorplan, the clock tree or the routing of 1.0.
A new flow stage after the ECO stage (`flow/leakage.tcl`, `make leakage`) swaps LVT standard cells off the clock network for their RVT twins, which the kit draws alike apart from the threshold implant, wherever every endpoint's timing stays above its floor, and writes `14_leakage.odb`, which the finish stage reads in place of `13_eco.odb`.
It swapped 16,599 of the 20,857 candidates, 13,977 of them registers.
The floors come from the stage's start in the same build: at SS no endpoint's setup slack below the smaller of its start slack and 25 ps, and no mode's worst setup slack below the start's; hold at SS, TT and FF and transition and load at the three corners no worse than at the start.
The stage's own timing reads setup +5.28 ps at SS and hold +2.14 ps at FF before and +5.76 and +2.14 ps after, in `func`, and hold +2.14 ps at FF in `shift` before and after (runs/leakage-1.1.rst).
The sign-off configuration's `[frozen]` table holds the final layout to `13_eco.odb` in ports, logic, placement, clock tree, pins, pin order, outline and the wires and vias of M1 to M9, and `make check-swaps` checks by the stage's own guard that no cell was added, moved or resized and that no clock network cell changed master; four planted faults (`[[fault]]` in `signoff/amu.toml`) show the guard failing.

| leakage and power | release 1.0 | release 1.1 | run |
|---|---|---|---|
| standard-cell leakage at TT, sign-off run (workload activity, macros left out) | 62.312 uW | 25.967 uW (41.7%) | `signoff run --only power,ir` on the 1.0 database; the 1.1 `--record` run |
| standard-cell leakage at SS, own script (`make leakage-report`) | 617.656 uW | 284.185 uW (46.0%) | runs/leakage-1.1.rst |
| standard-cell leakage at TT, own script | 60.602 uW | 24.282 uW (40.1%) | runs/leakage-1.1.rst |
| total power at TT on the workload | 69.344 mW | 68.907 mW | the same sign-off runs |

The release build is a clean clone with an empty build folder: `make eco` at aa028af (2 h 0 min), then `make signoff` at 268ece3 in the same folder, which went on from `13_eco.odb` (1 h 31 min of wall time, 16:18 to 17:50, beside a development copy of the leakage stage until 16:50, two runs of `make leakage-report` and, from 17:42, the release run); the first `make signoff`, at 817a4ca, stopped in the leakage stage when the worst `shift` setup slack fell by 2.2 ps, which the stage did not yet guard.
So release 1.1 was not built by one `make signoff`; its stages before the leakage stage are 1.0's flow, unchanged.
That `make signoff` exited 0: its `signoff run signoff/amu.toml --record` gave SIGNOFF PASS (31 checks passed, `[frozen]` among them with 0 changes in ports, logic, placement, clock tree, pins, pin order, outline and every layer from M1 to M9, and `faults` with the four planted faults of the swap guard; antenna, levels and record not applicable), `runs/signoff.csv` is recorded from it, and the own checks passed on its final database: four-state reset, SLVT share 0.00%, scan shift of 17 chains, clock arrivals, rebank on the final netlist, hand-off constraints (2,690 and 2,691 figures agree), `make check-views` on the rebuilt views, and `make check-swaps` (16,599 swaps and no other change). The pin table of the rebuilt views equals `doc/pins.csv` (the `rebuilt` check).

Release 1.0 (runs/closing-pass-2.rst) was signed off on the build of the second closing pass, whose stages were started several times while the ECO stage was rewritten.
In the review of release 1.0 it was checked once with `make signoff` as one command from a clean clone of aa028af, on an empty build cache and a quiet machine: it exited 0 with SIGNOFF PASS (29 checks passed, with lock not applicable because no lock stood beside that clone), the own checks passed, and `runs/signoff.csv` came out equal in all 20 figures, in 4 h 31 min of wall time.
This replaces the earlier statement that 1.0's `make signoff` never ran as one command and its estimate of 5 h 40 min summed from stage times.

## Open items

Each item names the run that gave its figures.

- **The ECO's timing floors (block release 1.2).** In the release run of 8bfee28 the close stage, timing each corner alone, reads setup +5.757 ps at SS in `func` against the start's +5.760 ps, with four endpoints of lane 6 under 25 ps 0.0035 to 0.0038 ps below their start slack, and the worst `shift` slack at 832.29 ps against 832.58 ps; TT and FF hold their floors, and there is no new transition or load violator (release run, runs/eco-1.2.rst, `make check-eco-floors`). The lane-6 capture clocks run through `clknet_1_1_0_clk`, which lost its coupling to the old wire of `scan_out[5]` where the route took that net again on another path. The `shift` miss is the port budget of `rst_n`: its reference register is the one nearest the mean clock arrival, which moved by 0.026 ps, and registers near the mean lie 0.003 ps apart with late arrivals up to 1.4 ps apart, so the reference stays only while the mean moves by less than -0.0078 to +0.0014 ps. With the wires of the clock and scan-enable nets and the cut port nets kept (development build, SS only, section Kept wires), lane 6 and the `func` worst hold, a line-buffer macro address endpoint falls 0.0021 ps under its start slack and the `shift` worst reads 832.24 ps. The address endpoint slows through the side input `_092086_/A1`, whose net gained 0.154 fF of coupling to a repair buffer's net; with the nets at side inputs protected, three routes left shorts among the new cells of the register block's west column and the fourth, clean, left two corner-spacing markers that the mend does not take. The `shift` floor holds only while the mean lands beside a register whose late arrival is no later than the start reference's, which is 13% of the shifts from 0 to +500 ps and no margin that the patch keeps, since the three new flip-flops and their leaves alone take the reference to another register. The row stays in `signoff/pending` until the floors hold; what the next attempt needs is in the record's section Next.
- **Output arcs of the released view script.** `flow/views.tcl` takes each output's flat arrival, to which it fits the arc, after `write_timing_model`, which leaves nets without the parasitics that were read. For release 1.2 the FF `func` model of `scan_out[4]`, whose last stage is now the repeater's 158 um wire, came out 7.73 ps optimistic (model 477.50 ps, flat 469.77 ps, `make check-views` bound 3 ps); the ECO's view step (`eco/views.tcl`) reads the parasitics again after the model, and the same port's model is then 19.44 ps pessimistic, within the 40 ps bound, because the model adds the port's internal wire to the load. Release 1.1's views come from the released script and were within the bounds; the next layout pass should mend `flow/views.tcl` itself.
- **ECO routing of the frozen flow.** The ECO stage of the frozen flow (`flow/eco.tcl`) still has its branch for added or resized cells that clears every signal wire and routes the die again; releases 1.0 and 1.1 never took it, and release 1.2 keeps it as released because 1.1 must stay buildable. The next layout pass replaces it with the ECO route of release 1.2 (`eco/route_nets.tcl` and `eco/splice_nets.tcl`), which routes only the changed nets with every other net held.
- **Metal-only changes.** The ECO route of release 1.2 routes new and changed nets of new cells; a change made in metal alone would need spare cells to connect, and the layout has none. The next layout pass should place spare cells after global placement (inputs tied, `dont_touch`, flip-flops left free for the tree builder).
- **ECO route time.** The router's pin access and each of its passes sweep the whole die, whatever the number of patch nets, so the route of release 1.2's patch of 768 nets takes 8 to 14 minutes on 8 threads (476 to 840 s, runs/eco-1.2.rst), 25 minutes (1,525 s) in the release run on a slower machine, and 54 minutes (3,245 s, 32 passes) with kept wires, which leave the router less room among the new cells, and each of the two checks of the spliced database by the router's checker another 4.5 minutes (18.8 GB in eight strips of the die; 40 GB for the whole die at once); restricting the router and the checker to windows around the patch's nets would shorten both.
- **Patch size.** Synthesis encodes `u_csr`'s state machine one-hot, and its decodes of the new wider state differ from 1.1's on states that can not occur, so registers whose behaviour did not change (`csr_rdata`, `csr_ack`, the snapshot toggle) are patched too: 90 registers take a new data input, where 64 counters and the state bits would have served, with 276 cone cells and 216 leaf buffers (`build/eco/reports/patch_cones.rpt`, release run).
- **A mutant that the bench can not see.** A clear that drops the event at its own edge behaves at the ports like a correct clear one edge later, which the interface allows (the acknowledge follows the clearing edge by two to three `csr_clk` periods); only the unit test, which reads the counters inside `amu_csr`, kills it.
- **VSS drop at the west edge.** The static drop is 1.82% (12.8 mV) on VSS at the input buffer `input429` at (1.32, 1.62) um in the south-west corner, against 1.04% (7.3 mV) on VDD at the tag macro (`signoff run --only power,ir` on the release-1.0 database, runs/leakage-1.1.rst). The cell rails on M1 and M2 meet the M9 straps only; the straps repeat every 10.8 um with VDD at 8.95 um and VSS at 14.35 um from the die's west edge (flow/pdn.tcl sets the pattern by the pin channels between the data macros). West of the first strap of its net a rail is fed from one end only, over 13.3 um from the core edge for VSS and 7.9 um for VDD, where an inner rail is fed from both ends over 10.8 um. The drop of a uniformly loaded rail grows with the square of that length (L²/2 for one end, L²/8 between two straps), which gives the VSS stub about 6 times the drop of an inner rail and 2.8 times VDD's stub. The sign-off run's `ir/VSS.voltage.csv` shows it: the worst VSS drop falls from 12.8 mV at the core edge to 4.8 mV at x = 13.5 um and stays at 4 to 5 mV in the rows beyond, and VDD's west edge reads 5.9 mV. The next layout pass should add a VSS strap on M9 west of the first VDD strap, centred about 3.5 um from the die edge (5.4 um from the VDD strap, the pattern's own spacing), which shortens the VSS stub to about 2.5 um; the east edge (VSS stub 8.3 um, VDD 2.9 um) is within what VDD's west edge shows today. Releases 1.1 and 1.2 keep 1.0's grid.
- **Clock tree for a faster grade.** Register clock arrivals at SS span 314.5 to 406.7 ps (92 ps), and the insertion delay is about 30% of the 1,250 ps period (`make check-clock-skew`, second closing pass; 314.5 to 406.6 ps in release 1.1, runs/leakage-1.1.rst); the specification's Clocking section gives them beside the sign-off run's port skew of 22.7 ps against 62.5 ps. At a faster grade the same tree would cost more of the period: the constraints' 5% late derate on the 372.6 ps mean insertion is 18.6 ps taken from every path whose ends share little of the tree, and the 92 ps spread is skew that the tree builder did not aim at. A faster grade needs a tree with less insertion (fewer levels with stronger buffers, the trunk on the low-resistance upper layers), a skew target the builder holds (for example 30 ps over the registers), clock gates placed near the registers that they feed, and the port registers, whose budgets are taken against the mean arrival, at that mean.
- **CI time.** `make ci` gave 12 passed, 0 failed in 728 s (12.1 minutes) from a clean clone of 0fcad94 with an empty HOME, beside ECO check sessions, and in 1,027 s (17.1 minutes) from a clean clone of 8bfee28 beside a release run's layout, with the layout lane (synthesis and placement) as the long pole; earlier runs beside whole layout runs took 22 to 40 minutes against the 20-minute aim.
- **Leakage left after 1.1.** By the own script at TT the clock network keeps 7.9 uW of LVT leakage (a third of 1.1's 24.3 uW), by rule, since its delays set the tree's balance; taking it back needs a clock tree built with RVT buffers at the clock tree stage and balanced again, which is a layout pass. The 4,258 LVT candidates left would save 6.4 uW more, but all but 2.9 uW of it lie on paths with 25 to 50 ps of setup slack at SS, where a register's swap costs more than the slack above the 25 ps floor (runs/leakage-1.1.rst).
- **Leakage stage: suspects of a miss.** The cells taken back for a miss are those on its path, the loads of the path's nets, the registers on the clock nets of the path's registers and the endpoint's fan-in cone. Flip-flops on the upper nets of the capture register's clock path and of a port's reference register are not among them, so a hold miss of 0.013 ps at TT on `u_exec.g_lane[2].g_alu.u_lane.x2_unsigned/SI` (from the port `scan_in[6]`) was found only by halving its batches, and 79 cells in five groups were left out. The stage also runs 30 minutes, most of it in one thread.
- **Repeated code.** The loop that takes a cell's worst setup slack over its pins stands both in `flow/leakage.tcl` and in `scripts/leakage_report.tcl`, and the ECO repeats the frozen flow's GDS rule (`eco/eco.mk` against `flow/backend.mk`) and its parser of electrical violators (`eco/timing.tcl` against `flow/leakage.tcl`); `flow/` stays as released while release 1.1 must build from it, so they wait for the next layout pass.
- **1.0's thresholds.** Release 1.0 was not nearly all LVT, as the plan of release 1.1 took it to be: 59,481 of its 87,608 standard cells were RVT already, most of the combinational cells among them, and they leaked 8% of the standard cells' total (runs/leakage-1.1.rst).

## Targets and results

Figures are from the runs named in the last column, recorded in `runs/`.
Timing is at SS (0.63 V, 100 C) and FF with scan flops, 5% OCV, 40 ps of setup and 10 ps of hold uncertainty.
Layout figures are from the release-1.1 build (`make eco` at aa028af, then `make signoff` at 268ece3, runs/leakage-1.1.rst) and its sign-off run; rows that 1.1 does not change name the second closing pass (runs/closing-pass-2.rst), the build of release 1.0 on the RTL and flow of commit 7c06d48.
Release 1.2 keeps these figures outside its patch; its own are in the Status table above, and the sign-off run of its release run recorded setup +5.757 ps at SS, hold +2.137 ps at FF, 68.92 mW at TT on the workload and 655,368 um of wire (`runs/signoff.csv`).

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 800 MHz, setup and hold at SS and FF | `signoff` run, extracted: setup +5.76 ps at SS, hold +2.14 ps at FF, in both modes (1.0: +5.3 and +2.1 ps); slew, load and fanout met, worst transition 301.6 ps at SS against 320 ps (1.0: 293.7 ps) | runs/leakage-1.1.rst |
| register clock `csr_clk` | 100 MHz, asynchronous | crossings passed | runs/leakage-1.1.rst |
| clock tree | SRAM clock pins on the register tree; skew and insertion by an own script | own script, extracted, SS, without derate: `clk` registers 314.5 to 406.6 ps (mean 372.5, 1.0: 314.5 to 406.7, mean 372.6), macros 392.9 to 425.8 ps, `csr_clk` 81.0 ps; with the 5% late derate the register mean is 391.1 ps. The `signoff` clocks check passed, port skew 22.7 ps at SS against 62.5 ps | `make check-clock-skew`, runs/leakage-1.1.rst |
| port budgets | 500 ps requests and responses, 560 ps DRAM read data, 450 ps DRAM requests and writes, 4 ns register port | as constrained; sdc, constrained, exceptions and clocks passed (1.1); 1,213 port registers held in the south band, mean 1.3 um from their pins at placement (1.0, unchanged) | runs/leakage-1.1.rst, runs/closing-pass-2.rst |
| outline | 282.96 by 142.56 um die (40,340 um2), 2:1 at 52% | 280.8 by 140.4 um core, 53% after placement, 56% final (21,903 um2); 1.1 keeps outline, placement and pins (`[frozen]` passed) | runs/closing-pass-2.rst, runs/leakage-1.1.rst |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, rails M1 and M2, straps M8 (over the macros) and M9; routing and the DRC deck passed (87 of 435 windows in each release, and two more draws of 87 with seeds 2 and 3 on 1.0); 1.1 changes no wire or via on M1 to M9 (`[frozen]`); the kit has no antenna rules | runs/leakage-1.1.rst, runs/closing-pass-2.rst |
| static IR drop | 2% per rail | 1.04% on VDD at the tag macro, 1.77% on VSS at an input buffer in the south-west corner (`signoff` ir check; 1.0: 1.04% and 1.83%) (estimate: macro power from the specification) | runs/leakage-1.1.rst |
| SLVT share | at most 25% of instances | 0.00% | `make check-slvt`, runs/leakage-1.1.rst |
| standard-cell leakage (release 1.1) | at most half of 1.0's at TT, by the sign-off run | 25.967 uW against 62.312 uW, 41.7%; at SS by the own script 284.2 against 617.7 uW, 46.0% | `signoff` power check, `make leakage-report`, runs/leakage-1.1.rst |
| hit latency | at most 9 cycles | 8 | `make sim` on this commit |
| scalar atomics | 1 per cycle to distinct lines | 1.000 on consecutive sets, 1.000 on stride two, 1.000 after a dirty eviction; 0.780 on random ways (not bounded) | `make sim` |
| hot line | 4 cycles per op | 4.000, the worse of the two start phases | `make sim` |
| reductions | 4 bytes per lane per cycle (25.6 GB/s with 8 lanes) | 4.000 | `make sim` |
| rebank | old-bank and rebanked streams equal cycle for cycle | 7,402, 2,978 and 1,491 beats equal on the RTL and on the final netlist | `make rebank`, `make rebank-netlist` in runs/leakage-1.1.rst |
| scan | 16 chains in `clk` and one in `csr_clk`, each shifted | 17 chains, 16,003 flip-flops, shifted through in 1,061 cycles on the final netlist | `make check-scan`, runs/leakage-1.1.rst |
| reset | no control output unknown after reset (four-state) | passed on the RTL, the synthesized and the final netlist | `make check-fourstate`, runs/leakage-1.1.rst |
| instances | about 75,000 (corrected estimate) | 74,651 cells from synthesis, 82,672 in the final logical netlist (without fill and taps); 1.1 adds and removes none | runs/closing-pass-2.rst, runs/leakage-1.1.rst |
| power | (workload power for the IR drop) | 68.9 mW at TT on the workload (1.0: 69.3 mW), 42.2 mW of it macros | runs/leakage-1.1.rst |
| mutants | 85% of 30, and 70% of 20 in control logic | 29 of 30 and 20 of 20; the survivor is equivalent at the ports | `signoff` run, runs/leakage-1.1.rst |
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
The views of release 1.2 are written by `make eco-views` under `build/eco/final/` from the ECO's final database, by the released scripts with the view step's parasitics read again after each model, and those of release 1.1 by `make views`. `doc/integration.rst` describes them, what they rest on and how far the Liberty views stand from flat timing.

## Building and testing

The tools are those of the machine image: Verilator, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`/opt/orfs/flow`), KLayout, Icarus Verilog and the `signoff` command, which is the project's sign-off.
`jq` is installed by `.ci/run`, and `make model` installs `rumur`.
`build/` holds every result and can be a link to a cache folder.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/amu.toml --only lock,design,bench,mutants,coverage` and the same for `signoff/amu_eco.toml` on the patched copy of release 1.2, the unit tests of the lane and the register block on the released sources and on the patched copy, the rebank proof, the flow through global placement with the floorplan and constraint checks, `signoff run --early` on the placed database, the four-state reset simulation on the RTL and the synthesized netlist, and each own check on its bad input.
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
| `make checks` | the project's own checks on the final database (`FINAL_DB` names another): four-state reset, SLVT share, scan shift, clock arrivals, rebank on the netlist, hand-off constraints, the views read back (`make check-views`) and the threshold swaps (`make check-swaps`) |
| `make leakage` | the leakage recovery stage: `14_leakage.odb` from `13_eco.odb` and the ECO stage's SPEF (`make eco-parasitics`) |
| `make check-swaps` | the leakage stage's database against its start by the stage's own guard: nothing but LVT cells off the clock network taking their RVT twins (`SWAP_START`, `SWAP_DB` name others) |
| `make leakage-report` | standard-cell leakage by threshold class and group at TT, SS and FF, binned by setup slack at SS (`LEAKAGE_DB`, `LEAKAGE_SPEF`; `SIGNOFF_POWER` adds a sign-off run's leakage of the same cells) |
| `make eco-sources` | the patched copy of release 1.2 under `build/eco/src`, with its design file `build/eco/design.json` |
| `make eco-sim`, `make eco-rebank`, `make eco-csr-test`, `make eco-lane-test` | the bench runs, the rebank proof and the unit tests on the patched copy |
| `make eco-synth` | the patched RTL synthesized by the flow's own script and settings in `build/eco/orfs`, after 1.1's synthesis |
| `make eco-patch`, `make eco-close`, `make eco-gds`, `make eco-views` | the ECO's stages on `14_leakage.odb`: the patch (`15_patch.odb`), the route of its nets (`16_route.odb`), extraction, the floors, threshold and guard (`17_eco.odb`), then fill, GDS and views under `build/eco/final` by the released scripts |
| `make eco-checks` | the own checks on the ECO's final database, in `build/eco/checks`, with the ECO's netlist, chain order, views, constraints and parasitics, the guard (`make check-eco-guard`), the port transitions (`make check-port-drive`) and the close stage's floors (`make check-eco-floors`) |
| `make eco-port-report` | the transition of every output port at SS, TT and FF under the hand-off load, with its driver and wire length, on 1.1's database |
| `make signoff` | release 1.2: the layout of release 1.1 through its leakage stage, the ECO, its views, every check of the `signoff` command on `signoff/amu_eco.toml` with `--record`, and the own checks on the ECO's final database |
| `make signoff-base` | release 1.1: its layout, finish, views, every check of the `signoff` command on `signoff/amu.toml` with `--record`, and the own checks; 4 h 31 min for release 1.0 as one command on a quiet machine, to which release 1.1 adds the leakage stage's 30 minutes (runs/leakage-1.1.rst) |
