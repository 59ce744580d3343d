Closing pass
============

The closing pass is ``make signoff`` from a clean clone with an empty ``build/``, started on the RTL after review findings 10 and 11 and the lane count check.
Its flow differs from placement 5 in three places, each with its own record or comment: the macro grid's M4-to-M9 stacks limited to two cut columns as the rail stacks are (against M7.W.2), the port registers held at their pins in the south band during global placement (``port-band.rst``), and the post-route ECO stage ``flow/eco.tcl`` between detailed route and fill.
Every stage ran on 8 threads.
The run did not reach sign-off in the session that started it: the detailed route took 3 hours, and the ECO stage was stopped 33 minutes in, during its detailed route, because the fill, GDS and sign-off run after it could not end within the session.
No figure of the ``signoff`` command exists for this layout, and the block is not signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 5 min
     - 74,651 cells, 19,172 um2
   * - scan, floorplan, pins, taps, grid
     - 0.5 min
     - 280.8 by 140.4 um core, 282.96 by 142.56 um die
   * - global placement with the south band
     - 12.6 min
     - 1,213 port registers at their pins
   * - resize, detailed placement, chains
     - 3.8 min
     - -10.1 ps WNS at SS (placement parasitics), 17 chains
   * - clock tree and repair
     - 14.7 min
     - +6.4 ps setup at SS, +9.6 ps hold at FF, 1,800 hold buffers
   * - global route and repair
     - 25 min
     - 0 overflow, +13.4 ps setup at SS, +10.0 ps hold at FF, 106 more hold buffers
   * - detailed route
     - 3 h 9 min
     - 1 marker after 64 iterations, 647,750 um of wire, 878,033 vias, 30.6 GB peak
   * - ECO
     - stopped after 33 min
     - repair done (260 new or resized cells, 518 nets rerouted); its detailed route at 20% of the first iteration with no violation

Detailed route
--------------

The first three iterations took 41, 48 and 35 minutes, against 25 minutes for the first iteration of placement 5, and left 25,199, 3,023 and 2,028 violations.
The violations have the same mix as in placement 5 (end-of-line keep-out and recheck markers on M2, shorts and spacing on M3), so the south band did not add a new kind.
The machine ran the CI dry run beside the first two iterations, which accounts for part of the time, and the remaining iterations converged in 45 minutes to one marker.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25199.
   [INFO DRT-0199]   Number of violations = 3023.
   [INFO DRT-0199]   Number of violations = 2028.
   ...
   violation type: Metal Spacing
           srcs: inst:u_req_store.u_fields net:store_data\[0\]
           bbox = (49.3060, 94.6560) - (49.3420, 94.7040) on Layer M4

The marker is the same as in placement 5, at the same coordinates, although the standard cells around the request store moved with the south band.
It therefore belongs to the macros and not to the wiring around them.
The net ``store_data[0]`` is driven by ``rd_out[0]`` of the data macro ``u_req_store.u_data``, whose lowest M4 pin lies 48 nm above its bottom edge, and that edge abutted the field macro ``u_req_store.u_fields`` below it.
The field macro's M4 obstruction is wide metal, which needs 72 nm of spacing in the technology LEF, so the pin itself stood too close to the neighbouring macro whatever the router did.
The floorplan now leaves 0.48 um (ten M4 tracks) between the two macros, and check_floorplan fails an abutted pair (see the next pass).

ECO stage
---------

The stage reads the routed database, extracts its parasitics and repairs hold to a 10 ps margin in both modes, with the scan enable left free in shift as in the global route stage.
New cells are legalized with every other cell locked, and the nets that touch new or resized cells, or a router marker, are rerouted incrementally.
On the extracted parasitics of the flow before the repair, the worst slacks were:

.. code-block:: text

   [INFO FLW-1401] before func slow max wns 25.8 ps tns 0.0 ps
   [INFO FLW-1401] before func slow min wns 13.3 ps tns 0.0 ps
   [INFO FLW-1401] before func fast min wns 1.0 ps tns 0.0 ps
   [INFO FLW-1401] before shift slow min wns 28.5 ps tns 0.0 ps
   [INFO FLW-1401] before shift fast min wns 2.0 ps tns 0.0 ps
   [INFO FLW-1403] eco: 1 router markers before the repair
   [INFO FLW-1402] eco: 260 new or resized cells, 518 nets rerouted

The scan input paths are the tightest hold paths.
Their input delay is 0 against the mean clock arrival, while the capture flops of a chain's first stages sit anywhere under a tree whose arrivals spread by about 100 ps, so a flop clocked later than the mean needs the whole difference as data delay, and the global route estimate of the short wire from the pin is what the earlier repair relied on.
The ECO margin of 10 ps is applied to the extracted delays of those paths, which is where the previous pass lost it.
The detailed route of the ECO started its first iteration over the whole die, as the plain router does on a routed database, and had covered 20% of it in 10 minutes with no violation when the run was stopped.
At that rate the ECO stage takes about an hour, most of it in this first iteration, which the router spends on nets that did not change.

What failed or went unchecked
-----------------------------

* The ECO stage was stopped, so fill, extraction, GDS, views, the ``signoff`` run, the DRC draws on other seeds, the IR drop after the grid change and the own checks on the final database were not run on this pass.
* The grid change against M7.W.2 is therefore not yet confirmed by the deck.
* The wall time of ``make signoff`` from a clean checkout is not known; the stages above add up to 4 h 11 min up to the start of the ECO.
* The clock latency difference between the own script and the ``signoff`` command was not traced, because it needs the signed-off layout.

Sign-off run on the routed layout
---------------------------------

To see the later stages and the sign-off checks before another pass, the routed database of this pass was taken through fill, extraction and GDS without the ECO stage (its copy served as ``13_eco.odb``), and ``signoff run`` was started on it with 4 cores.
The run was stopped by hand at 45 minutes, by a process kill aimed at another run, after its IR check and before its drc and routing checks had reported, so it has no verdict.
Its drc and routing checks were then started again on their own.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, size, structure, crossings, placement, equiv, lvs, grid, bench, macros, coverage, parasitics, corners, power
     - passed
   * - slack
     - passed apart from the two pending rows for hold at FF, which it asked to remove: hold +0.99 ps at FF, setup +25.8 ps at SS in func mode, the same figures as the flow's own extraction
   * - electrical
     - failed: 6 pins over the 320 ps transition limit at SS in both modes, worst 369.5 ps at ``u_ingress.beat_data[187]`` (scan input) and 351.2 ps behind ``port_mask[8]``
   * - ir
     - failed: 2.34% on VDD and 2.35% on VSS (16.4 and 16.5 mV) at the tag macro, against 2%
   * - drc (run again on its own)
     - passed on 87 of 435 windows; the M7.W.2 markers of the first full run are gone with the two-column stacks, and the run asked to remove their pending row
   * - routing (run again on its own)
     - open: the one M4 spacing marker at ``store_data[0]``, and no open, short or wire outside the die

Three causes were found and fixed for the next pass.

* Transition. The global route stage repaired slew on its own parasitic estimate with no margin, and the extracted wires of six nets came out 1 to 15% over the limit. The flow's extraction shows the same six pins, and ``repair_design`` on the extracted parasitics cleared them with four buffers and one resize. Global route now repairs with a 15% slew and load margin, and the ECO stage repairs slew and load on extracted parasitics before hold.
* IR drop. The macros reach M9 only through M4-to-M9 stacks on their M4 pins. The macro grid's M8 straps (1.6 um wide, 10.8 um pitch) keep every other M8 shape 1 um away, because the deck asks 1 um next to an edge of 1 um or more, so pdngen left a stack on only two M4 pins in seven. A data macro of way 0 had 15 VDD stacks, the tag macro 16 on VDD and 10 on VSS. At a 21.6 um strap pitch the same grid builds 35 VDD stacks on a data macro and 36 and 20 on the tag macro (counted on the pdn database of the next pass). The drop with the new grid has not been computed yet.
* Hold margin. Extraction took the hold slack from +10.0 ps at global route to +1.0 ps at FF, so the ECO's 10 ps margin changes a few hundred cells and its detailed route covers the whole die. A 20 ps margin at global route was tried on the next pass: the repair found 12,981 endpoints below it and had not ended its first iteration after 30 minutes, so the stage was stopped and the margin set back to 10 ps. The ECO stage now leaves the routing untouched when its repair changes nothing and the router left no marker.

The own clock arrival script gave a register mean of 248.5 ps at SS on this layout, against 376.5 ps for the sink arrivals in the sign-off run.
The script extracted the wires into the database but never read them into the timer (all 84,151 drivers unannotated), so every figure it gave on a routed database lacked the wires.
It now reads them through a SPEF and fails when they do not arrive; on this layout it gives a mean of 401.9 ps at SS.
The remaining 25 ps were not traced; the script reports late arrivals with the 5% derate of the SDC, and whether the sign-off figure includes that derate was not checked.
