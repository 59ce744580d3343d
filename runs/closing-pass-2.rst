Second closing pass
===================

The second closing pass is ``make signoff`` from a clean clone, started on the fixes that the sign-off run on the first closing-pass layout asked for (``closing-pass.rst``).
The RTL is unchanged.
The flow differs from the first closing pass in these places:

* the request store macros stand 0.48 um apart, against the router marker at ``store_data[0]``
* the macro grid's M8 straps have a 21.6 um pitch, against the IR drop at the macros
* global route repairs slew and load with a 15% margin
* the ECO stage repairs slew and load before hold, mends only what fails on the extracted parasitics, and keeps the routing when it changes nothing
* the detailed route and the ECO stage run on 12 threads, every other stage on 8

The scripts of the stages after global route were updated in the clone while the run went on, each before its stage started.
The global route stage was stopped once, 40 minutes in, when a 20 ps hold margin proved too costly (below), and the same ``make signoff`` was started again in the same build folder, so that it went on from the clock tree database.
The ECO stage was started five times in the same build folder while it was rewritten (below), each start going on from the routed database.
The sign-off run of the last ``make signoff`` stopped at once, because a run of the start before still held its output folder; the own checks of that ``make`` ran, and ``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` was then started by hand on the same build.
It gave SIGNOFF PASS, and the block is signed off on this build.
The flow and RTL of this build are those of commit 7c06d48; the GDS stage of that commit streams the final DEF itself, and a GDS streamed so was compared with the signed-off one by KLayout's layout comparison, with no difference.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 4.5 min
     - as in the first closing pass (same RTL and scripts)
   * - scan, floorplan, pins, taps, grid
     - 0.3 min
     - request store macros at 47.376 to 94.176 um and 94.656 to 141.456 um
   * - global placement with the south band
     - 15 min
     - 1,213 port registers held in the 16 south rows, mean 1.3 um from their pins
   * - resize, detailed placement, chains
     - 5.7 min
     - 20,766 um2, 53%
   * - clock tree and repair
     - 17 min
     - +1.2 ps setup at SS, +8.5 ps hold at FF, 21,867 um2, 55%
   * - global route and repair (second start)
     - 31 min
     - 0 overflow, +2.1 ps setup at SS, +9.8 ps hold at FF, 805,905 um, 21,903 um2, 56%
   * - detailed route (12 threads)
     - 2 h 13 min
     - 0 markers after 8 iterations (24,616, 3,022, 1,846, 107, 5, 1, 1, 0), 650,276 um of wire, 880,292 vias, 32.7 GB peak
   * - ECO, first start (buffers)
     - stopped by hand after 7 minutes, after its first hold repair and before its detailed route
     - before repair, on the flow's extraction: setup +5.3 ps at SS, hold -2.8 ps at FF (3 endpoints at data macro inputs, the same in both modes), no transition or load miss; 2 hold buffers inserted in func mode
   * - ECO, second start (buffers, same script)
     - 47 minutes, then a crash
     - the detailed route routed every net again beside the kept wires: 2,746,404 markers at the end of its first iteration (36 minutes, 39.7 GB), then a segmentation fault in its connectivity check (below)
   * - ECO, third start (threshold swaps, first version)
     - 16 minutes, stopped by hand in the finish stage after it
     - five flip-flops swapped for their RVT twins, no cell added; the nets at the swapped flops lost their wires (below), and hold after re-extraction read -16.7 ps at FF
   * - ECO, fourth start (swaps before the incremental global route)
     - 16 minutes
     - the same five swaps, no cell added, the routing kept (0 connected nets without wires); after re-extraction setup +5.3 ps at SS, hold +2.1 ps at FF in both modes; its database was written after the extraction, which had rewritten the wires (below)
   * - fill, GDS, views, then the first sign-off run
     - 14 minutes, then the run
     - drc and lvs failed (below), everything judged before them passed; the ``make`` was stopped before the own checks
   * - ECO, fifth start (extraction in a stage of its own)
     - 3 minutes of extraction, 10 minutes of ECO
     - the same five swaps, no cell added; the written database differs from the routed one only in the five masters (its DEF compared with the routed database's)
   * - fill, GDS, views
     - about 25 minutes
     - no short wire end in the final DEF, no path warning in the GDS stage
   * - own checks (``make checks``, four at a time)
     - about 20 minutes, beside the sign-off run
     - all passed but ``check-views``, which passed once the ``shift`` models were added (below)
   * - ``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11``
     - 69 minutes, beside the checks and a CI run
     - SIGNOFF PASS (below)

The CI dry run and two sign-off runs on the first closing-pass layout ran beside synthesis, placement and global route, so those times are longer than on a quiet machine.

ECO stage
---------

The first ECO stage on this pass inserted two hold buffers and started its detailed route on the routed database with the four touched nets unrouted.
The router read guides for all 862,175 guide boxes and made track assignment for as many wires as the first detailed route (387,396 vertical and 283,590 horizontal), so it routed every net again while the old wires stayed in place.
Its first iteration ended after 36 minutes with 2,746,404 markers at 39.7 GB, and the router then stopped with a segmentation fault after ``checkConnectivity break, net mrd_data[31]``.

The stage was rewritten in two steps (``flow/eco.tcl``):

* Hold is mended first by threshold swaps.
  Each endpoint below 2 ps of hold slack at FF gets the LVT cell on its data path nearest to it swapped for its RVT twin, as long as setup at SS keeps its slack.
  The kit's L and R LEF macros differ only in the threshold implant obstruction (compared for all 212 cells), so the pins and wires stay.
  On this routed database, the five launching flip-flops of the tightest data-macro inputs were swapped (``SDFHx1`` L to R), which took hold at FF from -2.8 to +2.1 ps with setup at SS unchanged at +5.3 ps.
* A change that needs routing (an added or resized cell, a router marker, or a connected net without wires) clears every signal wire and routes the die again from the guides, which takes about as long as the detailed route stage.
  This branch did not run on this pass.

The first version swapped the cells after ``global_route -start_incremental``.
The next ``repair_timing`` then deleted the detailed wires of the 22 nets at the swapped flops, which the re-extraction showed as nets without parasitics and hold -16.7 ps at FF.
A session on the routed database reproduced it: a flop swapped before the incremental global route kept the wires of all five of its nets, and one swapped after it lost them at the next ``repair_timing``.
The swaps now come before the incremental global route, and the stage counts connected nets without wires before it decides to keep the routing (0 on this pass).

First sign-off run
------------------

``make signoff`` went on after the fourth ECO start through fill, GDS and views to ``signoff run`` with 14 cores.
Among the checks that had reported when it was stopped, lock, rebuilt, size, design, structure, bench, crossings, coverage, equiv, placement, mutants, gatesim, grid, power, electrical (13 of 13), parasitics, corners, slack (42 of 42), macros, ir (2 of 2) and rtl passed.
Two failed.

* drc: 24,653 markers of V1 enclosure by M2 (V1.M2.EN.2), 1,441 of M3 and 284 of M2 corner-to-corner spacing, 17 of V1 corner spacing and 5 of M2 and M4 spacing, spread over the 87 windows, where the first closing-pass layout had none.
  The DEF of the routed database has no V1 via stacked straight on a V2 via, and the DEF of the ECO stage's database has 30,945 (``VIA12 VIA23`` with no M2 segment between them).
  The ECO stage had extracted its parasitics in the session that then wrote its database, and extraction drops the router's patches, which here were the M2 pads between those stacked vias.
  The finish stage already wrote its database before extracting, for that reason.
  The extraction for the ECO stage is now a stage of its own (``flow/eco_extract.tcl``) that writes only the SPEF.
* lvs: 17 wires, vias or pins of the database missing from the GDS, each a 6 nm sliver at the end of an M2 wire (``gds/wires``).
  In the DEF of the final database those wires ended with a point 3 nm past the last one, with an end extension of 0 (``( 218310 * ) ( 218313 * 0 )``).
  OpenDB draws each segment as a rectangle with its own extensions, so the segment before keeps its 9 nm half-width extension and the wire reaches 218.319 um.
  KLayout's DEF reader joins such a path, ends it at 218.313 um and warns (22 warnings in the GDS stage's log, none in the first closing pass).
  A GDS streamed from a copy of the DEF without those 17 end points passed ``signoff run --only lvs`` (7 of 7 items, on a copy of the configuration pointed at that GDS).
  The DEFs of the routed databases of both closing passes have no such end point, so they too came from the extraction's rewrite of the wires; with the extraction in its own stage the final DEF has none, and the GDS stage's log has no such warning.
  The DEF filter that was written for them was taken out again.

Worst paths in the sign-off run
-------------------------------

From the timing reports of the sign-off run on the final database (``signoff run`` with ``--record``, extracted, one corner at a time).

.. code-block:: text

   func, SS, setup
        5.3 ps  u_exec.x1_old[207] -> u_exec.g_lane[6]...x2_old_aligned[25]
       14.3 ps  u_exec.x1_old[207] -> u_exec.g_lane[6]...x2_old_aligned[18]
       22.3 ps  mwr_ready -> u_dram.mwr_data[224]
       22.5 ps  mwr_ready -> u_dram.mwr_data[203]
       22.6 ps  u_exec.x1_old[207] -> u_exec.g_lane[6]...x2_old_aligned[15]
   func, FF, hold (the same five in shift)
        2.1 ps  u_exec.g_lane[3]...x3_result[7] -> u_exec.g_bank[0].u_bank.g_column[1].u_macro
        2.2 ps  u_exec.g_lane[3]...x3_result[7] -> u_exec.g_bank[1].u_bank.g_column[1].u_macro
        2.4 ps  u_exec.g_lane[3]...x3_result[9] -> u_exec.g_bank[1].u_bank.g_column[1].u_macro
        2.5 ps  u_exec.g_lane[3]...x3_result[9] -> u_exec.g_bank[0].u_bank.g_column[1].u_macro
        2.6 ps  u_exec.g_lane[2]...x3_result[18] -> u_exec.g_bank[0].u_bank.g_column[1].u_macro
   shift, SS, setup
      836.0 ps  u_csr.copy_restart -> u_csr.cfg_generation[0]   (path delay group)
      837.9 ps  rst_n -> u_core_reset_sync.rst_n_sync           (path delay group)
      838.1 ps  rst_n -> u_core_reset_sync.stage1               (path delay group)
      838.9 ps  rst_n -> u_core_reset_csr_sync.rst_n_sync       (path delay group)
      839.0 ps  rst_n -> u_core_reset_csr_sync.stage1           (path delay group)

The setup paths at SS are the operand alignment behind the old-value register and the DRAM write port's ready input; the hold paths at FF are the lane results into the data macros' write-data pins, the class that the ECO's swaps mended.

Judged before the sign-off run
------------------------------

Before the ECO stage, ``signoff run --only ir,electrical`` was run on a copy of the configuration pointed at the routed database (``12_detail_route.odb``), with its own output folder:

* electrical: 13 of 13 items passed, in 1,097 s on three cores, so the six transition misses of the first closing-pass layout are gone;
* ir: the check could not count the current of 5,302 cells whose supply pins were on no supply net, because the supply connection of the cells added after placement is made in the finish stage; after ``global_connect`` on a copy of that database it passed with 1.04% on VDD (7.3 mV at the tag macro) and 1.84% on VSS (12.9 mV at a hold buffer in the south-west corner), against 2.34% and 2.35% on the first closing-pass layout.


Global route hold margin
------------------------

Extraction took the first closing pass's hold slack from +10.0 ps at global route to +1.0 ps at FF.
A 20 ps hold margin at global route was tried first: the repair found 12,981 endpoints below it, and its first iteration had not ended after 30 minutes.
The margin was set back to 10 ps and the stage started again.
The ECO stage then repairs hold on the extracted parasitics, and only where the slack is negative.

Detailed route threads
----------------------

The detailed route ran on 12 threads in place of 8.
Its first iteration took 42 minutes of wall time and 6 h 17 min of processor time, against 41 minutes and 5 h 11 min on 8 threads in the first closing pass, so the extra threads gave no gain on this machine.

Sign-off run
------------

``signoff run signoff/amu.toml -j 11 --record`` on the build, 69 minutes beside a CI run and other checks: SIGNOFF PASS, 30 checks passed, and frozen, antenna (the kit has no antenna rules), levels and record (figures written, not compared) not applicable.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - 42 of 42: setup +5.3 ps at SS (``u_exec.x1_old[207]`` to ``x2_old_aligned[25]`` of lane 6), hold +2.1 ps at FF (lane 3 ``x3_result[7]`` to a data macro's ``wd_in[39]``), +10.9 ps at SS, the same in ``shift``
   * - electrical
     - 13 of 13, worst transition 293.7 ps at SS against 320 ps
   * - ir
     - 1.04% on VDD (7.3 mV) at the tag macro, 1.83% on VSS (12.8 mV) at an input buffer at (1.3, 1.6) um
   * - drc
     - 3 of 3, 258 rules on 87 of 435 windows, no wire or cell of the database missing from the GDS; 35,067 markers in 15 rules that the kit's own blocks break too are not judged
   * - lvs
     - 7 of 7, by trace of the metal to the cells' pins
   * - routing
     - 6 of 6: no open, short or rule violation among 84,425 signal nets; the marker at ``store_data[0]`` is gone
   * - clocks
     - 16 of 16: port skew 22.7 ps at SS against 62.5 ps, clock slew 29.7 ps, sink latency 366 ps at SS
   * - power
     - 69.3 mW at TT on the workload, 42.2 mW of it macros
   * - others
     - lock, rebuilt, size, design, structure, bench, crossings, coverage, equiv, placement, mutants, gatesim, grid, parasitics, corners, macros, rtl, exceptions, constrained, sdc, goals and faults passed

The own checks on the final database (``make checks``, run by the ``make signoff`` before the sign-off run) passed: four-state reset on the RTL, synthesized and final netlists, SLVT share 0.00%, scan shift of 17 chains and 16,003 flip-flops in 1,061 cycles, clock arrivals at SS and FF, rebank streams equal on the final netlist (7,402, 2,978 and 1,491 beats) and the hand-off constraints (all 2,690 figures of ``func`` and 2,691 of ``shift`` agree).
``make check-views`` failed in that ``make`` on one row, hold from the inputs at SS in ``shift``, 56.0 ps pessimistic against a 40 ps bound, because the ``shift`` rows timed the ``func`` models.
``make views`` now also writes ``shift`` models, and ``make check-views`` on the same final database then passed with every row between -19.2 and +0.6 ps.

Clock arrivals (``make check-clock-skew``, SS, without derate): ``clk`` registers 314.5 to 406.7 ps (mean 372.6 ps), macros 392.9 to 425.8 ps, ``csr_clk`` 81.1 ps; with the 5% late derate the register mean is 391.2 ps.
The sign-off run's sink latency is 366 ps at SS, 6.6 ps under the own figure without derate.

Further draws and the release run
---------------------------------

``signoff run signoff/amu.toml --only drc --seed 2`` and ``--seed 3``, each with 3 cores and its own output folder on the same build: drc passed 3 of 3 items on both draws of 87 windows, with 34,874 and 33,663 markers in the rules that the kit's own blocks break too (not judged), so the V1, M2 and M3 classes of the first sign-off run are gone outside the first sample as well.

``signoff run signoff/amu.toml --release -j 12`` on the same build, with its own output folder: SIGNOFF PASS, 31 checks passed (record 22 of 22 items within 2% of ``runs/signoff.csv``), frozen, antenna and levels not applicable; 76 minutes.

What failed or went unchecked
-----------------------------

* The ECO stage's branch for added cells (clear every signal wire, route the die again) has not run.
* DRC beyond the first sample is judged on three draws of 87 windows of 435 (the run's, seed 2 and seed 3), not on the whole die.
* The own arrival check and the sign-off run differ by 6.6 ps on the clock latency at SS without derate; the difference was not traced further.
* The wall time of ``make signoff`` is summed from stage times (about 5 h 40 min), since the pass was started several times and ran beside other work.
