Alfalfa-AMU specification
=========================

Alfalfa-AMU (block ``amu``) is the memory-side atomic and reduction unit of the pooled CXL memory expander.
The expander serves sixteen hosts and carries eight units, one beside each DDR5 channel controller.
A unit executes fetch-add, swap, compare-swap, min/max and vector add on the 64-byte lines of its channel, on INT32, INT64 and FP32 elements and on BF16 operands accumulated into FP32.
Each operation touches one line only, which is the single-cache-block restriction proposed for memory-side operations in *PIM-Enabled Instructions: A Low-Overhead, Locality-Aware PIM Architecture* (Ahn, Yoo, Mutlu and Choi, the slide on the single-cache-block restriction).
Order is therefore kept per line, and operations on different lines are independent.

Request beats of 256 bits arrive on a valid/ready port.
A beat whose line is resident in the line buffer is executed in the pipeline, and the old value returns as a response beat.
A beat whose line is missing causes a DRAM read, after a dirty victim has been written back.
Beats to a line that is already in flight wait behind it in a chain, in arrival order.
A request/acknowledge register port on its own clock holds the enable, the chain limit and the error counters.

The behaviour seen at the ports and registers is specified in Interface, which is binding for verification.
This document describes the implementation behind it.
The block is one flat level, ``amu``, on ASAP7.
The RTL is SystemVerilog, synthesis uses OpenROAD-flow-scripts, and the project's Tcl stages take the netlist from floorplan to GDS.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - target
   * - core clock ``clk``
     - 800 MHz (1.25 ns)
   * - register clock ``csr_clk``
     - 100 MHz (10 ns), asynchronous to ``clk``
   * - clock uncertainty
     - 40 ps for setup, 10 ps for hold
   * - setup corner
     - SS, 0.63 V, 100 C, with 5% OCV
   * - hold corners
     - SS and FF
   * - size
     - about 50,000 instances (estimate) and eleven SRAM macros
   * - outline
     - 2:1 rectangle at 52% starting utilization
   * - routing layers
     - signals on M1 to M7, power on M8 and M9
   * - static IR drop
     - at most 2% on each rail
   * - SLVT cells
     - at most 25% of instances
   * - performance
     - the bounds of Interface, section Performance

The SLVT share is capped because the expander idles powered in the rack, where leakage dominates its power.
Port budgets are listed with the pins in `Floorplan`_.

Clocks, resets and modes
------------------------

The core clock ``clk`` runs all units except the register block, which runs on ``csr_clk``.
The two clocks are asynchronous, and all signals between them pass through one of the crossings in `Register port and crossings`_.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - mode
     - ``clk``
     - ``csr_clk``
     - ``scan_en``
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Each reset pin is asserted asynchronously and is released through ``amu_reset_sync`` on the clock of its domain.
The synchronizer output then passes through a pipelined reset tree of one or two register stages, so that the fan-out meets 1.25 ns.
There are three reset synchronizers: ``rst_n`` on ``clk``, ``csr_rst_n`` on ``csr_clk``, and ``rst_n`` on ``csr_clk`` for the register side's view of the core reset.
Their flip-flops are the only ones with an asynchronous reset.
The other flip-flops have a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset.
Only control state is reset.
Datapath registers carry a valid bit and have no reset.

While a domain is in reset, no port behind it accepts a transfer.
``req_ready``, ``rsp_valid``, ``mrq_valid`` and ``mwr_valid`` are low during a core reset and ``mrd`` beats are dropped.
``csr_ack`` is low during a register-domain reset.
What each reset alone does to the state seen at the ports is given in Interface, section Resets.

Pipeline
--------

A beat passes the ingress stages I0 to I2, waits in the issue window or in its line's chain, and is issued by the scheduler in stage S.
Stage timing from S onwards is counted in clock edges, with edge ``e`` the edge that ends S.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - ends at
     - work
   * - I0
     -
     - port register and skid buffer
   * - I1
     -
     - line table match on the line address, tag macro read of the set
   * - I2
     -
     - tag compare and hit way, line table entry allocated or chain appended, a miss passed to ``amu_dram``
   * - S
     - ``e``
     - scheduler pick, bank read at edge ``e``
   * - X0
     - ``e+1``
     - macro access, wire, way select and forward select into the operand register
   * - X1
     - ``e+2``
     - lanes
   * - X2
     - ``e+3``
     - lanes
   * - X3
     - ``e+4``
     - lanes, X3 result register
   * - W
     - ``e+5``
     - result row at the bank, written at edge ``e+5``
   * - R
     - ``e+3``
     - response port register, at the earliest

FP32 addition takes the three stages X1 to X3, and integer results are carried to X3 to give all operations the same write edge.
The old value is in the operand register after X0, and the response beat is formed from it without waiting for the lanes.

Bank timing
~~~~~~~~~~~

Each way is one bank, and each bank is single-ported.
An operation reads its row at edge ``e`` and writes the whole row at edge ``e+5``, because the macros have no write mask.
The distance of five edges is odd.
A stream that alternates between the two banks therefore reads each bank on every second edge and writes it on the edges in between, and both banks sustain one operation a cycle.

A second operation on the same row issues exactly four edges after the first, or six or more.
At four edges its read returns the row before the first write, and X0 selects the first operation's X3 result register instead (the forward).
At six or more edges the read returns the written row.
Five edges would put its read on the edge of the first write, so that slot is never used.
One to three edges are not allowed, because the first result is not yet in X3.

Scheduling
~~~~~~~~~~

The scheduler looks at the four oldest beats of the issue window and at the chain heads.
It picks one operation whose bank is free at its read edge and at its write edge, and it does not let a beat pass an earlier beat of its own line.
A write in W owns its bank's edge, and a pick for that bank waits.
A whole-line reduction is two beats in one bank, and two such lines in different banks interleave, one row a cycle.
When both ways of a set are empty, a fill takes way ``req_addr[0]``, which makes lines of consecutive sets alternate banks.

I1 and I2 overlap the lookup of one beat with the table update of the beat ahead of it.
The beat in I1 is compared with the beat in I2:

* a match on the line takes the entry, way and tag that I2 allocates or appends to in the same cycle,
* a beat without a line table match repeats its tag read whenever I2 rewrites a tag of the same set in that cycle, whether the victim is dirty, clean or invalid,
* a beat counts in its entry's chain from its I1 match on, and stays counted while I1 waits, so the entry is not freed under it.

A beat in I2 that cannot go on holds I2, I1 and the port, because the beat behind it has already made its I1 match and must not pass it.
This happens while the line table, the request store or the issue window is full, both ways of the set are held, or the write-back buffer is busy with another line.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - module
     - function
   * - ``amu``
     - top level, port registers, reset synchronizers and reset tree
   * - ``amu_ingress``
     - skid buffer, decode, issue window of four beats, writes of waiting beats to the request store
   * - ``amu_req_store``
     - request store of 64 beats in two ``fakeram7_64x256``, next pointers and metadata in flip-flops
   * - ``amu_line_table``
     - 32 exact-match entries of lines in flight, each with state, way, chain head, tail and count
   * - ``amu_tag``
     - tags of both ways in one ``fakeram7_128x64``, valid, dirty and LRU bits in flip-flops
   * - ``amu_sched``
     - one pick a cycle among the issue window and the chain heads, by bank
   * - ``amu_data_bank``
     - one way of 256 rows of 256 bits in four ``fakeram_256x64``
   * - ``amu_exec``
     - way and forward select, the lanes, result row
   * - ``amu_lane``
     - one 32-bit ALU lane, X1 to X3, with lanes paired for 64-bit elements
   * - ``amu_resp``
     - response beats, response queue and port
   * - ``amu_dram``
     - misses, read requests, fill buffer, evictions and write-back buffer
   * - ``amu_csr``
     - register port, registers, counter snapshot, crossings to the core
   * - ``amu_sync``
     - two-flip-flop synchronizer
   * - ``amu_reset_sync``
     - reset synchronizer, asynchronous assertion and synchronous release
   * - ``amu_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``

The number of lanes is ``LANES`` in the package ``amu_pkg``, from four to eight, and is the default of the parameter of ``amu_exec``.
The plan is eight, which processes one 256-bit beat a cycle.
The final value is chosen after the first synthesis, to bring the instance count nearest 50,000.
Lane ``2k`` holds the low and lane ``2k+1`` the high 32 bits of 64-bit element ``k``, and the pair exchanges its carry and compare results at the end of X1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 50 20

   * - macro
     - count
     - use
     - size (um)
   * - ``fakeram7_64x256``
     - 2
     - request store, beat data in one, mask and request fields in the other
     - 33.25 x 46.8
   * - ``fakeram7_128x64``
     - 1
     - tags of both ways, one row per set
     - 16.72 x 21.6
   * - ``fakeram_256x64``
     - 8
     - line buffer data, four per way
     - 16.72 x 42.0

The line buffer has 128 sets of two ways, indexed by ``req_addr[6:0]``.
A line is two rows (halves) of 256 bits, and a way holds 256 rows.
Each macro reads one cycle after the edge at which ``ce_in`` is high and holds its output while ``ce_in`` is low.
All macro pins are on the macro's left edge, on M4.

Rebank of the line buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer was planned with one ``fakeram7_256x256`` per way.
The current memory release withdraws that shape for bitcell yield, and each way is now four ``fakeram_256x64``.
Macro ``c`` of a way holds bits ``64c`` to ``64c+63`` of each row.
The four macros share address, enable and write enable, and ``amu_data_bank`` keeps the module interface and the one-cycle read of the old macro.
The pipeline, the scheduler and the bank timing are unchanged.

The flow removes the ``fakeram7_256x256`` views from its run-time copy of the platform, so a netlist that still uses that shape fails to link.
A behavioural model of the old bank, with the same module name and ports, stands in ``tb/old_bank/amu_data_bank.sv`` for the rebank comparison (see `Verification`_).

Simulation models
~~~~~~~~~~~~~~~~~

The kit's model of ``fakeram_256x64`` ORs the write data into the row, and the ``fakeram7`` shapes ship an empty stub.
The project's models in ``tb/macros/`` replace them in all simulations.
They keep the kit's pin names, write plainly, and return the old row on a write edge.
Synthesis and layout treat the macros as black boxes from their LEF and Liberty views.

Order, flow control and hazards
-------------------------------

Chains
~~~~~~

A beat whose line is in the line table is appended to that line's chain in arrival order and waits in the request store.
Only the chain head may issue.
A beat to a line that is not in flight takes a new entry.
If its line hits, it issues from the issue window and is not written to the request store.
An entry is freed at the edge that ends the W cycle of its last operation, unless I1 matches it in that cycle.
A line that is in the line table is not chosen as a victim.

A beat that cannot go on waits in I2 (see `Scheduling`_).
The beats behind it wait in I1, the port register and the skid buffer, and ``req_ready`` stays low until the wait ends.
At most four beats are taken beyond the one that waits.
A beat that would make a chain longer than ``CHAIN_LIMIT`` is answered RETRY.
A beat with an invalid operation is answered ERROR, and a beat accepted while the unit is disabled is answered DISABLED.
These beats enter no chain and change no memory, and each is counted in its register.
Their responses may overtake OK responses of the same line.

Misses and write-back
~~~~~~~~~~~~~~~~~~~~~

In I2 of a miss the victim's tag is rewritten to the new line and marked filling, before the victim's rows are read.
A later beat to the new line then matches the line table, and a beat to the victim misses.
If the victim is dirty, the write-back buffer, which holds one line, takes the victim's address in the same cycle.
A miss whose dirty victim finds the buffer busy waits in I2 until the buffer is free.
The scheduler reads the victim's two rows into the buffer, ahead of updates and on a read edge only, and the buffer sends them as two ``mwr`` beats.
The miss sends its ``mrq`` after the rows have been read.
The read id is the line table index in ``mrq_id[4:0]`` and the generation in ``mrq_id[7:5]``.

A miss holds its ``mrq`` while its line equals the address in the write-back buffer, from I2 of the evicting miss until the ``mwr_last`` beat of that line is accepted.
The channel controller orders a read after an accepted write to the same line, and the read then returns the written data.
The hold starts in I2, not when the rows reach the buffer, because a victim may wait for the buffer while another miss to the same line goes ahead (see `Protocol models`_).

Fills
~~~~~

Because ``mrd`` has no back-pressure, ``mrq`` is sent only when its fill has a place to land.
Read data lands in a fill buffer of six beats.
While the buffer holds a row, new issue to that row's bank stops.
At most five writes are committed to a bank at that point (those of operations read at the five edges before), and they drain within five edges.
One ``mrd`` beat can arrive each cycle, and six beats cover the first beat and those arriving during the drain.
The fill buffer writes the oldest row of each bank at an edge where that bank has no W write and no read.
The issue stop applies to victim row reads as well.
The chain of the line may issue when both rows are in the bank.

An ``mrd`` beat whose id has no outstanding read, or carries another generation, is dropped and counted in ``DROP_COUNT``.
This protects a new line from the data of a read that was outstanding at a core reset.
The generation has eight values, and the unit cannot detect a read whose beats arrive after eight core resets, because they carry the generation in use again.
The channel controller must return both beats of a read before the seventh core reset that follows its ``mrq``, which leaves one reset of margin.

Register port and crossings
---------------------------

The register port is a four-phase request and acknowledge handshake on ``csr_clk``, registered at the boundary inside ``amu_csr``.
The registers live in the ``csr_clk`` domain, and their addresses and fields are given in Interface, section Registers.

The register side copies ``ENABLE``, ``CHAIN_LIMIT`` and the generation to the core:

* after every write to ``CONTROL`` or ``CHAIN_LIMIT``,
* when its own reset ends,
* when it sees, through a synchronizer, that a core reset has ended.

The generation advances each time the register side sees the end of a core reset.
The core takes a new generation only with the first copy after its own reset, and the register side follows the generation in use by the core.
A register reset alone therefore leaves the generation unchanged, because reads issued before it are still outstanding and their beats must not be dropped.
After a core reset, ``req_ready`` stays low until the first copy has arrived.
A write to ``CONTROL`` or ``CHAIN_LIMIT`` is acknowledged once the copy has reached the core.

The counters count in the core domain and are not cleared by a register reset alone.
A read of a counter takes a snapshot of all four through a handshake.
During a core reset such a read completes with the counters at zero and ``CORE_RESET`` set in ``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - crossing
     - direction
     - method
   * - ``rst_n``
     - pin to ``clk``
     - ``amu_reset_sync``
   * - ``csr_rst_n``
     - pin to ``csr_clk``
     - ``amu_reset_sync``
   * - configuration copy (``ENABLE``, ``CHAIN_LIMIT``, generation)
     - ``csr_clk`` to ``clk``
     - toggle through ``amu_sync``, data held while the toggle crosses
   * - copy in flight
     - ``csr_clk`` to ``clk``
     - level through ``amu_sync``, holds ``req_ready`` low
   * - copy acknowledge
     - ``clk`` to ``csr_clk``
     - toggle through ``amu_sync``
   * - core reset seen by the register side
     - ``rst_n`` pin to ``csr_clk``
     - ``amu_reset_sync``, asserted at once with the pin
   * - core configured
     - ``clk`` to ``csr_clk``
     - level through ``amu_sync``
   * - generation in use
     - ``clk`` to ``csr_clk``
     - data held, read only while the core is configured
   * - counter snapshot request
     - ``csr_clk`` to ``clk``
     - toggle through ``amu_sync``
   * - counter snapshot (four of 16 bits)
     - ``clk`` to ``csr_clk``
     - data held, taken once the returning toggle is synchronized

Each data bus is held stable while it is read in the other domain and is qualified by a synchronizer output of the receiving domain, which makes it safe without a synchronizer of its own.
Each crossing is bounded by ``set_max_delay`` of at most 1.25 ns and has no hold check.

Test
----

All flip-flops except those of the reset synchronizers become scan flip-flops.
The flow swaps ``DFFHQN`` cells for ``SDFH`` cells on the database after synthesis.
It then stitches 16 chains in the ``clk`` domain and one in the ``csr_clk`` domain, ordered by placement.
``SDFHx1`` has only an inverting output, and the data inverts at each stage of a chain.
No chain ends on the first stage of a synchronizer.
With about 12,000 flip-flops (estimate), a ``clk`` chain is about 750 stages long.

The scan ports are in the RTL from the start, with ``scan_out`` tied low until insertion, so that the pin order is fixed before layout.
Clock gates are instantiated through ``amu_clock_gate`` on the wide registers (pipeline rows, line table entries, write-back buffer), and ``scan_en`` drives their test enable.
In ``shift`` all gated registers are therefore clocked.
The resets must be held inactive during shift.

Floorplan
---------

The core is a 2:1 rectangle of about 255 um by 127 um at 52% starting utilization (see `Area and outline`_).
The floorplan follows the data flow from the south-edge pins into the pipeline and back.

Macros
~~~~~~

The eight data macros stand in a row along the north edge as four columns.
Column ``c`` holds bits ``64c`` to ``64c+63`` of both ways as a facing pair, way 0 mirrored and way 1 not, around a shared pin channel of about 8 um.
The channel also holds the hold buffers of the macro inputs, and a partial placement blockage keeps half of it free for them.
Lanes ``2c`` and ``2c+1`` are placed directly south of column ``c``, with the way select, below the macros that feed them.

The tag macro is placed west of the columns, next to the line table and the scheduler.
The two request store macros are stacked at the west side, mirrored so that their pins face east towards the ingress.
A channel of about 15 um between them and the west edge holds the register port and the synchronizers.
A band of about 12 um along the south edge is kept for the port registers.
The response logic sits under the west columns towards the ``rsp_`` pins, and ``amu_dram`` in the south-east towards ``mrq_``, ``mrd_`` and ``mwr_``.

Pins
~~~~

All wide interfaces are on the south edge, in the channel controller's order from west to east, with bit 0 of each bus at its west end.
South-edge pins alternate between M5 and M7.
The register port, the clocks, the resets and the scan ports are on the west edge on M4 and M6, with the register port at the north end beside the request store channel and the scan ports at the south end.

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 22 28

   * - prefix
     - interface
     - pins
     - span from the west end (um)
     - input and output delay
   * - ``req_``
     - request beats in
     - 345
     - 0 to 72
     - 500 ps
   * - ``rsp_``
     - responses out
     - 274
     - 72 to 129
     - 500 ps
   * - ``mrq_``
     - DRAM read requests out
     - 44
     - 129 to 138
     - 450 ps
   * - ``mrd_``
     - DRAM read data in
     - 266
     - 138 to 194
     - 560 ps
   * - ``mwr_``
     - DRAM writes out
     - 294
     - 194 to 255
     - 450 ps
   * - ``csr_``
     - register port, west edge
     - 73
     -
     - 4 ns against ``csr_clk``
   * - other
     - clocks, resets, scan, west edge
     - 39
     -
     - 40% of the clock period

Pins are spread evenly along the edge, which gives the spans in the table.
In ``shift`` all ports except the register port take 40% of their clock period.
Each budget applies to both directions of its interface, so ``rsp_ready``, ``mrq_ready`` and ``mwr_ready`` take the input delay of their interface and ``req_ready`` the output delay of requests.

All ports are registered at the boundary, with one exception.
Each ready input drives the load enable of its own interface's output register without a register, because a registered ready would leave a gap after each beat and halve the response rate.
After the 500 ps input delay of ``rsp_ready``, 40 ps of uncertainty and the flip-flop setup, about 690 ps remain for the input buffer, a fan-out tree to 273 enables and the select (estimate).

Power and routing
~~~~~~~~~~~~~~~~~

Standard-cell rails are on M1 and M2.
The power straps are on M8 and M9, with stacked vias down to the rails and to the macros' M4 power pins.
The block's supply pins are its M9 straps.
Signals route on M2 to M7.

Clocking
--------

``clk`` and ``csr_clk`` enter on the west edge.
The ``clk`` tree reaches about 12,000 flip-flops (estimate) and the eleven macros.
The macros' clock pins hang on the same tree as the flip-flops and are balanced with them.
They are not clocked early, because the address side of the data macros has the smallest setup margin in the block (see `Line-buffer read`_).
Clock gates sit in the tree ahead of the wide registers, and the tree is balanced through them.
The ``csr_clk`` tree serves the register block in the west channel only.

Sizes and margins
-----------------

The figures in this section are estimates made from the plan before synthesis.
The macro figures rest on the kit's macro views, which are typical-only, and a 10% derate is applied to them at SS and FF.
Measured figures are recorded in ``runs/`` from named runs.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 2 x ``fakeram7_64x256`` (2 x 33.25 x 46.8)
     - 3,112
   * - 1 x ``fakeram7_128x64`` (16.72 x 21.6)
     - 361
   * - 8 x ``fakeram_256x64`` (8 x 16.72 x 42.0)
     - 5,618
   * - macros
     - 9,091
   * - 12,000 scan flip-flops (``SDFHx1``, 0.365 um2)
     - 4,374
   * - 38,000 other cells, hold buffers included (0.09 um2 on average)
     - 3,426
   * - total
     - 16,891

At 52% utilization the core is 16,891 / 0.52 = 32,483 um2.
A 2:1 rectangle of that area is 254.9 um by 127.4 um.
The outline is fixed from the first synthesis by the same arithmetic.

Macro row
~~~~~~~~~

A column pair is 2 x 16.72 + 8 = 41.44 um wide, and the four pairs take 165.8 um.
With the tag macro (16.72 um), the request store (33.25 um) and the west channel (15 um), the north row takes 230.7 um of the 254.9 um width.
The remaining 24.2 um holds the gaps between the pairs and beside the tag macro (about 5 um) and the pin channel east of the request store (about 19 um).
The data macros are 42.0 um tall, which leaves about 85 um below them for the lanes, the exec logic and the south band.
The request store stack is 93.6 um tall and leaves 33.8 um at the south-west for the ingress and the request port registers.

South-edge pins
~~~~~~~~~~~~~~~

The south-edge interfaces have 345 + 274 + 44 + 266 + 294 = 1,223 pins.
Alternating layers put 612 pins on M5 (48 nm pitch) and 611 on M7 (64 nm pitch).
At the tightest pitch they need 611 x 0.064 = 39.1 um of edge, against 254.9 um.
Spread evenly, two pins of one layer are 0.42 um apart, which is about six M7 tracks.
The 112 west-edge pins take less than 10 um of the 127.4 um edge.

Line-buffer read
~~~~~~~~~~~~~~~~

The read path starts at the clock pin of a data macro at edge ``e`` and ends at the operand register at edge ``e+1``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part at SS
     - delay (ps)
   * - macro clock to output, 218 ps with the 10% derate
     - 240
   * - ``rd_out`` wire and buffer to the operand register below the column
     - 60
   * - way select and forward select, four gates of about 45 ps
     - 180
   * - 5% OCV on the logic and wire after the macro
     - 12
   * - operand flip-flop setup
     - 20
   * - clock skew
     - 30
   * - total
     - 542

With 40 ps of uncertainty the period leaves 1,210 ps, and the read has about 670 ps of margin.
After the rebank each column feeds only the two lanes below it, which keeps the read wire short although a read now spans eight macros.

The address side of the same macros is tighter.
The scheduler's pick (flip-flop output 90 ps, about 16 gate levels of 45 ps), about 180 um of buffered wire to the far column (120 ps), the macro setup of 55 ps with derate, 45 ps of OCV, 30 ps of skew and 40 ps of uncertainty add up to about 1,100 ps.
That leaves about 150 ps, which is why the macros are not clocked early.

Hot-line loop
~~~~~~~~~~~~~

The loop of a same-row successor runs from the operand register through X1, X2 and X3 (the FP32 add) to the X3 result register, and back through the forward select into the next operand register.
That is four register stages, and a hot line completes one operation in four cycles.
The loop is fixed by the FP32 add and the forward select.
A deeper pipeline would lengthen the loop and only lower the issue rate.

Hit latency
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - event
   * - 0
     - beat accepted into the port register
   * - 1
     - end of I0
   * - 2
     - end of I1, tag macro read
   * - 3
     - end of I2, beat in the issue window
   * - 4
     - end of S, bank read
   * - 5
     - end of X0, old value in the operand register
   * - 6
     - response beat written into the queue of ``amu_resp``
   * - 7
     - response port register loaded, ``rsp_valid`` high
   * - 8
     - response taken with ``rsp_ready`` high

A hit on an idle unit is answered in eight cycles, one less than the bound of nine.

Throughput
~~~~~~~~~~

With eight lanes one 256-bit row is processed each cycle, which is 8 lanes x 4 bytes x 800 MHz = 25.6 GB/s for whole-line reductions, or 4 bytes per lane per cycle.
Scalar atomics to distinct lines issue at one a cycle (800 million a second) when the lines alternate between the two ways.
On lines of random way, bank conflicts lower the rate to about 0.87 a cycle by count with a window of four beats.
A hot line takes one operation every four cycles.

Hold on macro inputs
~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at all corners, 55 ps with the derate.
With 10 ps of uncertainty, up to 20 ps of skew and the OCV on the clock branches, against about 35 ps of flip-flop clock to output at FF, a macro input is 40 to 60 ps short.
A delay cell (``HB1xp67``) gives about 12 ps at FF, so each input needs three to five.
The macros have 8 x 74 + 73 + 2 x 264 = 1,193 inputs besides their clocks, which need about 4,000 to 6,000 delay cells.
They take 233 to 350 um2, which is part of the cell area above.
A column's 148 inputs need about 43 um2 of delay cells, 13% of its 8 um by 42 um channel.

Static IR drop
~~~~~~~~~~~~~~

The drop is taken at the typical corner (0.7 V), where 2% is 14 mV on each rail.
This is the block's share of the expander's budget, and the drop of the expander's grid up to the block's M9 pins comes on top.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - macro
     - count
     - power (mW)
     - current (mA)
     - total (mA)
   * - ``fakeram_256x64``
     - 8
     - 1.5
     - 2.14
     - 17.1
   * - ``fakeram7_128x64``
     - 1
     - 1.0
     - 1.43
     - 1.4
   * - ``fakeram7_64x256``
     - 2
     - 2.0
     - 2.86
     - 5.7
   * - total
     -
     - 17.0
     -
     - 24.3

The supply pins are the M9 straps themselves. They are fed along their length, and the drop at a macro is set by the via stacks between M9 and its M4 pins.
One stack of single cuts from V4 to V8 is about 46 ohm with the platform's via resistances.
A data macro alone would use the whole budget with 7 stacks on each rail (2.14 mA x 46 ohm / 14 mV).
The grid must give each data macro at least 32 stacks on each rail, which holds its drop to about 3.1 mV (0.44%) and leaves the rest of the budget to the standard cells.
With an M9 strap of each net every 10.8 um, at least one strap of each net crosses a data macro and meets its 56 M4 stripes of that net, which lowers the estimate to about 1.8 mV (0.25%).

Verification
------------

The reference model (``tb/amu_ref_pkg.sv``) and the self-checking testbench (``tb/amu_tb.sv``) are written from Interface alone.
The testbench drives the ports, answers ``mrq`` and ``mwr`` with a DRAM model (``tb/amu_dram_model.sv``), and checks each response against the reference model, with OK responses of each line in acceptance order.
Each run is one entry of plusargs, and ``+period_ns=1.25`` is added last.
A passing run ends with the line ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it exercises
   * - ``+test=workload``
     - the four streams of Interface, section Performance, printing each ``FIGURE`` line and the rate on lines of random way, failing on a missed bound, and giving the activity for power
   * - ``+test=ops``
     - every operation and type with corner values
   * - ``+test=random +seed=1``
     - random mix from sixteen hosts with chains, misses with clean and dirty victims and back-pressure
   * - ``+test=random +seed=2``
     - the same with heavy back-pressure
   * - ``+test=evict``
     - two lines of one set alternating with ``mwr_ready`` held low
   * - ``+test=full``
     - full line table, full request store, chain limit
   * - ``+test=errors``
     - invalid operations, compare-swap masks in both halves, the unit disabled, counters
   * - ``+test=csr``
     - every register, reset values, read-only and unused addresses
   * - ``+test=core_reset``
     - core reset alone in mid-traffic with reads outstanding, a beat offered in the first cycle after the reset
   * - ``+test=csr_reset``
     - register reset alone in mid-traffic, an access in the first cycle after the reset
   * - ``+test=fill_stream``
     - ``mrd`` beats arriving during a full-rate stream to resident lines
   * - ``+test=bypass``
     - back-to-back beats to one line and to one set from several hosts, including a set whose victim is being evicted

Rebank comparison
~~~~~~~~~~~~~~~~~

``make rebank`` builds the testbench twice, once on the rebanked RTL and once with the old-bank model in place of ``rtl/amu_data_bank.sv``.
Both builds run ``+test=workload``, ``+test=random +seed=1`` and ``+test=bypass`` with ``+stream``, which prints each response taken as one ``RSP`` line with its cycle, host, tag, status, last and data.
The two streams of each run must be identical line for line.
A difference in any field, or a run that does not end with ``BENCH PASS``, fails the comparison.

Protocol models
~~~~~~~~~~~~~~~

The line table, the chains and the fill and eviction path are model-checked in Murphi, at the smallest size at which beats collide on a line, a set, a bank and a read id.
``make model`` translates each model with rumur, compiles it with ``gcc -O2 -mcx16`` and fails on an error, on a missing tool or on a run longer than five minutes.
It also runs each model with one rule of this specification switched off, and such a run passes only when the verifier reports the error that the rule prevents.
Data is abstracted to the number of operations applied to a line or row, so a lost update or a stale read shows as a wrong count.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - model
     - scope
     - size
     - left out
   * - ``model/amu_messages.m``
     - messages between requesters, line table, tags, write-back buffer and channel controller, with an unexpected message as an error
     - 3 lines in one set of 2 ways, 2 entries, ``CHAIN_LIMIT`` of 2, 3 beats in flight, a write-back buffer of 1 line, 2 generations, 1 core reset
     - cycle timing, the two halves of a line, ERROR and DISABLED, the register and response ports, the request store capacity, a second set
   * - ``model/amu_pipeline.m``
     - the same protocol cycle by cycle from I1 to W, with the tables, stalls and bypasses of this specification
     - 3 lines in one set, 2 entries, a request store of 2 beats, the issue window of 4, the fill buffer of 6, 4 beats offered
     - core resets and generations, RETRY, ERROR and DISABLED, the ports, a second set, the lanes

Both models check ownership (one entry and one way for each line), data (each operation finds the count left by its predecessor, and each fill and victim row carries the latest count), per-line order and the read-id protocol.
Freedom from deadlock is checked as a liveness property, which in the pipeline model is run with three beats offered to keep the run short.
With two entries no more than four ``mrd`` beats are in flight, so the six-beat depth of the fill buffer rests on the count in `Fills`_.

The decisions that the models had to make are part of this specification: the tag rewrite and write-back address in I2 of a miss, the I2 hold, the chain count from I1, the entry release at the end of W, the victim row reads, and the fill write rule.
The models found the faults below in the plan, and each was fixed here.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - finding
     - fix
     - testbench scenario
   * - With the ``mrq`` hold on the write-back buffer alone, a miss to a dirty victim whose rows were still waiting for the busy buffer was read from DRAM before its write-back.
     - hold from I2 of the evicting miss (`Misses and write-back`_)
     - X and Y of one set resident and dirty, ``mwr_ready`` low, a fetch-add of 1 to Z and one to Y in the next cycle, ``mwr_ready`` released 100 cycles later, after which the second fetch-add to Y returns 1
   * - A read outstanding across eight core resets carries the generation in use again, and its beats fill another line.
     - requirement on the channel controller (`Fills`_)
     - both beats of a read delayed across up to six core resets, then a miss that takes the same entry, with the late beats dropped and counted
   * - With the tag read repeated only after a dirty victim, a beat to a clean victim in the next cycle hit the way taken for the new line.
     - repeat after any tag rewrite of the set (`Scheduling`_)
     - none, because every beat sets the dirty bit and no clean line is outside the line table

The runs with a rule switched off also confirm the I1 and I2 compare, the chain count from I1, the forward at four edges and the ``mrq`` hold.
The chain count is exercised by one fetch-add to a line and a second one k cycles later, for k from 1 to 12.
Sizes, run times and results of each model are listed in ``model/README.rst``.

Other checks
~~~~~~~~~~~~

The sign-off command checks the testbench on RTL and netlists, equivalence, crossings, timing in both modes at SS and FF, the layout and static IR drop.
The project's scripts cover the rest: a scan shift simulation through each chain, a four-state simulation in which no control output is unknown after reset, the SLVT share, the pin order and the floorplan rules.
