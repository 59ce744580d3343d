Runs
====

Every figure is at SS (0.63 V, 100 C) with scan flops, 5% OCV (10% on the typical-only macros) and 40 ps of setup uncertainty, from ``make`` targets on 8 threads, unless the row says otherwise.
The rows from placement 5 on use 4 threads for every stage but the detailed route, and figures after detailed route are with extracted parasitics.
Placement runs use ideal clocks and placement parasitics.
A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 14 9 9 10 9 8 19

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - synthesis 1 (LANES 8)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 74,146 cells, 9,960 um2 of cells
   * - placement 1
     - detailed placement
     - -0.3
     - -0.3
     - not timed
     - \-
     - \-
     - 74,519 cells, 11,327 um2
   * - placement without ``-noabc``
     - detailed placement
     - -17.8
     - -171
     - not timed
     - \-
     - \-
     - 71,948 cells
   * - placement with ``-noabc``
     - detailed placement
     - -2.2
     - -3.2
     - not timed
     - \-
     - \-
     - 71,950 cells
   * - placement 2
     - detailed placement
     - +0.6
     - 0
     - not timed
     - \-
     - \-
     - 71,659 cells, 11,146 um2
   * - clock tree trial
     - clock tree, before repair
     - -147
     - \-
     - \-
     - \-
     - \-
     - \-
   * - placement 3 (RTL with registered gate enables)
     - floorplan, failed the grid check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - placement 4
     - detailed placement
     - +0.5
     - 0
     - not timed
     - \-
     - \-
     - 74,259 cells and 4,945 taps, 11,454 um2, 52%
   * - clock tree, earlier placement (4 threads)
     - clock tree and repair
     - +0.1
     - 0
     - +15.9 SS, +9.9 FF
     - \-
     - \-
     - 1,250 hold buffers
   * - global route, earlier placement
     - global route and repair
     - -18.3
     - -27.8
     - met
     - 0
     - \-
     - \-
   * - detailed route, earlier placement
     - first router iteration, stopped
     - \-
     - \-
     - \-
     - 0
     - 60,575 after iteration 1
     - 29 GB peak memory
   * - chains and clock tree, placement 4
     - clock tree and repair
     - -0.7
     - -0.7
     - +19.7 SS, +10.0 FF
     - \-
     - \-
     - 21,710 um2 with macros, 55%, 1,924 hold buffers
   * - global route, placement 4
     - global route and repair
     - -0.5
     - -1.4
     - +21.0 SS, +8.9 FF
     - 0
     - \-
     - 21,762 um2 with macros, 55%

   * - detailed route, placement 4 (8 threads)
     - router iterations 1 and 2, stopped
     - \-
     - \-
     - \-
     - 0
     - 61,995 after iteration 1, 21,568 after 2
     - 31 GB peak memory
   * - placement 5 (RTL with flush, first-beat flag, fill way alternation; 4 threads)
     - detailed placement
     - -14.8
     - -37.3
     - not timed
     - \-
     - \-
     - 74,577 cells from synthesis, 20,746 um2 with macros, 53%
   * - clock tree, placement 5 (setup margin 20 ps, shift hold with ``scan_en`` free)
     - clock tree and repair
     - +20.6
     - 0
     - +20.2 SS, +7.6 FF
     - \-
     - \-
     - 81,407 cells, 21,788 um2 with macros, 55%, 4,117 hold buffers
   * - global route, placement 5 (two-cut rail stacks, adjustments 0.5, 0.4, 0.25, 0.15)
     - global route and repair
     - +18.1
     - 0
     - +21.4 SS, +8.0 FF
     - 0
     - \-
     - 21,813 um2 with macros, 55%, 220 more hold buffers

   * - detailed route and sign-off, placement 5 (router 8 threads)
     - GDS and full sign-off run (SIGNOFF FAIL)
     - +21.9
     - 0
     - +8.6 SS, -1.0 FF
     - 0
     - 1 router marker, 19 DRC markers (M7.W.2)
     - 81,629 cells, 55.3%, 74.0 mW, IR drop 1.71%
   * - closing pass: placement (RTL after findings 10 and 11, macro stacks of two columns, south band of port registers; 8 threads)
     - detailed placement
     - -10.1
     - -13.0
     - not timed
     - \-
     - \-
     - 74,651 cells from synthesis, 20,760 um2 with macros, 53%
   * - closing pass: clock tree
     - clock tree and repair
     - +6.4
     - 0
     - +16.6 SS, +9.6 FF
     - \-
     - \-
     - 21,821 um2 with macros, 55%, 1,800 hold buffers
   * - closing pass: global route
     - global route and repair
     - +13.4
     - 0
     - +26.0 SS, +10.0 FF
     - 0
     - \-
     - 21,873 um2 with macros, 55%, 106 more hold buffers, 801,181 um of wire
   * - closing pass: detailed route (8 threads)
     - detailed route, ECO started
     - +25.8 (flow extraction)
     - 0
     - +13.3 SS, +1.0 FF (flow extraction, before the ECO)
     - 0
     - 1 router marker
     - 647,750 um of wire, 3 h 9 min, 30.6 GB; ECO and sign-off not finished
   * - closing pass layout, sign-off run without ECO
     - fill, GDS and ``signoff run`` on the routed database
     - +25.8
     - 0
     - +13.3 SS, +1.0 FF
     - \-
     - 1 router marker (open)
     - slew 6 pins over at SS, IR 2.34% / 2.35% at the tag macro; drc passed on 87 windows
   * - second closing pass: clock tree
     - clock tree and repair
     - +1.2
     - 0
     - +8.5 FF
     - \-
     - \-
     - 21,867 um2, 55%; store macros 0.48 um apart, macro M8 pitch 21.6 um
   * - second closing pass: global route
     - global route and repair (15% slew margin)
     - +2.1
     - 0
     - +28.8 SS, +9.8 FF
     - 0
     - \-
     - 21,903 um2, 56%, 805,905 um of wire
   * - second closing pass: detailed route (12 threads)
     - detailed route, ECO started
     - +5.3 (flow extraction)
     - 0
     - +11.3 SS, -2.8 FF (flow extraction, before the ECO)
     - 0
     - 0
     - 650,276 um of wire, 2 h 13 min, 32.7 GB; ECO inserted 2 hold buffers and was stopped before its detailed route
   * - second closing pass: ECO (threshold swaps), fill, GDS, views
     - final database
     - +5.3 (flow extraction)
     - 0
     - +15.9 SS, +2.1 FF (flow extraction)
     - 0
     - 0
     - 5 flip-flops swapped L to R, no cell added, routing kept; 21,903 um2, 56%
   * - second closing pass: ``signoff run --record``
     - sign-off, SIGNOFF PASS
     - +5.3
     - 0
     - +10.9 SS, +2.1 FF
     - 0
     - passed on 87 windows
     - 30 checks passed; IR 1.04% VDD, 1.83% VSS; 69.3 mW; 11 cores beside other runs, 69 min
   * - release 1.1: ``make eco`` at aa028af in a clean clone
     - ECO database
     - +5.3 (flow extraction)
     - 0
     - +11.3 SS, +2.1 FF (flow extraction)
     - 0
     - 0
     - the flow of release 1.0 from an empty build folder, 2 h 0 min; detailed route 62 min on 12 threads; the same ECO figures as 1.0
   * - release 1.0 measured: ``signoff run --only power,ir`` on that ECO database, finished by the finish stage of aa028af
     - sign-off, power and IR only
     - \-
     - \-
     - \-
     - \-
     - \-
     - 69.344 mW at TT on the workload; standard-cell leakage 62.312 uW (LVT 56.111, RVT 6.201), macros 1,417.9 uW; IR 1.04% VDD, 1.82% VSS
   * - release 1.1: leakage stage, first start (817a4ca)
     - stopped before its database
     - +5.76 (flow extraction)
     - 0
     - +15.53 SS, +2.14 FF
     - \-
     - \-
     - 16,696 cells swapped with every ``func`` floor met; the worst ``shift`` setup at SS fell from 832.27 to 830.07 ps (FLW-1506), 29 min
   * - release 1.1: leakage stage (268ece3)
     - ``14_leakage.odb``
     - +5.76 (flow extraction)
     - 0
     - +15.53 SS, +2.14 FF
     - \-
     - \-
     - 16,599 of 20,857 LVT candidates swapped (13,977 registers); 36.3 uW saved at TT by the stage's own power figures; 30 min on 8 threads
   * - release 1.1: fill, GDS, views and ``signoff run --record`` in ``make signoff`` (268ece3)
     - sign-off, SIGNOFF PASS
     - +5.76
     - 0
     - +15.6 SS, +2.14 FF
     - 0
     - passed on 87 windows
     - 31 checks passed, ``[frozen]`` with 0 changes; IR 1.04% VDD, 1.77% VSS; 68.9 mW, standard-cell leakage 25.97 uW (41.7% of 1.0); 14 cores, 34 min; own checks passed
   * - release 1.1: ``signoff run --release`` on the same build
     - sign-off, SIGNOFF PASS
     - +5.76
     - 0
     - +15.6 SS, +2.14 FF
     - 0
     - passed on 87 windows
     - 32 checks passed, record 22 of 22 within 2% of ``runs/signoff.csv``; 10 cores beside the own checks, 33 min
   * - release 1.2 development build: ``make leakage`` in a clean clone (7692dff)
     - ``14_leakage.odb``
     - +5.76 (stage)
     - 0
     - +15.53 SS, +2.14 FF
     - \-
     - \-
     - byte for byte the database of release 1.1's build; 2 h 10 min on 8 threads, 12 for the detailed route
   * - release 1.2: ECO patch and route 1 (patch placed by the detailed placer alone)
     - ECO route, stopped
     - \-
     - \-
     - \-
     - \-
     - 126 markers after 13 passes
     - 640 cells added, 304 removed, 1,249 of 84,766 nets routed; 3 threads beside the build's own detailed route
   * - release 1.2: ECO routes 2 to 4 (one free M2 track a pin, then the clear rule where a site was near)
     - ECO route, stopped
     - \-
     - \-
     - \-
     - \-
     - 17 to 25 markers from the 15th to the 39th pass
     - every marker at a new cell that kept held M2 near a pin or stood under a supply via stack, or at one start cell's pin
   * - release 1.2: ECO patch 5 and route 5 (the clear rule for every new cell but the port repeaters)
     - ECO route, stopped
     - \-
     - \-
     - \-
     - \-
     - 2 markers from the 8th pass, both at port repeaters
     - 458 new cells moved, the farthest by 20.2 um; 10 threads
   * - release 1.2: ECO patch 6, route 6, splice, extraction and close (every new cell clear)
     - close stage, stopped in its first round
     - -102.93 (extracted)
     - \-
     - +20.93 SS, +2.14 FF
     - \-
     - 0 markers after 7 passes
     - 1,249 of 84,766 nets routed in 476 s on 14 threads; a start path slowed by a leaf net that gained the patch's loads; 6 transition or load violators at SS
   * - release 1.2: ECO patch 7, route, close (leaves proved by SAT)
     - close stage, stopped
     - -72.69 (extracted, SS, corners in one session)
     - \-
     - +15.91 SS, +2.14 FF
     - \-
     - 0 markers after 4 passes
     - 276 cone cells, 199 removed, 557 of 84,521 nets routed in 482 s on 8 threads; leaf nets of weak start drivers routed out to the cones; 6 transition violators at SS
   * - release 1.2: ECO patch 8 (leaf buffers)
     - close stage, stopped
     - +5.75 (extracted, SS, corners in one session)
     - \-
     - +18.48 SS, +2.14 FF
     - \-
     - 0 markers after 4 passes
     - 216 leaf buffers, 767 nets routed in 476 s; ``shift`` crossing from ``clear_select`` at 528.8 ps against the start's worst of 832.9 ps
   * - release 1.2: ECO patch 9 (``shift`` repair, keep-outs around 125 nets)
     - close stage, stopped
     - +5.76 (extracted, SS alone; +5.7578 against +5.7604)
     - \-
     - +15.64 SS
     - \-
     - 0 markers after 6 passes
     - 768 nets routed in 478 s; 5 ``func`` endpoints and the ``shift`` worst under their floors by 0.003 to 0.30 ps
   * - release 1.2: ECO patch 10, close one corner a session, finish, GDS and views (keep-outs around 1,027 nets, clock leaves off them)
     - 17_eco.odb and the final views
     - +5.76 (extracted, SS alone; +5.7571 against +5.7604)
     - \-
     - +15.53 SS, +2.14 FF
     - \-
     - 0 markers after 9 passes
     - 768 of 84,736 nets routed in 690 s; 10 floors missed by 0.003 to 0.32 ps; TT and FF hold; guard passed
   * - release 1.2: ``signoff run signoff/amu_eco.toml`` and ``make eco-checks`` on the tenth patch's final database (development build)
     - sign-off, FAIL
     - +5.757 (sign-off)
     - \-
     - +2.137 (sign-off)
     - \-
     - 38 corner-spacing places, M2 and M3, patch nets beside held nets
     - 28 checks passed, ``frozen``, ``equiv`` and ``rtl`` among them; floors and one fast view fail the own checks
   * - release 1.2: ECO route 11 (keep-outs beside every clock net, corner mend), finish and ``signoff run --only routing,drc,frozen,lvs`` (development build)
     - sign-off of four checks
     - +5.757 (extracted, SS alone)
     - \-
     - +2.14 FF
     - \-
     - 0 router markers; 33 corner-spacing markers mended, none left; routing and drc passed
     - 768 of 84,736 nets routed in 840 s; 4 ``func`` endpoints and the ``shift`` worst under their floors by 0.0035 to 0.29 ps
   * - release 1.2: release run, ``make signoff`` from a clean clone of 8bfee28 (13:25 to 19:57)
     - sign-off and own checks
     - +5.757 (sign-off)
     - \-
     - +2.137 (sign-off)
     - \-
     - 0 router markers; routing and drc passed
     - SIGNOFF PASS (31 passed); own checks pass but the floors (4 ``func`` endpoints and the ``shift`` worst, 0.0035 to 0.29 ps); route 1,525 s on 8 threads
   * - release 1.2: kept wires, patch stage and route 16 (clock and scan-enable nets and the cut port nets keep their wires; development build)
     - close stage at SS
     - +5.76 (extracted, SS alone)
     - \-
     - +17.81 SS
     - \-
     - 0 router markers after 32 passes; 32 corner-spacing markers mended, none left
     - 768 nets routed in 3,245 s; floors: 1 ``func`` endpoint (-0.0021 ps) and the ``shift`` worst (+832.24 against +832.58 ps); lane 6 held; TT, FF and sign-off not run
   * - release 1.2: side-input nets protected, four clock keep-out settings (development build)
     - ECO route
     - \-
     - \-
     - \-
     - \-
     - cut back on every layer: 3 markers against keep-outs after 40 passes (6 threads), 2 corner-spacing markers left after the mend (``FLW-1864``); taken away whole: 7 markers, one a short against a held wire (``FLW-1808``); wider keep-outs stopped at 22 and 44
     - 765 nets; not timed; scripts kept as in the kept-wire route
   * - release 1.3 development build: ``make gds views`` in a clone of 4e57842 (scan chain change of f366505), 8 threads, 12 for the router
     - final database and views
     - +16.23 (leakage stage, extracted)
     - 0
     - +3.27 FF
     - \-
     - 0 router violations
     - 75,003 cells from synthesis; 83,275 placed cells, 55.7%; 17,008 LVT cells swapped
   * - release 1.3 development build: ``make signoff-run`` without ``--record`` (a828222)
     - sign-off, FAIL (record only)
     - +16.2 (sign-off)
     - 0
     - +3.3 (sign-off)
     - \-
     - 0 (``drc`` passed)
     - 30 checks passed, ``faults`` 7 of 7 among them; ``record`` failed on ``excepted_endpoints`` 472 against 1.1's 208 (the counter clear's crossings; 1.2 recorded 480)
   * - release 1.3 release run: ``make signoff`` from a clean clone of a828222 (killed for memory in the detailed route once, then continued in the same folder)
     - sign-off, PASS
     - +16.2 (sign-off)
     - 0
     - +3.3 (sign-off)
     - \-
     - 0 (``drc`` passed)
     - 30 checks passed with ``--record``; own checks passed; 55.7% final, 654,120 um of wire
   * - release 1.4 release run: ``make signoff`` from a clean clone of 12dfe6e, 8 threads, 12 for the router
     - sign-off, PASS
     - +21.6 (sign-off)
     - 0
     - +3.9 (sign-off)
     - \-
     - 0 (``drc`` passed)
     - 30 checks passed with ``--record``; own checks passed; 74,746 cells from synthesis; 82,545 placed cells, 55.6% final; 16,683 LVT cells swapped; 648,086 um of wire
   * - release 1.4: ``signoff run --release`` on the same build
     - sign-off, PASS
     - +21.6 (sign-off)
     - 0
     - +3.9 (sign-off)
     - \-
     - 0 (``drc`` passed)
     - 31 checks passed, ``record`` 22 of 22 within 2% of the recorded figures

Records of the runs that decided something:

- ``synth-first.rst``: the first synthesis, the lane count and the corrected instance estimate
- ``place-first.rst``: placement against the 5% bound, and the choice of ``-noabc``
- ``cts-gate-enables.rst``: clock gate enables that missed setup after the clock tree
- ``grid-pin-channel.rst``: a pin channel without an M9 strap over its rails
- ``yosys-netlist-hang.rst``: the bench on the RTL as Yosys reads it
- ``mutants-first-draw.rst``: the first mutant draw and the tests that answered it
- ``mutants-second-draw.rst``: the draw on the RTL of the second review, three survivors caught by new tests and one equivalent at the ports
- ``fourstate-netlist-hang.rst``: a gate enable change that stopped the four-state netlist simulation
- ``backend-first-pass.rst``: scan chains, clock tree and routing on the first placements
- ``detail-route-grid-stacks.rst``: the first detailed route, whose violations came from the rail stacks under the M9 straps
- ``place-density-trial.rst``: a lower placement density, judged at global route and not taken
- ``signoff-first-full.rst``: the first full sign-off run, on the routed placement 5
- ``port-band.rst``: the port registers held at their pins in a band along the south edge
- ``closing-pass.rst``: the closing pass from a clean checkout, its stage times and where it stopped
- ``closing-pass-2.rst``: the second closing pass, on the fixes that the sign-off run on the first closing-pass layout asked for, its ECO stage, and the sign-off run that passed
- ``leakage-1.1.rst``: release 1.1, the measurement of release 1.0's leakage, the leakage stage with its start and final figures, and the sign-off of the release build
- ``eco-1.2.rst``: release 1.2's functional ECO: the patch by function, the equivalence check that found wrong leaves, the routes of the patch's nets, the leaves proved by SAT, the leaf buffers, the timing floors and what moved them, the corner mend, the development sign-off, the release runs, the kept wires, what moved the clock arrivals and the address path, and the reference register of the port budgets
- ``reset-1.3.rst``: release 1.3: the two mends of the core reset boundary, the structures tried on the bench, the tests that fail before the mends, the crossings check on both RTLs, and the new layout with its release run
- ``refusal-1.4.rst``: release 1.4: the refusal counters gated with the ingress reset, the test that fails before the mend for each counter, and the new layout with its release run
