Release 1.1: leakage recovery by threshold swap
================================================

Release 1.1 adds one stage to the flow of release 1.0: on the routed and repaired database of the ECO stage (``13_eco.odb``), LVT standard cells off the clock network take their RVT twins wherever the timing floors allow, and the result is written as ``14_leakage.odb``, which the finish stage reads.
No wire, cell place, port or pin changes, and the RTL and testbench are those of release 1.0.
This record holds the measurement of release 1.0 that the stage was designed from, the stage's own figures at the start and at the end, and the sign-off of the release build.

The build
---------

The release build was made in an empty build folder (a link to a cache folder) of a clean clone.
``make eco`` was started there at commit aa028af, the release commit of 1.0, whose flow up to and including the ECO stage is 1.0's; it took 2 h 0 min of wall time (13:15 to 15:15), with the detailed route on 12 threads in 62 minutes.
The ECO stage reported the same figures as in release 1.0: before its repair setup +5.3 ps at SS and hold -2.8 ps at FF, after it +5.3 ps and +2.1 ps in both modes.
In the same folder ``make signoff`` was then started at commit 817a4ca, which adds the leakage stage; make went on from ``13_eco.odb``, whose inputs had not changed, so that ``make signoff`` ran the leakage stage, fill, GDS, views, the sign-off run with ``--record`` and the own checks.
So the build is one ``make eco`` and one ``make signoff`` in sequence, not a single command.

Release 1.0, measured
---------------------

The release-1.0 build itself is gone from this machine.
The measurement uses the database before the new stage, ``13_eco.odb`` of the release build, whose flow up to that point is 1.0's, finished by the finish stage of aa028af (fill, final database) in a copy of the build.
``signoff run signoff/amu.toml --only power,ir`` on that copy gave 69.344 mW on the workload at TT, with 62.312 uW of standard-cell leakage (LVT 56.111 uW, RVT 6.201 uW, from ``power/instances.tsv`` without the eleven macros, which leak 1,417.9 uW), and static drops of 1.04% on VDD and 1.82% on VSS: the figures of the 1.0 sign-off.

``make leakage-report LEAKAGE_DB=build/flow/13_eco.odb SIGNOFF_POWER=...`` (``scripts/leakage_report.tcl``) times the same database on the ECO stage's SPEF in ``func`` and splits standard-cell leakage by threshold class and by group.
The groups are: registers; the clock network, traced from ``clk`` and ``csr_clk`` through every cell that is neither a register nor a macro (tree buffers, clock gates, the delay buffers and the eleven macro clock buffers of the clock tree stage); hold and repair buffers, by the repair tools' names; and the rest.
The TT and SS columns and FF are the script's own power analysis with default activity; the sign-off column is the sign-off run's ``instances.tsv`` (TT, workload activity) over the same cells.

.. code-block:: text

   class  group       cells   TT own    SS own    FF own   TT sign-off (uW)
   LVT    clock        2323     7.892    86.897     3.977     7.802
   LVT    other        9742     3.589    34.192     1.974     4.826
   LVT    register    15929    43.843   422.854    23.890    43.224
   LVT    repair        133     0.277     2.585     0.153     0.258
   RVT    clock          72     0.020     0.275     0.013     0.020
   RVT    other       47966     3.659    50.550     3.151     4.692
   RVT    register       98     0.033     0.457     0.022     0.033
   RVT    repair      11345     1.288    19.846     0.741     1.456
   total              87608    60.602   617.656    33.921    62.312

The kit's FF libraries are characterised at a lower temperature than TT, so FF leaks less than TT; SS leaks about ten times TT.
Release 1.0 is not "nearly every cell LVT": 59,481 of the 87,608 standard cells are RVT already, most combinational cells among them, but they leak 8% of the total.
The registers (15,929 LVT ``SDFHx1`` and a few others) leak 69% at TT, and the clock network 13%.

Cells by their worst setup slack at SS in ``func`` through any of their signal pins, and what a swap of every LVT candidate among them (every LVT cell off the clock network with an RVT twin) would save, by the same script:

.. code-block:: text

   slack        cells      TT_uW      SS_uW candidates save_TT_uW save_SS_uW
   all          87608     60.602    617.656      20857     42.757    392.444
   > 25 ps      87457     60.466    616.283      20825     42.699    391.913
   > 50 ps      83729     57.287    584.725      19264     40.226    369.244
   > 100 ps     71342     48.007    491.733      15108     33.055    303.513
   > 200 ps     61458     42.365    434.010      13174     29.199    268.419

   LVT registers by the same slack
   slack      registers save_TT_uW
   all          15929     39.297
   > 50 ps      15159     37.497
   > 100 ps     12654     31.589
   > 200 ps     11239     28.119

What a swap can take back, from these figures: at most 42.8 uW of the 60.6 uW at TT by the script (71%), which leaves the clock network's 7.9 uW and the 5.0 uW of cells that are RVT already, so no swap of this kind can go below about 21% of 1.0's leakage.
Half of 1.0 needs about 30.3 uW, which the registers with more than 100 ps of slack give on their own.
A register's swap slows the clock-to-output delay of the paths that it launches and raises the setup time of those that it captures, so the 3,275 LVT registers at or below 100 ps are where the floors decide.

The leakage stage
-----------------

``make signoff`` at commit 817a4ca ran the stage first: it swapped 16,696 cells with every ``func`` floor met, then stopped before writing its database (FLW-1506), because the worst ``shift`` setup slack at SS had fallen from 832.27 to 830.07 ps; the stage had floors on setup only below 25 ps, and in ``shift`` no endpoint was that close.
Commit 268ece3 sets each mode's setup bound to the larger of 25 ps and its start's worst slack at SS, and counts the loads of a register's outputs among the suspects of a miss.
The same ``make signoff`` was started again on it in the same build folder and went on from ``13_eco.odb``; its leakage stage took 30 minutes on 8 threads (16:20 to 16:50), most of it in a single thread.

The stage's summary (``build/flow/reports/leakage_summary.rpt``, minutes from the stage's start), its timing figures on the ECO stage's SPEF, at the start and at the end:

.. code-block:: text

    3 min  floors func: setup at SS bound 25.00 ps, 11 endpoints under it keep their start slack
    2 min  floors shift: setup at SS bound 832.27 ps, 1 endpoints under it keep their start slack
    3 min  candidates: 20857 LVT cells off the clock network; 2395 clock network cells kept
    7 min  measured: 42.757 uW at TT would be saved if every candidate took its twin; 19682 candidates have slack for their own delay increase, 1175 have not
   27 min  round 0 of both modes: 0 misses left in shift, 0 in func, 16599 cells swapped
   29 min  swapped: 16599 of 20857 candidates (other 2585, repair 37, register 13977)
   29 min  saved: 36.320 uW at TT and 333.471 uW at SS, of 47.708 and 459.631 uW that the candidates leak as LVT

   mode  corner   setup (ps)          hold (ps)        worst transition (ps)
                  start    final      start   final    start   final
   func  slow       5.28     5.76     11.28   15.53    436.2   436.2   at scan_out[4]
   func  typical  253.88   243.47     11.93   16.15    378.6   378.6
   func  fast     339.93   332.53      2.14    2.14    349.7   349.7
   shift slow     832.27   832.89     27.41   30.85    436.2   436.2
   shift typical  941.10   941.40     15.14   17.83    378.6   378.6
   shift fast    1001.11  1001.54      2.14    2.14    349.7   349.7

The worst transition in both columns is the output port ``scan_out[4]`` under the constraints' 5 fF load, a start violator of the stage's 310 ps bound that may not get worse; it is the same at the end, and no other pin crossed 310 ps or its load limit at any corner.
The first batch of 2,000 cells missed the setup floor at 454 endpoints; taking back the swaps on and around their paths (302), then in their fan-in cones (40), mended all of them.
Five groups of 15 or 16 cells (79 cells) were left out for one hold miss of 0.013 ps at TT on the scan input ``u_exec.g_lane[2].g_alu.u_lane.x2_unsigned/SI``, whose path starts at the input port ``scan_in[6]``: the port's delay counts from a reference register's clock pin, and the flip-flops on the upper nets of that register's and the capture register's clock paths are not among the suspects, so only halving the batch found them.

Leakage after the stage, by the same script on ``14_leakage.odb`` with the same SPEF (``make leakage-report`` in the release build):

.. code-block:: text

   class  group       cells         TT         SS         FF   (uW, own power analysis)
   LVT    clock        2323      7.892     86.897      3.977
   LVT    other        7157      1.829     17.502      1.005
   LVT    register     1952      5.165     49.776      2.816
   LVT    repair         96      0.192      1.782      0.107
   RVT    clock          72      0.020      0.275      0.013
   RVT    other       50551      3.844     52.979      3.316
   RVT    register    14075      4.043     55.010      2.661
   RVT    repair      11382      1.297     19.963      0.747
   total              87608     24.282    284.185     14.642

   slack        cells      TT_uW      SS_uW candidates save_TT_uW save_SS_uW
   all          87608     24.282    284.185       4258      6.438     58.973
   > 25 ps      87459     24.149    282.840       4227      6.382     58.465
   > 50 ps      79494     19.068    230.771       1868      2.917     26.734
   > 100 ps     68137     15.214    187.829        634      1.133     10.376

Against the start, the script's standard-cell leakage is 40.1% at TT (24.282 of 60.602 uW), 46.0% at SS (284.185 of 617.656 uW) and 43.2% at FF (14.642 of 33.921 uW).
SS keeps a larger share because an RVT cell's leakage rises more from TT to SS than an LVT cell's (the RVT cells other than registers leak 13.8 times as much at SS as at TT, the LVT ones 9.6 times), so a swap saves a smaller fraction at SS.
Of the 4,258 LVT candidates left, those with more than 50 ps of slack would save 2.9 uW more at TT; the rest lie between 25 and 50 ps, where a register's swap costs more than the slack above the 25 ps floor.

The sign-off run's leakage of the release build (``power/instances.tsv`` of its ``--record`` run, TT, workload activity), split by the same script on ``14_leakage.odb``, beside the 1.0 measurement:

.. code-block:: text

   class  group       cells 1.0   uW 1.0    cells 1.1   uW 1.1
   LVT    clock        2323       7.802      2323       7.802
   LVT    other        9742       4.826      7157       2.499
   LVT    register    15929      43.224      1952       5.092
   LVT    repair        133       0.258        96       0.177
   RVT    clock          72       0.020        72       0.020
   RVT    other       47966       4.692     50551       4.934
   RVT    register       98       0.033     14075       3.979
   RVT    repair      11345       1.456     11382       1.464
   standard cells     87608      62.312     87608      25.967
   macros                      1417.900              1417.900

Standard-cell leakage at TT by the sign-off run is 25.967 uW against 62.312 uW, 41.7% of 1.0's, within the target of half.

Power on the workload at TT by the sign-off runs, 1.0 (measured as above) and 1.1 (the ``--record`` run of the release build):

.. code-block:: text

   figure (mW)        1.0       1.1
   power            69.344    68.907
   internal         42.314    41.985
   switching         8.550     8.479
   leakage           1.480     1.444   (macros 1.418 in both)
   clock             9.731     9.685
   sequential       12.693    12.325
   combinational     4.713     4.690
   macro            42.207    42.207

The total falls by 0.437 mW, of which leakage is 0.036 mW; most of the rest is in the sequential group (0.368 mW less), where the swapped flip-flops are; which Liberty tables give that difference was not traced.

Sign-off of the release build
-----------------------------

The ``make signoff`` at 268ece3 ran from 16:18 to 17:50 (1 h 31 min) and exited 0: leakage stage 30 minutes, finish, GDS and the views about 15 minutes, ``signoff run signoff/amu.toml -j 14 --record`` 34 minutes, the own checks four at a time about 11 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - 24 of 24 against ``13_eco.odb``: 0 changes in ports, logic, placement, clock tree, pins, pin order, outline and each of M1, V1 to V8 and M9; figures cells_resized 16,599, cells_added, cells_removed and cells_moved 0, nets_rerouted 0
   * - slack
     - 42 of 42: setup +5.76 ps at SS in ``func`` (1.0 +5.3), +836.0 ps in ``shift``; hold +2.14 ps at FF in both modes (1.0 +2.1), +15.6 ps at SS
   * - electrical
     - 13 of 13: worst transition 301.6 ps at SS against 320 ps at ``u_dram.queue_victim_tag[91]/SI`` (1.0: 293.7 ps), worst load 11.7 fF against 23.0 fF
   * - clocks
     - 16 of 16: port skew 22.7 ps at SS against 62.5 ps (1.0: 22.7 ps), clock slew 29.7 ps, sink latency 366.2 ps at SS
   * - power
     - 68.907 mW at TT on the workload, 42.2 mW of it macros; leakage 1.444 mW, 25.967 uW of it standard cells
   * - ir
     - 1.04% on VDD (7.3 mV) at the tag macro, 1.77% on VSS (12.4 mV) at the input buffer ``input429`` at (1.3, 1.6) um
   * - faults
     - 7 of 7, among them the four of the swap guard: a swapped macro clock buffer (``make check-swaps`` printed ``FAIL: clock network cell macro_clock_buffer_...``), a resized, a moved and an added cell
   * - others
     - rebuilt (the pin table equal to ``doc/pins.csv``), lock, size, structure, bench, design, equiv, coverage, placement, mutants, grid, crossings, parasitics, corners, gatesim, lvs, macros, drc (87 of 435 windows), rtl, routing, exceptions, constrained, sdc and goals passed; antenna (no rules in the kit), levels and record (written, not compared) not applicable

The own checks on the final database passed: four-state reset on the RTL, the synthesized and the final netlist; SLVT share 0.00%; scan shift of 17 chains and 16,003 flip-flops in 1,061 cycles; clock arrivals at SS and FF; rebank streams equal on the final netlist (7,402, 2,978 and 1,491 beats); the hand-off constraints (all 2,690 figures of ``func`` and 2,691 of ``shift`` agree); ``make check-views`` on the rebuilt views (every row between -19.2 and +0.6 ps, within the -40 to +3 ps bounds); ``make check-swaps``, 16,599 swaps and no other change.

Clock arrivals (``make check-clock-skew``, SS, without derate), at the start (``13_eco.odb``, run by hand with the same script) and at the end (the final database):

.. code-block:: text

   clock    sinks        count   min_ps  mean_ps   max_ps spread_ps
   start
   clk      registers    15954    314.5    372.6    406.7      92.2
   clk      macros          11    392.9    409.5    425.8      32.9
   csr_clk  registers       73     78.8     81.1     84.6       5.8
   final
   clk      registers    15954    314.5    372.5    406.6      92.1
   clk      macros          11    392.9    409.5    425.8      32.9
   csr_clk  registers       73     78.7     81.0     84.6       5.9

The swapped flip-flops load the clock tree through RVT clock pins, which are slightly lighter; the arrivals moved by at most 0.1 ps.

Release run
-----------

``signoff run signoff/amu.toml --release -j 10 --out build/signoff_release`` on the same build, with its own output folder and begun when the own checks started: SIGNOFF PASS, 32 checks passed (``[frozen]`` 24 of 24, record 22 of 22 items within 2% of ``runs/signoff.csv``), antenna and levels not applicable; 33 minutes, 17:40 to 18:14.

What failed or went unchecked
-----------------------------

* Release 1.1 was not built by one ``make signoff``: the build is ``make eco`` at aa028af and ``make signoff`` at 268ece3 in the same folder, after a first ``make signoff`` at 817a4ca stopped in the leakage stage (above).
* The leakage stage's suspects of a miss leave out the flip-flops on the upper nets of the capture register's clock path and of a port's reference register; halving found them, and 79 cells were left out.
* The stage's worst-transition lines name the output port ``scan_out[4]`` under the constraints' 5 fF load, which the sign-off's electrical check does not report; the worst internal transition (301.6 ps at SS, sign-off) was taken from the sign-off run, not from the stage.
* DRC ran on 87 of the 435 windows, as in 1.0; the swaps change no shape on the routing layers (``[frozen]``), and the seed-2 and seed-3 draws were not repeated.
* The 1.0 figures of this record come from the 1.0 flow rebuilt in this build, not from the release-1.0 build, which is no longer on the machine; its sign-off power and IR figures equal those of the 1.0 release run.
