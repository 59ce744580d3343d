Integration
===========

The pooled CXL memory expander carries eight instances of ``amu``, one beside each DDR5 channel controller.
All eight are the same hardened block, a flat ASAP7 layout with eleven SRAM macros that runs its core at 800 MHz.
The top level places, powers, clocks and times the block from the views in `Hand-off views`_ alone, without this repository's flow.
The wide interfaces leave the block on its south edge, which faces the channel controller.
The register port, the clocks, the resets and the scan ports are on the west edge.
The behaviour at the ports is specified in Interface, and the implementation behind it in the Alfalfa-AMU specification.

This manual describes version 1.4 of the block, a new layout of the RTL with the counter clear of version 1.2 (Interface, section Registers) and the core reset timing of Interface, section Resets.
Its outline, pins, pin order, supplies, power grid and floorplan are those of versions 1.0 to 1.3, and the placement, clock tree and routing are new.
Figures named "release 1.4" are from the release run of version 1.4 (run record refusal-1.4).
Figures named "release 1.1" are from the release build of version 1.1 (run record leakage-1.1), and those named "second closing pass" from version 1.0's build (run record closing-pass-2); they describe what the new layout keeps, the floorplan and the grid.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - die
     - 282.96 um x 142.56 um, origin (0, 0) at the south-west corner
   * - core
     - 280.8 um x 140.4 um, from (1.08, 1.08) um to (281.88, 141.48) um
   * - margin from die to core
     - 1.08 um on each side
   * - rows
     - 520 rows of the ``asap7sc7p5t`` site, 0.27 um high
   * - signal layers
     - M2 to M7
   * - supply layers
     - rails on M1 and M2, straps on M8 over the macros and on M9 over the whole core

The outline has been fixed since the RTL freeze, so a later netlist change moves the utilization and not the die (Alfalfa-AMU specification, section Floorplan).
The eight data macros stand in a row along the north edge, the tag macro is west of them and the two request store macros are stacked at the west side.

Pins
----

A signal pin is a rectangle 0.4 um deep on the die edge.
Pins alternate between two layers along each edge, starting with the lower layer, and each is placed on a routing track of its layer.
Their centres are spread evenly along the edge, 0.228 um apart on the south edge (0.456 um between pins of one layer) and 1.194 um apart on the west edge.
The north and east edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 22 40

   * - edge
     - layers (width)
     - pins
     - extent (um)
     - order
   * - south
     - M5 (0.024 um) and M7 (0.032 um)
     - 1,224
     - x from 2.0 to 281.0
     - west to east, bit 0 of each bus at its west end
   * - west
     - M4 (0.024 um) and M6 (0.032 um)
     - 112
     - y from 137.6 down to 5.0
     - north to south, bit 0 of each bus at its north end

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - edge
     - ports, in order
     - pins
     - extent (um)
   * - south
     - ``req_valid``, ``req_ready``, ``req_data``, ``req_mask``, ``req_op``, ``req_type``, ``req_host``, ``req_tag``, ``req_addr``, ``req_half``, ``req_last``, ``req_first``
     - 346
     - x = 2.0 to 80.7
   * - south
     - ``rsp_valid``, ``rsp_ready``, ``rsp_data``, ``rsp_host``, ``rsp_tag``, ``rsp_status``, ``rsp_last``
     - 274
     - x = 80.9 to 143.2
   * - south
     - ``mrq_valid``, ``mrq_ready``, ``mrq_addr``, ``mrq_id``
     - 44
     - x = 143.4 to 153.2
   * - south
     - ``mrd_valid``, ``mrd_data``, ``mrd_id``, ``mrd_half``
     - 266
     - x = 153.5 to 213.9
   * - south
     - ``mwr_valid``, ``mwr_ready``, ``mwr_addr``, ``mwr_data``, ``mwr_half``, ``mwr_last``
     - 294
     - x = 214.1 to 281.0
   * - west
     - ``csr_req``, ``csr_ack``, ``csr_we``, ``csr_addr``, ``csr_wdata``, ``csr_rdata``
     - 73
     - y = 137.6 to 51.6
   * - west
     - ``csr_clk`` (M6), ``csr_rst_n`` (M4), ``clk`` (M6), ``rst_n`` (M4)
     - 4
     - y = 50.4, 49.2, 48.0 and 46.8
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - y = 45.6 to 5.0

The extents follow from the placement rule and are rounded.
The pin table ``doc/pins.csv`` lists each port with its edge, order index, layer and position, and is the reference for the exact coordinates.
It is generated from the placed pins by ``make pin-table``.

The pins lie on the kit's tracks as counted from the block's origin.
With the kit's track offsets they also lie on the top level's tracks when the origin of an unmirrored instance (R0) is placed on a multiple of 0.192 um in both directions, which is the least common multiple of the 0.048 um and 0.064 um pitches.
A mirrored instance needs its pin positions checked against the top level's tracks.

Keep-outs
~~~~~~~~~

The abstract covers the whole die with an obstruction on each layer that the block uses, M1 to M9, and leaves only the pin shapes open.
The top level therefore routes no wire across the block on those layers and reaches the block at its pins only.
The block's cells stay inside its core, so the block asks for no halo.
A halo that the top level keeps for routing access to the south-edge pins is a choice of the top level.

Supplies
--------

The block's supply pins are its M9 straps, which run north to south over the full height of the core.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - net
     - layer
     - width
     - pitch
     - position
   * - ``VDD``
     - M9, vertical
     - 1.6 um
     - 10.8 um
     - the first strap at the offset below
   * - ``VSS``
     - M9, vertical
     - 1.6 um
     - 10.8 um
     - 5.4 um east of each ``VDD`` strap, 3.8 um of spacing between them

The strap positions follow the data macros and not the outline.
Their offset from the west edge of the core is the centre of the westmost pin channel between two facing data macros less 2.7 um, taken modulo 10.8 um.
Each pin channel then has a ``VDD`` strap on its west side and a ``VSS`` strap on its east side over its rows, because the data columns repeat every 43.2 um, four strap pitches.
The exact strap positions are the supply pin shapes in ``amu.lef``.

Inside the block the cell rails on M1 and M2 meet the M9 straps of their net through stacked vias, and M8 straps over the macro row join the macros' M4 supply pins to M9.
The top level connects to the block on the M9 straps over the block, with straps either crossing them from the layer above or lying on them.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - static IR drop at TT (0.7 V)
     - value
     - run
   * - ``VDD``
     - 1.04% (7.3 mV), worst at the tag macro
     - sign-off run, release 1.4
   * - ``VSS``
     - 1.80% (12.6 mV), worst at a hold buffer in the south-west corner
     - sign-off run, release 1.4
   * - power on the bench's workload, of which macros
     - 69.1 mW, 42.2 mW
     - sign-off run, release 1.4
   * - clock power on the workload
     - 9.73 mW
     - sign-off run, release 1.4
   * - leakage of the standard cells at TT, on the workload's states
     - 26.2 uW (62.3 uW in 1.0)
     - sign-off run, release 1.4, ``power/instances.tsv`` without the macros
   * - supply current at 0.7 V
     - about 99 mA
     - sign-off run, release 1.4
   * - limit on each rail
     - 2% (14 mV)
     - Alfalfa-AMU specification

The drop was computed with all M9 straps held at the supply along their length, so the top level feeds them along their length as well.
The limit of 2% is the block's share of the expander's budget, counted from the block's M9 pins (Alfalfa-AMU specification, section Static IR drop).
The drop of the top level's grid up to those pins comes on top of it.
The documents do not give the expander's total budget, and so they set no figure for the share that the top level may use.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - serves
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - the core units, the clock gates and the eleven macros
   * - ``csr_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - the register block in the west channel

The two clocks are asynchronous to each other, and the top level needs no phase or frequency relation between them.
Each clock may run at its rated period or slower, at any ratio to the other; bounds given in clock periods hold at the rated periods.
A path between them inside the block ends in a synchronizer or carries data that is held still while a toggle crosses.
The block's constraints take 40 ps of setup and 10 ps of hold uncertainty on both clocks.

The port budgets count from the mean clock arrival at the block's registers.
The top level balances each clock pin of the block as a sink whose insertion delay is that mean arrival, so that the block's registers are clocked together with those of the top level.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - arrival at SS, extracted
     - value
     - run
   * - ``clk`` at the registers, mean, without derate (the balance figure)
     - 369.6 ps
     - arrival check, release 1.4
   * - ``clk`` at the registers, range, without derate
     - 311.7 to 408.7 ps, a spread of 96.9 ps
     - arrival check, release 1.4
   * - ``clk`` at the macros, range, without derate
     - 380.4 to 413.2 ps
     - arrival check, release 1.4
   * - ``csr_clk`` at the registers, mean, without derate
     - 80.1 ps
     - arrival check, release 1.4
   * - ``clk`` at the registers, mean, with the 5% late derate
     - 388.1 ps
     - arrival check, release 1.4
   * - ``clk`` at the registers, mean, without derate, at FF
     - 221.4 ps
     - arrival check, release 1.4
   * - port skew of ``clk`` at SS (largest distance of a port register from the mean)
     - 21.8 ps, bound 62.5 ps
     - sign-off run, release 1.4

The arrival check is ``make check-clock-skew`` on the final database, with extracted parasitics, at SS and FF.
It reports each figure twice: with the constraints' timing derates, as setup timing sees them, and without, as the insertion delay that the tree builds.
The top level balances against the figure without derate, since its own tree builder takes none either.
On the first closing-pass layout the sign-off command's sink arrivals had a mean of 377 ps at SS, against 382.8 ps without derate and 401.9 ps with it from the arrival check, so the derate made up 19 of the 25 ps between the two tools; the other 6 ps were not traced.
The check's figures of the first full sign-off run (236 ps at the registers) were taken without the extracted wires, which the script wrote into the database but did not read into the timer; it now reads them and fails when they are missing.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - pin
     - domain
     - behaviour
   * - ``rst_n``
     - ``clk``
     - core reset, active low, asserted asynchronously and released inside the block on ``clk``, also seen by the register side through a synchronizer on ``csr_clk``
   * - ``csr_rst_n``
     - ``csr_clk``
     - register-domain reset, active low, asserted asynchronously and released inside the block on ``csr_clk``

The top level need not synchronize the release of either pin, since each reset is released through a synchronizer inside the block.
Each pin is bounded to 1.25 ns from the pin to its synchronizers and has no hold check.
The rules below are those of Interface, section Resets.

At power-on both pins are asserted together, and the two resets meet.
The read generation in ``mrq_id`` then restarts, so the channel controller must hold no read outstanding, as it does when it is reset together with the unit.
Resets close to each other can also count as meeting, or not, as Interface, section Resets, states, and the channel controller must then discard its outstanding reads as well.

The pins may be released in either order.
``req_ready`` rises after the first configuration copy that follows the end of both resets, and with the register port idle that is within eight ``csr_clk`` periods of the end of the later reset.
Both clocks must therefore run for the unit to leave reset.
The first access in either domain may start in the cycle after its reset pin rises and is held off by ``req_ready`` or ``csr_ack`` until the domain can take it.

A core reset alone discards the lines in the buffer, dirty lines too, and the beats in flight, whose responses are lost.
It can cut a line write after its first beat, so the channel controller must discard a line write whose ``mwr_last`` beat it has not accepted.
The channel controller must also return both beats of a read before the seventh core reset that follows its ``mrq``.
A register-domain reset alone returns ``CONTROL`` and ``CHAIN_LIMIT`` to their reset values and keeps the counters.
Both resets must be held inactive while scan shifts.

Flush before a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Software must run a flush before a planned core reset, because the reset discards dirty lines.
It writes 1 to ``FLUSH`` (address 0x03) and waits until ``FLUSH.BUSY`` reads 0, and all dirty lines have then been written back and accepted on ``mwr``.
The same flush comes before the channel controller reads or writes a line that an atomic has updated.
``req_ready`` stays low for the whole flush (Interface, section Flush).

Scan and modes
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 40

   * - mode
     - ``clk``
     - ``csr_clk``
     - ``scan_en``
     - constraints
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0
     - ``amu_func.sdc``
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - ``amu_shift.sdc``

``scan_en`` enables shift in the scan flip-flops and is also the test enable of all clock gates, so all gated registers are clocked in ``shift``.
``scan_in[15:0]`` and ``scan_out[15:0]`` are chains 0 to 15 on ``clk``, and ``scan_in[16]`` and ``scan_out[16]`` are chain 16 on ``csr_clk``.
All flip-flops except those of the two reset synchronizers are scan flip-flops, and the data inverts at each stage of a chain.
The chain order is kept by the flow and is not among the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - scan figure
     - value
     - run
   * - chains
     - 17
     - scan shift check, release 1.4
   * - scan flip-flops
     - 16,012
     - scan shift check, release 1.4
   * - cycles to shift through all chains
     - 1,061
     - scan shift check, release 1.4

The scan shift check is ``make check-scan``, a simulation of the shift through each chain of the final netlist.
No test patterns have been generated.

Port budgets
------------

Each budget is the part of the clock period that belongs to the top level, counted from the mean clock arrival at the block's registers at each corner.
For an input it is the input delay before the pin, and for an output the output delay after the pin.
The minimum delays are 0.
Each budget applies to both directions of its interface, so a ready input takes the budget of its interface and ``req_ready`` that of the requests.

.. list-table::
   :header-rows: 1
   :widths: 42 16 16 26

   * - ports
     - ``func`` (ps)
     - ``shift`` (ps)
     - against
   * - ``req_*`` and ``rsp_*``
     - 500
     - 4,000
     - ``clk``
   * - ``mrd_*``
     - 560
     - 4,000
     - ``clk``
   * - ``mrq_*`` and ``mwr_*``
     - 450
     - 4,000
     - ``clk``
   * - ``csr_*``
     - 4,000
     - 4,000
     - ``csr_clk``
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 500
     - 4,000
     - ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - 4,000
     - 4,000
     - ``csr_clk``
   * - ``rst_n``, ``csr_rst_n``
     - asynchronous
     - asynchronous
     - 1.25 ns inside the block

The scan budgets and the ``clk`` budgets in ``shift`` are 40% of the clock period, the rule for ports without a budget of their own.
The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input, the clock inputs included, and 5 fF on each output.
All ports are registered inside the block except the ready inputs, which drive the load enables of their interface's output registers.

Output transitions
~~~~~~~~~~~~~~~~~~

The transition at each output port under the constraints' 5 fF load is given below for the worst ports, with their drivers and the routed length of their nets, at SS, TT and FF on extracted parasitics (``eco/port_report.tcl`` with the final database and SPEF of release 1.4, run by hand, since it is no make target of this release).
The 643 output ports that are not scan outputs are under 69 ps at SS, and every scan output not listed is under 275 ps.
The kit bounds a transition at 320 ps, and the sign-off command's electrical check does not judge ports.
Each chain's output buffer stands beside the chain's last flip-flop and drives the port over up to 290 um of wire to the west edge, which leaves two ``scan_out`` ports over the bound.
The repeaters that release 1.2 placed on such routes by its ECO are not in this layout.
Scan shift runs at 10 ns, and the sign-off timing of ``shift``, which includes these ports, passes.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 20 20

   * - port
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - driver
     - wire from its driver
   * - ``scan_out[14]``
     - 425.3
     - 387.0
     - 367.4
     - ``BUFx4_ASAP7_75t_R``
     - 289.8 um
   * - ``scan_out[6]``
     - 385.5
     - 334.2
     - 309.8
     - ``BUFx3_ASAP7_75t_R``
     - 277.7 um
   * - ``scan_out[4]``
     - 302.3
     - 246.2
     - 221.3
     - ``BUFx3_ASAP7_75t_R``
     - 272.2 um
   * - ``scan_out[15]``
     - 278.2
     - 195.3
     - 154.6
     - ``BUFx2_ASAP7_75t_R``
     - 143.9 um

Liberty views
~~~~~~~~~~~~~

The Liberty views model the budgeted paths as timing arcs to the clock pins.
An input has setup and hold arcs to ``clk`` or ``csr_clk``, and an output has a clock-to-output arc from its clock.
The arcs include the block's clock insertion, so the top level times the block from its clock pins.
The top level's timing with these views leaves out the paths inside the block, which the block's sign-off covers.
In release 1.4 the views' worst slacks lie within 0.9 ps of the block's flat timing on outputs, where the model reads 0.04 to 0.85 ps more slack in setup and 0.25 to 0.40 ps less in hold, and read 3.4 to 12.0 ps less slack than flat timing on inputs, at every corner and in both modes (``make check-views``, which bounds a model at 3 ps optimistic and 40 ps pessimistic).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - view
     - corner
     - conditions
   * - ``amu_slow.lib``
     - SS
     - 0.63 V, 100 C
   * - ``amu_typical.lib``
     - TT
     - 0.7 V
   * - ``amu_fast.lib``
     - FF
     - the kit's FF corner

Each view is written by ``write_timing_model`` in a separate OpenROAD session with one corner loaded, the final database, the functional constraints and then ``amu.spef``.
With several corners loaded, each view takes the slow corner's clock-to-output.
No port has a driving cell in that session, because ``write_timing_model`` counts a port's driver into its arcs and the top level adds its own driver at the pin.
The outputs keep the 5 fF load of the constraints.
The views of ``func`` are ``amu_<corner>.lib``; the same sessions with the ``shift`` constraints write ``amu_<corner>_shift.lib``, for a top level that times its scan paths through the block.

A Liberty arc carries one delay for both the setup and the hold side, so each corner has two views.
``amu_<corner>.lib`` holds the latest clock-to-output delays and ``amu_<corner>_min.lib`` the earliest, and their setup and hold arcs are the same.
The top level must read the first as its maximum library and the second as its minimum library (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA).

``write_timing_model`` leaves out the timing derates of the constraints, so the session puts them into the arcs.
Each clock-to-output table is scaled by the late or early derate and then moved to the flat arrival of its output at 5 fF, the latest arrival in the maximum view and the earliest in the minimum view.
Setup arcs are scaled by the late derate and hold arcs by the early derate.
Both are then raised by 10% of the latest clock insertion of their clock, which is the early-to-late spread of the clock path, because the arcs cannot tell one register's insertion from another's.
The arcs therefore carry the block's derates, and the top level must not derate them again.

The reset inputs have setup arcs that count the clock insertion, whereas the block bounds them to 1.25 ns with the clock latency ignored.
Those arcs are no budget for the top level, which has to meet only the asynchronous rule of `Resets`_.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 24 8 44 24

   * - macro
     - count
     - use
     - size (um)
   * - ``fakeram7_64x256``
     - 2
     - request store
     - 33.25 x 46.8
   * - ``fakeram7_128x64``
     - 1
     - tags
     - 16.72 x 21.6
   * - ``fakeram_256x64``
     - 8
     - line buffer data, four per way
     - 16.72 x 42.0

The block uses the kit's LEF and Liberty views of the three macros, from the ASAP7 platform of OpenROAD-flow-scripts.
The kit ships no layout for them, so ``amu.gds`` holds their cells empty.
The integrator must merge the memories' layouts into those cells, or accept the cells empty.
The checks of the block's layout see the macros through their LEF alone.

What the views rest on
----------------------

The views come from the final database of the release-1.1 build, which the sign-off command passed with all of its checks that apply (SIGNOFF PASS, run record leakage-1.1), and on which the project's own checks passed, ``make check-views`` among them.
The DRC deck ran on 87 of the die's 435 windows in that run; the further draws of the run record closing-pass-2 were on version 1.0's GDS, whose shapes on the routing layers version 1.1 keeps.

The macros have typical views only.
Their single Liberty view is read at all three corners with a 10% derate, twice that of the standard cells, so macro timing in all three views is an estimate.
Macro power is taken from the specification's figures (1.5 mW for each ``fakeram_256x64``, 1.0 mW for ``fakeram7_128x64`` and 2.0 mW for each ``fakeram7_64x256``), so the block's power and its IR drop are estimates as well.
The kit has one set of extraction rules, and ``amu.spef`` serves all three corners.

Hand-off views
--------------

The views are written under ``build/flow/final/``.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - file
     - content
     - built by
   * - ``amu.gds``
     - layout, with the kit's standard cells and empty macro cells
     - ``make gds``
   * - ``amu.v``
     - logical netlist, without fill, tap and end-cap cells and without supply connections
     - ``make views``
   * - ``amu_physical.v``
     - physical netlist, with fill, tap and end-cap cells and the supply connections, for LVS at the top level
     - ``make views``
   * - ``amu.lef``
     - abstract with the outline, the signal pins, the M9 supply pins and the obstructions of `Keep-outs`_
     - ``make views``
   * - ``amu_slow.lib``, ``amu_typical.lib``, ``amu_fast.lib``
     - timing models of ``func`` by corner with the latest clock-to-output delays
     - ``make views``
   * - ``amu_slow_min.lib``, ``amu_typical_min.lib``, ``amu_fast_min.lib``
     - the same models with the earliest clock-to-output delays
     - ``make views``, in the session of each corner
   * - ``amu_slow_shift.lib``, ``amu_typical_shift.lib``, ``amu_fast_shift.lib`` and their ``_min`` views
     - the timing models of ``shift``, written the same way under the ``shift`` constraints
     - ``make views``, a session for each corner
   * - ``amu.spef``
     - parasitics extracted from the final layout
     - the finish stage, which ``make gds`` and ``make views`` run when needed
   * - ``amu_func.sdc``, ``amu_shift.sdc``
     - the block's constraints in each mode
     - ``make views``
   * - ``doc/pins.csv``
     - pin table, committed in the repository
     - ``make pin-table``

``make signoff`` builds the layout and the views, then runs all checks of the sign-off command and the project's checks.
The two constraint files are written from the timed final database by ``flow/handoff_sdc.tcl``, one session for each mode, and stand alone: the port budgets are plain numbers against the reference clock pins that the flow's constraints chose at the mean clock arrival, and every exception keeps its reason as a comment.
``make check-handoff-sdc`` times each mode with the flow's constraints and with the written file and fails on any difference.
On the final database of release 1.1, as of the second closing pass, the check found all 2,690 figures of ``func`` and all 2,691 of ``shift`` in agreement.

What was checked on the views
-----------------------------

``make check-views`` reads each view back with the tool an integrator uses and compares it with the final database.
The timing models are compared with flat timing of the final netlist with ``amu.spef``.
In the flat session the netlist is written afresh from the final database and timed with OpenSTA under the hand-off constraints, with no driving cell on the clock ports.
In the model session the maximum and minimum view of the corner are read, the block is instantiated in a wrapper with a top port for each pin, and the same constraints are applied.
The wrapper has no register pins, so a budget counted from a reference pin is counted from the clock port and moved by that pin's flat arrival.
The worst slack of setup and hold from the inputs and to the outputs is compared at each corner in both modes, and the model slack less the flat slack must lie between -40 ps and 3 ps.
The reset inputs are left out, for the reason given in `Liberty views`_.
``make check-views-bad`` shows that each comparison fails on a damaged copy of its view, and the timing comparison fails both with an arc 50 ps later and with one 10 ps earlier.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - model less flat slack (ps)
     - SS
     - TT
     - FF
   * - setup from the inputs
     - -3.9 (``func``), -3.9 (``shift``)
     - -4.7, -2.8
     - -3.9, -3.9
   * - setup to the outputs
     - 0.1, 0.1
     - 0.3, 0.3
     - -19.2, 0.6
   * - hold from the inputs
     - -14.5, -14.0
     - -8.4, -9.8
     - -6.3, -6.3
   * - hold to the outputs
     - -0.3, -0.3
     - -0.3, -0.3
     - -0.4, -0.4

These figures are from ``make check-views`` on the final database of release 1.1, the ``shift`` rows against the ``shift`` models; on version 1.0's views every row was within 1.1 ps of them (second closing pass).
A negative figure is pessimism of the model.
The output figures agree to within 1 ps, because the clock-to-output tables are fitted to the flat arrival at 5 fF, apart from setup to the outputs at FF in ``func``, where the model is 19 ps pessimistic.
At other loads the tables follow the slope of ``write_timing_model`` scaled by the derate, which was not compared with flat timing.
The check arcs are pessimistic by up to 14 ps, because each takes the latest clock insertion of its clock.
The same check with the ``shift`` rows timed on the ``func`` models, as before the ``shift`` models existed, failed: hold from the inputs at SS in ``shift`` was 56.0 ps pessimistic, because the ``func`` arcs keep the paths that ``scan_en`` closes in ``shift``.
On the first closing-pass layout, views written with the clock driver in their arcs, the parasitics read before the constraints and no derates were optimistic by up to 77 ps on setup and 64 ps on hold.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - run
     - not run
   * - ``amu.gds``
     - the sign-off command's DRC on 87 of the die's 435 windows with no marker outside the rules that the kit's own blocks break too, and its LVS by trace of the metal to the cells' pins (sign-off run, release 1.1)
     - DRC on the remaining windows, LVS with a deck (the kit has none), DRC and LVS with the macro layouts merged
   * - ``amu.v``
     - linked against the kit and the macro libraries, with every cell found and the ports of the database (``make check-views``)
     - simulation or equivalence of ``amu.v`` itself
   * - ``amu_physical.v``
     - linked against the kit's and the macros' LEF, with every master defined, fill and tap cells present and the ports of the database (``make check-views``)
     - LVS against ``amu.gds``
   * - ``amu.lef``
     - the outline, every pin's layer and shapes and an obstruction on each routing layer compared with the final database (``make check-views``)
     - a placement or route of the block in a test top level
   * - ``amu_*.lib``, ``amu_*_min.lib``
     - the comparison with flat timing above
     - the timing of a top level with the views, loads other than 5 fF
   * - ``amu.spef``
     - read by the sessions that write the Liberty views and by the flat side of the comparison
     - a comparison with the sign-off command's extraction
   * - ``amu_func.sdc``, ``amu_shift.sdc``
     - read by both sides of the comparison
     - reading them outside this repository
   * - ``doc/pins.csv``
     - nothing
     - a comparison with the pins of ``amu.lef``
