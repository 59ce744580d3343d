Alfalfa-AMU specification
=========================

Alfalfa-AMU (block ``amu``) is the memory-side atomic and reduction unit of the pooled CXL memory expander.
The expander serves sixteen hosts and carries eight units, one beside each DDR5 channel controller.
A unit executes fetch-add, swap, compare-swap, min/max and vector add on the 64-byte lines of its channel, on INT32, INT64 and FP32 elements and on BF16 operands accumulated into FP32.
Each operation touches one line only, which is the single-cache-block restriction proposed for memory-side operations in *PIM-Enabled Instructions: A Low-Overhead, Locality-Aware PIM Architecture* (Ahn, Yoo, Mutlu and Choi, the slide on the single-cache-block restriction).
Order is therefore kept per line, and operations on different lines are independent.

Request beats of 256 bits arrive on a valid/ready port.
A beat whose line is resident in the line buffer is executed in the pipeline, and the old value returns as a response beat.
A beat whose line is missing causes a DRAM read, which is sent once a dirty victim has been moved to the write-back buffer.
Beats to a line that is already in flight wait behind it in a chain, in arrival order.
A request/acknowledge register port on its own clock holds the enable, the chain limit and the error counters.

The behaviour seen at the ports and registers is specified in Interface, which is binding for verification.
This document describes the implementation behind it.
The block is one flat level, ``amu``, on ASAP7.
The RTL is SystemVerilog, synthesis uses OpenROAD-flow-scripts, and the project's Tcl stages take the netlist from floorplan to GDS.

This is version 1.4 of the block, a new layout of the RTL of version 1.3 with the counter events gated by the units' resets (`Clocks, resets and modes`_).
Layout figures in this document come from the layout of releases 1.0 and 1.1 unless they name release 1.3 or 1.4, whose own figures are in run records reset-1.3 and refusal-1.4.
Version 1.0 (the RTL and flow of commit 7c06d48, released at commit aa028af) was the build of the second closing pass (run record closing-pass-2).
Version 1.1 kept 1.0's layout and swapped LVT standard cells for their RVT twins where the timing allowed (`Leakage recovery`_), because the expander idles powered and the standard cells' leakage is most of the block's idle power (run record leakage-1.1); the same stage runs in the flow of 1.3 and 1.4.
Version 1.2 added the counter clear as a functional ECO on 1.1's routed database (`Functional ECO of release 1.2`_), built from commit 8bfee28, and was not signed off, because the ECO's close stage missed its own timing floors (run record eco-1.2).
Version 1.3 was a new layout of the RTL with the counter clear (Interface, section Registers) and the core reset boundary of `Clocks, resets and modes`_.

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
     - about 75,000 instances before hold buffers (first synthesis) and eleven SRAM macros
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
There are two reset synchronizers, ``rst_n`` on ``clk`` and ``csr_rst_n`` on ``csr_clk``, and their flip-flops are the only ones with an asynchronous reset.
The other flip-flops have a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous reset.
Only control state is reset.
Datapath registers carry a valid bit and have no reset.

The core synchronizer output reaches the core units through two register stages, one common to all and one for each unit, so that the fan-out meets 1.25 ns.
The units therefore see the reset two ``clk`` edges after the pin falls and clear their state at the next edge.
The ports must close sooner, so ``req_ready``, ``rsp_valid``, ``mrq_valid`` and ``mwr_valid`` are gated with the synchronizer output itself and fall with the pin.
They open again only when the resets of ``amu_resp`` and ``amu_dram`` from the tree have also risen, two ``clk`` edges after the synchronizer output.
After a pulse that holds no rising ``clk`` edge the synchronizer output rises at the second edge after the pin, one edge before the tree has cleared the units' valid registers, and a gate on the synchronizer output alone would let the old beats out for a cycle.
The same gate blocks the transfer logic of the three output ports, and the synchronizer output alone stops ``mrd_valid`` ahead of its port register.
The core half of ``amu_csr`` clears ``cfg_valid`` and the counters with the synchronizer output, two edges before the tree releases the units that raise the counters' events.
Each event is therefore gated at the counters with the reset of its unit from the tree, ``rst_ingress`` for the three refusals and ``rst_dram`` for a dropped ``mrd`` beat, so that the event of a beat that the unit discards at a reset edge is not counted.
The read generation is moved from a register stage of the tree and a registered copy of ``cfg_valid``, so that none of its registers samples the synchronizer's asynchronous assertion.
``csr_ack`` is cleared at the first ``csr_clk`` edge of a register-domain reset.

Every decision of the register side reads one copy of the core reset, ``rst_n`` through the two-flip-flop synchronizer ``u_core_reset_to_csr`` in ``amu_csr``, which falls at the second ``csr_clk`` edge after the pin falls and rises at the second after it rises.
Separate flip-flops that read an asynchronously asserted signal could take it at different edges, for example the access state and ``flush_request`` at the start of a flush, which would leave the request high and hang the next write of 1 to ``FLUSH``.
A core reset that holds no rising ``csr_clk`` edge is not seen by the register side, and needs no action there: the core's answers to the copy, snapshot, flush and clear handshakes are registers that the core reset leaves alone, and ``cfg_valid``, which the reset clears, starts a new copy through its own synchronizer.
Such a pulse in a register-domain reset does not restart the generation either, because the generation restart flag is set only for a core reset that the register side sees during its own reset.
What each reset alone does to the state seen at the ports is given in Interface, section Resets.

Pipeline
--------

A beat passes the ingress stages I0 to I2 and then waits in the issue window or in its line's chain until the scheduler picks it in stage S.
Stage timing from S onwards is counted in clock edges, with edge ``e`` the edge that ends S.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - stage
     - ends at
     - work
   * - I0
     -
     - port register with ``ENABLE`` sampled, drop of beats after a core reset, decode of operation and type, skid buffer of two beats
   * - I1
     -
     - line table match on the line address, tag macro read of the set
   * - I2
     -
     - tag compare, hit way and victim, refusal, line table entry allocated or chain appended, beat written to the issue window or the request store, miss written to the miss queue
   * - S
     - ``e``
     - scheduler pick, bank read at edge ``e``
   * - X0
     - ``e+1``
     - macro access, wire, way select and forward select into the operand register
   * - X1
     - ``e+2``
     - lanes, response beat written into the response queue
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
The old value is in the operand register after X0, and the response beat is formed from it in X1 without waiting for the lanes.

Bank timing
~~~~~~~~~~~

Each way is one bank, and each bank is single-ported.
An operation reads its row at edge ``e`` and writes the whole row at edge ``e+5``, because the macros have no write mask.
The distance of five edges is odd.
A stream that alternates between the two banks therefore reads each bank on every second edge and writes it on the edges in between, and both banks sustain one operation a cycle.

A second operation on the same row is picked exactly four edges after the first, or six or more.
At four edges its read returns the row before the first write, and X0 selects the first operation's X3 result register instead (the forward).
At six or more edges the read returns the written row.
Five edges would put its read on the edge of the first write, so that slot is never used.
One to three edges are not allowed, because the first result is not yet in X3.

Each bank port serves, in this order, the W write, a fill row, a victim row read and the scheduler's pick.

Scheduling
~~~~~~~~~~

The scheduler picks at most one operation a cycle.
Its candidates are the chain heads of all 32 line table entries and the four beats of the issue window.
A chain head is a candidate when both halves of its line are in the bank, the window holds no beat of its entry, its beat has been written into the request store macros, and no operation on its row was issued one, two or three edges before.
Every candidate also needs an open bank and a free place in the response queue (see `Responses`_).

Any candidate chain head goes before the window.
Among the chain heads the pick is round-robin by entry, starting above the entry picked last, and among the window beats the oldest candidate is picked.
The pick is one-hot, and its priority is a prefix OR of logarithmic depth.

A bank is closed to the pick while a W write falls on the read edge, while a fill row waits for the bank and while a victim's rows are being read from it.
A bank that was read two or three edges before is also closed on every second edge, the edges given to the other way, so that two busy ways are read on alternate edges.
Without this rule a stall, such as a fill or a victim read, can leave two reads of one bank on adjacent edges.
Their writes close the bank again five edges later and the pattern repeats, so a stream on alternating ways stays below one a cycle.
A bank that was not read two or three edges before takes any edge, so a lone beat does not wait.
The read four edges before does not count, because the forward successor of that read, on the same row, issues exactly four edges after it and so on that read's own parity, whichever parity it took.
Counting it held a hot line whose first beat was read on the other way's parity at six cycles an operation.
The flag is registered from X0 to X3, a parity flip-flop and the next-state values of the fill buffer and the miss queue, so the pick does not wait for them.
Only one operation is picked a cycle, and every operation writes five edges after its read, so a pick that avoids the W write at its read edge also finds its own write edge free.
The same rule closes the bank to a same-row operation at five edges.

A whole-line reduction is two beats in one bank.
Fills of empty sets take the two ways in turn, so lines loaded in order after a core reset alternate banks whatever their set numbers, and the rows of two such lines interleave at one a cycle.
Lines 0, 2, 4 to 126, for example, land in ways 0, 1, 0 and so on, and scalar atomics cycling through them issue at one a cycle.

I1 and I2 overlap the lookup of one beat with the table update of the beat ahead of it.
Only the beat in I2 holds its entry, and an entry is not freed while the beat in I2 matches it.

* A beat in I1 whose line I2 allocates in the same cycle takes the entry that I2 allocates.
* I1 does not advance in a cycle in which I2 writes a tag, of any set, and repeats its tag read in the next cycle. The tag macro has one port, and the repeat also gives I1 the tag that I2 has written.
* I1 repeats its line table match in every cycle while it waits. If the entry that it matched is freed at the edge at which the beat moves to I2, the match is dropped, and I2 handles the beat as one to a line not in flight with the tag read made at that edge.

The last rule keeps a beat that waits in I2 for a way from being blocked by an entry held for the beat behind it.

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
     - decode, skid buffer, I1 and I2, ``req_ready``, issue window of four beats
   * - ``amu_req_store``
     - request store of 64 beats in two ``fakeram7_64x256`` with an append buffer of two beats, next pointers, halves and free list in flip-flops
   * - ``amu_line_table``
     - 32 exact-match entries of lines in flight, each with address, way, filled halves, chain head, tail and counts
   * - ``amu_tag``
     - tags of both ways in one ``fakeram7_128x64``, valid, dirty and LRU bits in flip-flops, hit and victim choice
   * - ``amu_sched``
     - one pick a cycle among the chain heads and the issue window, bank ports, stage records from X0 to W
   * - ``amu_data_bank``
     - one way of 256 rows of 256 bits in four ``fakeram_256x64``
   * - ``amu_exec``
     - way and forward select, operands, the lanes, result row, response beat
   * - ``amu_lane``
     - one 32-bit ALU lane, X1 to X3, with lanes paired for 64-bit elements
   * - ``amu_resp``
     - response queue, refused queue and response port
   * - ``amu_dram``
     - miss queue, victim row reads, write-back buffer, read requests, read data acceptance and fill buffer
   * - ``amu_flush``
     - flush engine, which drains the unit, walks the sets and queues a write-back for every dirty line
   * - ``amu_csr``
     - register port, registers, counters and their snapshot, crossings to the core
   * - ``amu_sync``
     - two-flip-flop synchronizer
   * - ``amu_reset_sync``
     - reset synchronizer, asynchronous assertion and synchronous release
   * - ``amu_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``

The number of lanes is ``LANES`` in the package ``amu_pkg`` and is the default of the parameter of ``amu_exec``.
It is 8, which processes one 256-bit row a cycle, and it stays at 8 because the row datapath and the bank timing need one whole row every cycle.
Any other value stops elaboration of ``amu_exec`` with an error.
Lane ``2k`` holds the low and lane ``2k+1`` the high 32 bits of 64-bit element ``k``, and the pair exchanges its carry and compare results at the end of X1.
The compare-swap new value of lane ``i`` is wired from the operand of lane ``i`` XOR 4, 128 bits away.
For BF16 the mask bits of element ``i`` are ``req_mask[4i+3:4i]``, the bytes of the binary32 element of the line, and not the bytes of the bfloat16 operand.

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

A beat to a line that is not in flight takes a free line table entry in I2.
If the line hits, the beat goes to the issue window and is not written to the request store.
If it misses, the beat is the first of its chain in the request store, and the line goes to the miss queue (see `Misses and write-back`_).
A beat whose line is in the line table is appended to that line's chain in arrival order.
Only the chain head may issue, and only after the window beat of its entry, if there is one, has issued.

An appended beat first enters the append buffer of two beats in ``amu_req_store`` and is written into the macros in a cycle without a chain read.
The next pointers and halves of the chains are in flip-flops, so the next head is known as soon as a beat is picked.
A request store place is freed at the edge that ends X0 of its beat.

An entry is freed at the edge that ends the cycle after the W of its last operation, provided that its chain is empty, the window holds no beat of it, both halves have been filled and the beat in I2 does not match it.
A line that is in the line table is never chosen as a victim.

Flow control and refusals
~~~~~~~~~~~~~~~~~~~~~~~~~

``req_ready`` is registered.
It is high only while the core holds a configuration copy and none is in flight, the skid buffer has room, and both the free line table entries and the free request store places outnumber the beats between the port and I2 plus the one that may arrive while ``req_ready`` falls.
A beat is therefore never taken when it could find the line table or the request store full, and such a beat waits at the port.
With no entry freed, exactly 32 beats to new lines are taken.
A flush also holds ``req_ready`` low, from the edge that takes its command until it ends (see `Flush`_).

A beat in I2 that cannot go on holds I2, I1 and the port register, and the skid buffer takes the beats that arrive while ``req_ready`` falls.
At most four beats are taken beyond the one that waits.
This happens while:

* both ways of the set hold lines in flight (a miss without a victim way),
* the miss queue is full,
* the issue window is full (a new line that hits),
* the append buffer is full (a chain beat or a miss),
* the refused queue is full (a refused beat).

``ENABLE`` is sampled at the edge that accepts the beat, and the beat carries the result with it.
``CHAIN_LIMIT`` is applied in I2, two cycles after acceptance at the earliest.
The chain count of an entry is its beat in the window plus its beats in the request store, the append buffer included.
A beat to a line in flight is answered RETRY when that count is ``CHAIN_LIMIT`` or more.
A beat is counted from its append in I2 until the edge that ends X0, one cycle after its issue edge, so in that cycle the decision is conservative by one.
A beat that takes a new entry is never answered RETRY.

A beat with an invalid operation is answered ERROR, and a beat accepted while the unit is disabled is answered DISABLED, with DISABLED before ERROR and ERROR before RETRY.
A refused beat enters no chain, changes no memory and leaves I2 for the refused queue, and its counter is incremented at the same edge.

A core reset can cut a request after its first beat, and the rest of it must not run as a request of its own.
The ingress reset therefore sets a flag that is cleared by the first beat in the port register with ``req_first`` set.
While the flag is set, a beat in the port register with ``req_first`` low is neither pushed into the skid buffer nor loaded into I1, so it gets no response, enters no counter and changes no state.
The flag and ``req_first`` are both registers, so the drop adds one gate beside the I2 decision on the skid buffer push and no logic on ``req_ready``.
``req_ready`` still counts a dropped beat among the beats between the port and I2 for one cycle, which is conservative.

Misses and write-back
~~~~~~~~~~~~~~~~~~~~~

In I2 of a miss the victim way's tag is rewritten to the new line, marked valid and clean, and the new entry is allocated with neither half filled.
A later beat to the new line then matches the line table, and a beat to the victim misses.
The miss enters a miss queue of four with its entry, line address, way, the victim's tag and whether the victim is dirty.

Misses are handled one at a time, strictly in allocation order, by the head of the queue:

#. If the victim is dirty, the head waits until the write-back buffer is free and claims it with the victim's address.
#. It reads the victim's two rows into the buffer, half 0 and then half 1. Each read takes an edge at which the bank has no W write and no fill row, and new issue to the bank stops until both rows are read.
#. It loads its ``mrq`` into the port register, and the next miss becomes the head.

A clean or invalid victim goes straight to the ``mrq``.
The read id is the line table index in ``mrq_id[4:0]`` and the generation in ``mrq_id[7:5]``.
The write-back buffer holds one line.
Half 0 waits in the ``mwr`` port register and half 1 in a register behind it, and they leave in that order, the second with ``mwr_last``.
The buffer is free again when the ``mwr_last`` beat is accepted.

A miss holds its ``mrq`` while the write-back buffer is busy with the same line, until the ``mwr_last`` beat of that line is accepted.
The channel controller orders a read after an accepted write to the same line, and the read then returns the written data.
Because misses go in allocation order, a victim that still waits for the buffer belongs to a miss ahead in the queue, and a later miss to that line cannot send its ``mrq`` before the victim is in the buffer (see `Murphi models`_).

The hold cannot engage in the unit as built.
Every beat answered OK marks its line dirty, and a line is clean only from its allocation until its first operation, while it is in the line table.
A miss to the line in the write-back buffer therefore finds a dirty victim of its own and waits for the buffer, which is free only after the ``mwr_last`` beat.
The hold is kept because it costs one comparator and protects a clean victim or a deeper buffer.
It is covered by the message model, and a mutant of it survives the testbench.

Fills
~~~~~

Because ``mrd`` has no back-pressure, ``mrq`` is sent only when its fill has a place to land.
``mrd`` beats are registered at the port.
Both halves of a read are marked outstanding when its ``mrq`` is loaded.
A beat is accepted when its generation is the one in use and its half of the entry in ``mrd_id[4:0]`` is outstanding.

An accepted beat lands in a fill buffer of six rows, in a free slot or in one that drains at the same edge.
The buffer writes one row an edge in total, the oldest row whose bank has no W write at that edge, and the write goes ahead of a victim row read and of the pick.
While the buffer holds a row for a bank, new issue to that bank stops.
A half counts as filled at the edge of its write, and the chain of the line may issue when both halves are in the bank.

The depth of six is shown by hand and is not model-checked.
One ``mrd`` beat can arrive each cycle, and only a W write in its bank keeps a row from draining.
Once a row waits, its bank takes no new issue, so at most five W writes remain on it, those of operations read at the five edges before.
At an edge without a drain every row present has therefore arrived within the last five edges, which makes five rows and the one arriving, and a slot that drains at that edge takes the arriving beat.

An ``mrd`` beat whose half has no outstanding read, or that carries another generation, is dropped and counted in ``DROP_COUNT``.
Beats that arrive during a core reset are dropped without a count.
The generation protects a new line from the data of a read that was outstanding at a core reset.
It has eight values, and the unit cannot detect a read whose beats arrive after eight core resets, because they carry the generation in use again.
The channel controller must return both beats of a read before the seventh core reset that follows its ``mrq``, which leaves one reset of margin.

Responses
~~~~~~~~~

OK responses are written into a response queue of eight beats in issue order.
The scheduler takes a credit for every pick and picks only while a credit is left, so the queue never overflows.
Beats of one line issue in acceptance order, so their OK responses leave in that order.
Refused beats wait in a queue of four in acceptance order, and their responses and the OK responses of the same line may leave in either order.
The port register is loaded from whichever queue holds a beat, and from the two queues in turn while both do.

Line state and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way of a set has a valid and a dirty bit, and each set has one LRU bit, all in flip-flops.
A tag write in I2 of a miss marks its way valid and clean.
Every beat that is picked marks its line dirty at the edge that ends X0, even when no element changes, so every eviction of a valid line is a write-back.
Lines are written back on eviction and by a flush, and a core reset clears every valid and dirty bit.

The LRU bit names the way not used last.
A line counts as used when a beat to it is accepted and not refused, which in I2 is a hit that opens a new entry, an append to its chain or the allocation of a miss.
The victim is a way that holds no line in flight.
When only one way qualifies it is taken, and when both do, an invalid way goes first and the LRU way is taken when both are valid.
When both are invalid, the fill takes the way opposite to the one that the previous fill of an empty set took.
That way is one flip-flop in ``amu_tag``, toggled by each tag write into an empty set and cleared by a core reset, so the first such fill takes way 0.
A fill into a set with one invalid way leaves it unchanged.
When both ways hold lines in flight, the miss waits in I2.

Flush
~~~~~

A write of 1 to ``FLUSH`` reaches the core as a command (see `Register port and crossings`_), and ``amu_flush`` then writes every dirty line back and clears every valid and dirty bit.
It reuses the eviction path of ``amu_dram`` and the read port of the tag macro, and adds no logic to the hit pipeline.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - state
     - work
   * - ``IDLE``
     - waits for a command, and ``req_ready`` falls at the edge that takes it
   * - ``DRAIN``
     - waits until the ingress holds no beat, the line table holds no entry and the response port is empty, in two cycles in a row
   * - ``READ``
     - reads the tag row of the current set and registers the valid and dirty bits of its two ways
   * - ``WRITE``
     - puts a write-back of each valid dirty way into the miss queue, one a cycle while the queue has room, and clears the valid and dirty bits of the set with the last one, then moves to the next set, or to ``FINISH`` after set 127
   * - ``FINISH``
     - waits until the miss queue is empty and the write-back buffer is free, which is the edge after the last ``mwr_last`` beat has been accepted

``BUSY`` reads the engine's own busy flip-flop, which is set from ``DRAIN`` to the end of ``FINISH``.
An empty line table means that no operation is in the pipeline and no fill or read is pending, because an entry is freed only after the W of its last operation and after both halves have been filled.
The response port reloads at every edge at which it is empty, so ``rsp_valid`` low in two cycles in a row, with nothing upstream, shows that every response has left.
No beat arrives during the walk, so its tag reads, valid clears and write-backs meet no I1 read, I2 tag write or operation.

A flush write-back enters the miss queue as a miss whose victim is the dirty line itself, with a flag that suppresses its ``mrq``.
It claims the write-back buffer, reads the two rows and leaves two ``mwr`` beats as an eviction does, and it leaves the queue once its rows are read.
The write-back buffer holds one line, and with ``mwr_ready`` high a line takes six cycles from the claim until the buffer is free again.
The walk takes two cycles per set, and a third for a set with two dirty lines, but stops while the miss queue of four is full.
After the drain, a flush of N dirty lines therefore takes between about max(256, 6N) cycles, when the dirty lines are spread over the sets, and 256 + 6N cycles, when they sit in the first sets.
An empty buffer takes about 260 cycles and a buffer of 256 dirty lines about 1,540.

A core reset clears the engine and the miss queue, and a line write already started may be cut after its first beat.
A register-domain reset alone does not reach the engine.

Register port and crossings
---------------------------

The register port is a four-phase request and acknowledge handshake on ``csr_clk``, registered at the boundary inside ``amu_csr``.
The registers live in the ``csr_clk`` domain, and their addresses and fields are given in Interface, section Registers.

The register side copies ``ENABLE`` and ``CHAIN_LIMIT`` to the core:

* after every write to ``CONTROL`` or ``CHAIN_LIMIT``,
* when its own reset ends,
* while the core, as seen through a synchronizer, holds no copy, which is the case from a core reset until the first copy after it has arrived.

The copy-in-flight level rises one ``csr_clk`` cycle before the copy leaves, so the core stops taking beats before the new values arrive.
The generation is held in the core and advances by one two ``clk`` edges after the first copy after each core reset has arrived, before a beat can be accepted, because reads issued before the reset may still be outstanding and their beats must be dropped.
No reset clears it, so a register reset, before, during or after a core reset, leaves the count intact.
The one exception is a register reset that meets a core reset, as at power-on: the register side then sets a restart flag, which every copy carries until the core holds a copy again, and the core restarts the generation at 1.
The flag is set only for a core reset that the register side sees, through ``u_core_reset_to_csr``, during its own reset, so a core reset pulse that holds no rising ``csr_clk`` edge advances the generation instead.
A register reset also returns the copy toggle to 0 at its first ``csr_clk`` edge, and a core whose own reset has ended when that change arrives takes it as a copy of the last values sent, without the flag.
A core reset that ends before the second rising ``csr_clk`` edge after ``csr_rst_n`` falls can therefore advance the generation, and the core then accepts beats with the values of the last copy made before the core reset while the register reset lasts.
With both domains reset at once no state on either side is known, and a generation that kept its old value would be unknown after power-on, so the interface requires that the channel controller then holds no read outstanding.
After a core reset, ``req_ready`` stays low until the first copy has arrived.
A write to ``CONTROL`` or ``CHAIN_LIMIT`` is acknowledged once the copy has reached the core and its acknowledge has come back, and at once while the register side sees the core in reset.
The core clears ``cfg_valid`` in its reset and holds it low until a copy arrives, so a copy follows a core reset of any length, including a pulse that falls between two ``csr_clk`` edges.

A write of 1 to ``FLUSH`` raises a request level, which crosses to ``clk`` through its own synchronizer.
The core takes the command at the first edge at which the synchronized request is high and its answer level is still low, and the answer then follows the request.
The write is acknowledged once the answer has crossed back, and the request falls with the acknowledge.
The next write of 1 waits until the answer has fallen.
Because request and answer return to zero, a reset of one side alone cannot raise a command, and ``flush_request`` is the only register of the handshake with a reset value.
While the register side sees the core in reset a write of 1 is acknowledged at once and starts no flush.
``BUSY`` is the engine's busy flip-flop through a synchronizer, and it reads 0 while the register side sees the core in reset.
The busy flip-flop rises at the same edge as the answer, and a read follows the acknowledge by at least three ``csr_clk`` edges, so a read after the acknowledge always finds ``BUSY`` set until the flush ends.

The counters count in the core domain and are cleared by a core reset and by a write to the counter.
A read of a counter takes a snapshot of all four through a handshake.
While the register side sees the core in reset such a read completes with the counters at zero and ``CORE_RESET`` set in ``STATUS``.

A write to a counter loads the counter's select, a register of two bits, and raises a clear request level, which crosses to ``clk`` through its own synchronizer (``u_clear_to_core``) as the flush request does.
The core clears the selected counter at the first edge at which the synchronized request is high and its answer is still low, and the answer then follows the request and crosses back through ``u_clear_to_csr``.
An event at that edge loads the counter with 1 in place of 0, so it is counted after the clear.
The write is acknowledged once the answer has crossed back, so a read that starts after the acknowledge takes its snapshot after the clear, and the request falls with the acknowledge.
A toggle, as the snapshot uses, would not serve here: a register reset returns a toggle to 0, which the core takes as one more request, and for a clear that would clear the last counter selected.
Request and answer return to zero, so a reset of one side alone raises no clear, and the select needs no reset, because the core reads it only at the edge that the synchronized request opens.
While the register side sees the core in reset the write is acknowledged at once without a request.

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
   * - configuration copy (``ENABLE``, ``CHAIN_LIMIT``, generation restart flag)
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
     - ``amu_sync`` (``u_core_reset_to_csr``)
   * - core configured
     - ``clk`` to ``csr_clk``
     - level through ``amu_sync``
   * - counter snapshot request
     - ``csr_clk`` to ``clk``
     - toggle through ``amu_sync``
   * - counter snapshot (four of 16 bits)
     - ``clk`` to ``csr_clk``
     - data held, taken once the returning toggle is synchronized
   * - flush request
     - ``csr_clk`` to ``clk``
     - level through ``amu_sync`` (``u_flush_to_core``)
   * - flush answer and flush busy
     - ``clk`` to ``csr_clk``
     - levels through ``amu_sync`` (``u_flush_to_csr``)
   * - counter clear request
     - ``csr_clk`` to ``clk``
     - level through ``amu_sync`` (``u_clear_to_core``)
   * - counter select
     - ``csr_clk`` to ``clk``
     - data held, read at the edge that the synchronized request opens
   * - counter clear answer
     - ``clk`` to ``csr_clk``
     - level through ``amu_sync`` (``u_clear_to_csr``)

Each data bus is held stable while it is read in the other domain and is qualified by a synchronizer output of the receiving domain, which makes it safe without a synchronizer of its own.
Each crossing is bounded by ``set_max_delay`` of at most 1.25 ns and has no hold check.

Test
----

All flip-flops except those of the reset synchronizers become scan flip-flops.
The flow swaps ``DFFHQN`` cells for ``SDFH`` cells on the database after synthesis.
It then stitches 16 chains in the ``clk`` domain and one in the ``csr_clk`` domain, ordered by placement.
``SDFHx1`` has only an inverting output, and the data inverts at each stage of a chain.
No chain ends on the first stage of a synchronizer.
The first synthesis has 15,886 flip-flops, so a ``clk`` chain is just under 1,000 stages long.

The scan ports are in the RTL from the start, with ``scan_out`` tied low until insertion, so that the pin order is fixed before layout.
The 72 clock gates are instantiated through ``amu_clock_gate`` on the wide registers, and ``scan_en`` drives their test enable.
They load the skid buffer, the issue window, the line table addresses, the append buffer, the operand register, the lane stages, the response queue, the fill buffer and the second half of the write-back buffer.
Every gate enable comes from registers through a few gates, because a gate is clocked ahead of its own flip-flops and the ICG needs about 96 ps of setup at SS.
The I1 and I2 registers take a hold multiplexer instead, since their load decision is late in the cycle.
In ``shift`` all gated registers are therefore clocked.
The resets must be held inactive during shift.

Floorplan
---------

The core is a 2:1 rectangle at 52% starting utilization, derived from the synthesized netlist (see `Area and outline`_).
With the scan netlist of the current RTL (74,577 cells from synthesis) the floorplan script gives a core of 280.8 um by 140.4 um at 52.1%, inside a die of 282.96 um by 142.56 um.
The RTL was frozen at this outline after the first full sign-off run, whose open items were all in the layout (one hold path, the macro grid's stacks and one router marker).
The outline is now taken as fixed numbers, so a later netlist change moves the utilization and not the die.
Three RTL changes were made after the freeze, each for a review finding (Design review, section Review of the later changes):

* The parity rule counts bank reads two and three edges back only (finding 10), see `Scheduling`_.
* The read generation is kept in the core and restarted only by resets of both domains at once (finding 11), see `Register port and crossings`_.
* A lane count other than eight stops elaboration, because the row datapath takes one 256-bit row a cycle (review of the first pass layout).

The floorplan follows the data flow from the south-edge pins into the pipeline and back.

Macros
~~~~~~

The eight data macros stand in a row along the north edge as four columns.
Column ``c`` holds bits ``64c`` to ``64c+63`` of both ways as a facing pair, way 0 mirrored and way 1 not, around a common pin channel of about 8 um.
The channel also holds the hold buffers of the macro inputs, and a partial placement blockage keeps half of it free for them.
Lanes ``2c`` and ``2c+1`` are placed directly south of column ``c``, with the way select, below the macros that feed them.

The tag macro is placed west of the columns, next to the line table and the scheduler.
The two request store macros are stacked at the west side, mirrored so that their pins face east towards the ingress.
They stand 0.48 um (ten M4 tracks) apart, because the lowest M4 pin of the upper macro lies 48 nm above its edge, and the lower macro's M4 obstruction is wide metal that needs 72 nm.
A channel of about 15 um between them and the west edge holds the register port and the synchronizers.
The port registers of the south-edge interfaces lie in the 16 rows along the south edge (4.3 um), each at its pin.
The global placement stage packs them in pin order at the sites nearest their pins, holds them while the rest is placed and then releases them to repair and legalization.
In the closing pass every one of the 1,213 registers lies within 3.4 um of its pin after the global-route repair, against a mean of 72 to 80 um for the output interfaces when the placer chose (run record port-band).
The response logic sits under the west columns towards the ``rsp_`` pins, and ``amu_dram`` in the south-east towards ``mrq_``, ``mrd_`` and ``mwr_``.

Pins
~~~~

All wide interfaces are on the south edge, in the channel controller's order from west to east, with bit 0 of each bus at its west end.
South-edge pins alternate between M5 and M7.
The register port, the clocks, the resets and the scan ports are on the west edge on M4 and M6, with the register port at the north end beside the request store channel and the scan ports at the south end.

The pin table committed beside this specification lists every signal port with its bus and bit, direction, edge, place in the order along that edge, layer and pin centre.
The order runs from west to east on the south edge and from south to north on the west edge, from 0, and the centre is its x on the south edge and its y on the west edge, in um.
``make pin-table`` writes the table from a database (the final one unless ``PIN_DB`` names another), and the sign-off holds the committed table equal to the one built from the final database.
The supply ports are the M9 straps and are not listed.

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
     - 346
     - 0 to 77
     - 500 ps
   * - ``rsp_``
     - responses out
     - 274
     - 77 to 138
     - 500 ps
   * - ``mrq_``
     - DRAM read requests out
     - 44
     - 138 to 148
     - 450 ps
   * - ``mrd_``
     - DRAM read data in
     - 266
     - 148 to 207
     - 560 ps
   * - ``mwr_``
     - DRAM writes out
     - 294
     - 207 to 272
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
The power straps are on M9 across the whole core and on M8 over the macros, with stacked vias down to the rails and to the macros' M4 power pins.
The M8 straps over the macros have a 21.6 um pitch.
An M8 strap keeps every other M8 shape 1 um away, so it leaves no M4-to-M9 stack in a band of 3.6 um, and at a 10.8 um pitch only two M4 pins in seven kept a stack.
M8 runs parallel to the M2 rails, and pdngen could not fit M8 straps across the standard-cell rows together with the pin channels (PDN-0179), so the rails reach M9 directly through stacked vias.
The data columns repeat every 43.2 um, four M9 strap pitches, so that a VDD and a VSS strap run over the rows of every pin channel.
The block's supply pins are its M9 straps.
Signals route on M2 to M7.

Clocking
--------

``clk`` and ``csr_clk`` enter on the west edge.
The ``clk`` tree reaches nearly all of the 15,886 flip-flops of the first synthesis, its 72 clock gates and the eleven macros.
The macros' clock pins hang on the same tree as the flip-flops and are balanced with them.
They are not clocked early, because the address side of the data macros has the smallest setup margin in the block (see `Line-buffer read`_).
Clock gates sit in the tree ahead of the wide registers, and the tree is balanced through them.
The ``csr_clk`` tree serves the register block in the west channel only.

Two figures describe the tree, and they measure different things.
The project's arrival check (``make check-clock-skew``) times the final database with its extracted wires and gives the rising-edge arrival at every register and macro clock pin, once with the constraints' 5% late derate, as setup timing sees it, and once without, which is the insertion delay that the tree builds.
The sign-off command gives the clock latency of the sinks in its own timing of the same layout.
On the first closing-pass layout at SS the register means were 401.9 ps with derate and 382.8 ps without, and the sign-off command's sink mean 377 ps, so the two tools agree within 6 ps on the figure without derate (run record closing-pass).
Skew and insertion delay of this specification are the arrival check's figures without derate; the second closing pass gives 314.5 to 406.7 ps at the registers at SS, a mean of 372.6 ps, and 392.9 to 425.8 ps at the macros (run record closing-pass-2).
Release 1.1, whose flip-flops are mostly RVT and load the tree through slightly smaller clock pins, gives 314.5 to 406.6 ps (mean 372.5 ps) and the same macro range (run record leakage-1.1).

The register arrivals at SS therefore spread over 92 ps, and the mean insertion delay is 30% of the 1,250 ps period.
The sign-off command judges the skew that the top level sees: its port skew, the largest distance of a port register's arrival from the mean, is 22.7 ps at SS against its bound of 62.5 ps in both releases, over the 1,340 port registers of ``clk``, and its own clock skew figure is 90.4 ps (release 1.1).
Inside the block the spread enters each path as skew, and the block met 800 MHz with it.
A faster grade would need more from the tree: less insertion, since the constraints' 5% late derate on 372.6 ps is 18.6 ps taken from every path whose ends share little of the tree; a bound on the spread that the tree builder holds rather than the 92 ps that it gave; and the port registers kept at the mean arrival, against which the port budgets count.
The means to that are fewer and stronger buffer levels with the trunk on the upper, low-resistance layers, clock gates placed next to the registers that they feed, and a skew target at the clock tree stage.

Post-route repair
~~~~~~~~~~~~~~~~~

The ECO stage times the routed database on its extracted wires at SS and FF in both modes and mends only what fails there.
Transition and load misses get buffers.
Endpoints with less than 2 ps of hold slack at FF first get LVT cells on their data path swapped for the RVT twins, nearest the endpoint first, as long as setup at SS does not lose slack.
The kit draws the two alike apart from the threshold implant, so a swap keeps every pin and wire.
What the swaps leave gets delay cells, and any added or resized cell, or a router marker, makes the stage clear every signal wire and route the die again.
The router, started on the routed database with a few nets unrouted, routed every net again beside the kept wires, which ended in millions of markers and a crash (run record closing-pass-2).
In the second closing pass the routed database had hold misses of up to 2.8 ps on three data-macro inputs; five launching flip-flops were swapped, and no cell was added (run record closing-pass-2).

Leakage recovery
~~~~~~~~~~~~~~~~

From release 1.1 a stage after the ECO stage (``flow/leakage.tcl``) swaps LVT standard cells for their RVT twins on the routed database and writes ``14_leakage.odb``, which the finish stage reads.
The kit draws each L and R cell alike apart from the threshold implant, so a swap changes no place, pin or wire, and ``[frozen]`` in the sign-off configuration holds the final layout to the ECO database in ports, logic, placement, clock tree, pins, pin order, outline and the wires and vias of M1 to M9.
In the kit's TT libraries an RVT cell leaks about a tenth of its LVT twin; at SS it is slower, the flip-flops most on the paths that they launch.

The stage times both modes at SS, TT and FF on the ECO stage's parasitics, read once for each corner; it runs no extraction, which would rewrite the wires of the database in its session.
Its candidates are the LVT cells off the clock network.
The clock network, traced from ``clk`` and ``csr_clk`` through every cell that is neither a register nor a macro, keeps its masters, because its delays set the tree's balance at every corner; this includes the macro clock buffers that the clock tree stage places itself.
Each candidate's leakage at TT and SS and its own delay increase are measured first, with every candidate as LVT and then as RVT, and the candidates are ranked by leakage saved per ps of delay added.
The ranked cells are swapped in batches of 2,000 in ``func``; each batch is checked against the floors, the swaps that can move a miss (those on its path, the loads of the path's nets, the registers on the same clock nets, and then the fan-in cone of the endpoint) are taken back, and a batch whose misses remain is taken back and tried in halves down to 16 cells.
``shift`` is then checked with all swaps in place and mended the same way.

The floors come from the start database in the same build: at SS no endpoint's setup slack below the smaller of its start slack and 25 ps (2% of the period); at every corner no hold slack below the smaller of the endpoint's start slack and the start's worst plus 1 ps; transition and load within the kit's limits at SS, TT and FF, with the transition bound 10 ps under 320 ps, and the few start violators (ports under the constraints' 5 fF load) no worse.
The worst setup slack at SS and the worst hold slack at every corner, in both modes, are checked against the start before the database is written.
The stage stops with an error if a cell was added, removed, moved or resized, or if a clock network cell changed master; ``make check-swaps`` runs the same test on the written database.

Functional ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes the build of release 1.2, whose scripts stay in ``eco/`` and run at commit 6760a94; releases 1.3 and 1.4 are laid out from the RTL and use none of them.
Release 1.2 adds the counter clear as a functional ECO on ``14_leakage.odb``, the routed database of release 1.1 before fill, whose placement and wiring stay.
The frozen design's RTL and scripts stay as released, so make rebuilds that database, and every change to the RTL and the bench is a patch in ``eco/`` that make applies to a copy under ``build/eco/src``.
The patched RTL is synthesized by the flow's own script and settings in a work folder of its own.

Synthesis maps unchanged logic differently from one run to the next (other gates, other thresholds, other buffers on high-fanout nets), so the patch is found by function (``eco/patch_cones.py``).
Every net of both netlists is simulated on the same 4,096 random values of the registers, ports, macro outputs and clock gates, which both netlists name alike; the values are weighted in alternate words towards ones and towards zeros, because with even odds a 16-bit counter never reads 0xFFFF.
A register of the new netlist whose data function differs from the register of the same name, or that is new, is patched with its cone back to nets of the old netlist with the same values that are proved equal to it: by equal structure, on every value of a support of at most 20 inputs, or by Yosys's SAT solver on a miter of both cones.
Matched on values alone, a leaf once differed from its partner on 2 of 4,096 patterns, and the sign-off's equivalence check found 9 counter bits wrong; with the proof it passes.
Without the SAT proof, a leaf could only be proved on a small support, so the cones reached back into the core's own decode logic (622 cells) and loaded start nets with as little as 26 ps of slack.
With it, the patch copies 90 changed and 10 new registers, all in ``u_csr``, and 276 cone cells, whose 221 leaves all have at least 119 ps of setup slack at SS in the start; the old cones' cells that nothing reads any more are removed (199).

New cells are named under the prefix ``eco12_`` and start as RVT; registers keep the names of the new netlist, so the equivalence check pairs them by name.
Each leaf net is read through one new ``BUFx2`` placed at its driver, so that the start net gains one near load and the wire out to the cones is a new net.
New cells are placed at the mean of the pins that they connect to and legalized with every start cell locked.
The copied cones are repaired with every start cell and net ``dont_touch``, on the start's extracted parasitics for the start nets and estimates for the new ones, for setup in ``func`` and, in ``shift``, to 40 ps above the start's worst slack in that mode, which is the floor of every path there, and for hold in both modes.
After the repair, a new cell with a held M2 shape within 80 nm of one of its pin shapes, or a supply via stack's pad in the column of a pin, moves to the nearest free site where its pins are clear, because the router's pin access does not avoid the held wires and can not mend a short against them.
New flip-flops are scan flops on a leaf net of their own clock, beside the nearest start register on the same clock root whose leaf net clocks none of the tightest start paths (below); synchronizer stages stay off the chains as in the start, and the others go into the chain of their clock after the nearest chain flop.

Only the patch's nets, new or with changed pins, are routed: ``eco/route_nets.tcl`` reads the patched DEF in a session of its own, turns every other net's wire into special wires, routes the patch's nets with the flow's layers, and writes their wiring, which ``eco/splice_nets.tcl`` encodes into the patched database.
The router started on the routed database with a few nets unrouted had routed every net again in the second closing pass, so no whole-die router runs.

The clock and scan-enable nets that only gain the pins of new flip-flops keep their wires (``eco/kept_wires.tcl``), and so do the port nets that take repeaters, cut by a window in the straight segment of the old route next to the repeater: the piece from the driver stays on the start net and the piece to the port goes to the repeater's output net.
In the route's session such a net holds only its new pins, or the repeater's pin, and a port on a 0.2 um pin cut out of one straight segment of its kept wire, the one nearest the new pins or beside the window.
The rest of the kept wire and the pins that it serves go to a held net of their own, which stops 0.3 um short of each end of the pin, and the middle 0.1 um of that gap is kept out, so that no other shape fits there while the ends stay clear of the keep-out by more than the end-of-line rules; the splice puts the kept wire back whole, with the router's new wiring after it.
The cut stops the stage unless its two pieces together are the old wire less the window.
A net whose kept wire has no straight segment with room for the pin and its gaps is routed again whole, as are the start nets that only gain the inputs of new leaf buffers: their wires run through the patch's own cells, and kept, they left two shorts between patch nets there after 30 passes of the router.
Routed whole, these nets had changed the coupling and the clock arrivals of the start paths beside them: the capture clock of four lane-6 registers lost its coupling to the old wire of ``scan_out[5]``, which took them 0.004 ps under their start slack, and the rerouted clock leaf nets moved the mean clock arrival by 0.026 ps, which moved the port budgets' reference register.
New wires change the coupling of the held nets beside, above and below them, which moved untouched start endpoints by up to 1.7 ps on the development build.
The nets of the tightest start paths are therefore protected: every net, with its launch and capture clock nets, on the worst path to each endpoint within 5 ps of the 25 ps floor at SS and on each mode's worst path.
The patch's wires keep one track away from them on their own layer and do not cross them on the layers next to it, on M3 to M7 (M2 stays open for the pins of new cells).
They also keep one track away from every other clock net on its own layer, because 1.5 fF of new coupling on one clock branch beside the counters made about 60 registers 2.8 ps later, except over a new cell, whose pins need the tracks there.

The router in the route's session keeps its spacing from the held special wires but not its 20 nm corner-to-corner spacing, which it keeps between routed wires by lengthening its own shape along the track until it runs beside the other's corner.
``eco/route_check.tcl`` runs the router's own checker on the spliced database in a session of its own, in eight strips of the die, and ``eco/mend_corners.tcl`` lengthens the patch net's shape at each corner-spacing marker between a patch net and a held net, or the first of two patch nets, until it passes the other corner by one unit, so that the two run side by side at the track spacing.
A second check on the mended database stops the stage on any corner-spacing or short marker at a patch net, or a spacing marker between a patch net and another net.

Parasitics are extracted in a session of their own, and ``eco/close.tcl`` times both modes against floors from the start in the same build, with each corner in a session of its own as the sign-off times it: at SS no endpoint below the smaller of its start slack and 25 ps (a patch endpoint has no start slack, so 25 ps, and in ``shift`` the start's worst slack), no mode's worst setup slack below the start's, the worst hold slack at FF no lower than the start's, and no new transition or load violator at SS, TT or FF.
A new cell on a path below its setup floor takes its LVT twin.
The stage stops when a start cell outside the patch moved or changed master, or a net outside the patch lost or changed a wire or via.
Output ports over the kit's 320 ps transition bound get repeaters in the same patch, sized and placed from the measured route of the port's net, so that the port and every repeater input meet 320 ps at SS, TT and FF.

In the release run of 1.2 the close stage read the following, each corner in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - mode
     - corner
     - worst setup, start and final (ps)
     - worst hold, start and final (ps)
   * - ``func``
     - SS
     - +5.760, +5.757
     - +15.38, +17.59
   * - ``shift``
     - SS
     - +832.58, +832.29
     - +30.85, +30.84
   * - ``func``
     - FF
     - +333.08, +333.37
     - +2.14, +2.14
   * - ``shift``
     - FF
     - +1,001.36, +1,001.28
     - +2.14, +2.14

No cell has a new transition or load violation at SS, TT or FF, and the patch's own endpoints keep at least 25 ps of setup slack.
Four registers of lane 6 (``x2_old_aligned`` bits 15, 18, 24 and 25) lose 0.0035 to 0.0038 ps of setup slack below their start slack, which is under 25 ps, and with them the worst ``func`` slack, because their capture clock runs through ``clknet_1_1_0_clk``, which lost 0.070 fF of coupling to the old wire of ``scan_out[5]`` that the port's repeater took away.
The worst ``shift`` slack is the port budget of ``rst_n``, whose reference register is the one nearest the mean clock arrival; the new flip-flops and the two leaf nets that were routed again for them move the mean by 0.026 ps, and the reference becomes a register whose late arrival is about 0.3 ps later.
The start's reference stays only while the clock shift summed over all registers lies within -44 to +8 ps, and the registers that take over as the mean moves arrive up to 1 ps later or 0.2 ps earlier in turn, so the floor holds where the mean lands and not by a margin that the patch can keep.
Both misses stay open, so version 1.2 is not signed off.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints handed off with the block are the flow's own, written out as the timer takes them on the final database, so that they can be read with the netlist and Liberty alone.
``make views`` writes one file for each mode in a session of its own.
Each file holds the clocks with their periods, uncertainties and propagation, the case analysis of its mode, the driving cell and load of the ports, the port budgets of each interface, the bounds and false hold paths of the resets and crossings with their reasons, and the derates.
The port budgets are plain numbers against the clock pin of one register, named by ``-reference_pin``.
That register is the one nearest the mean clock arrival at the slow, typical and fast corners together, so a run at one corner with the flow constraints, which picks the register nearest the mean at that corner, can give slightly different port slacks.

``make check-handoff-sdc`` times each mode twice on the final database at the three corners, once with the flow constraints and once with the hand-off file, and fails on any difference beyond the following.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - agreement
   * - warnings while the constraints are read
     - equal
   * - endpoints, and each class of ``check_setup`` (unconstrained endpoints, unclocked registers, inputs and outputs without delay, several clocks on a register, loops, generated clocks)
     - equal
   * - worst setup and hold slack and total negative slack at each corner
     - within 1 ps
   * - worst setup and hold slack through each port
     - within 1 ps

``make check-handoff-sdc-bad`` drops the setup budget of ``rsp_ready`` from the ``func`` file and expects the check to fail on that port.

Sizes and margins
-----------------

The area and instance figures in this section are measured on the first synthesis of the RTL, with OpenROAD-flow-scripts, ``LANES`` = 8, ASAP7 at ``CORNER`` WC and LVT and RVT cells.
The timing, hold and IR-drop figures are estimates, which the sign-off checks on the layout.
The macro figures rest on the kit's macro views, which are typical-only, and a 10% derate is applied to them at SS and FF.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - first synthesis
     - cells
     - area (um2)
   * - ``DFFHQNx1`` flip-flops (0.292 um2)
     - 15,886
     - 4,632
   * - ``ICGx1`` clock gates
     - 74
     - 19
   * - other standard cells
     - about 58,550
     - 5,546
   * - macros at their Liberty area
     - 11
     - 8,883
   * - total
     - 74,519
     - 19,080

The plan estimated 50,000 instances and 12,000 flip-flops.
``LANES`` is fixed at 8 and any other value stops elaboration (see `Units`_), so the estimate is corrected to about 75,000 instances before hold buffers.
Synthesis of a copy of the RTL with ``LANES`` = 4 and the elaboration check removed gives 64,722 cells, against 74,651 for the unchanged RTL in the same flow, which is 2,482 cells per lane, net of the 96 flip-flops that each absent lane leaves to carry the old value to the result row.
Synthesis of ``amu_lane`` alone in the same flow gives 3,010 cells for a low lane and 2,975 for a high lane, 345 of them flip-flops.
The outline counts the macros at their LEF footprint.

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
   * - standard cells of the first synthesis (19,080 - 8,883)
     - 10,197
   * - total
     - 19,288

At 52% utilization the core is 19,288 / 0.52 = 37,092 um2.
A 2:1 rectangle of that area is 272.4 um by 136.2 um.
This outline is derived from the first synthesis.
The floorplan script computes the outline by the same arithmetic from the synthesized netlist that it reads, after the swap to scan flip-flops, and rounds the height to whole pairs of rows.
The swap adds 0.073 um2 for each flip-flop (about 1,160 um2 here), so the script's outline is about 3% larger in each direction and the margins below grow with it.
The hold delay cells of the macro inputs are added after placement and raise the utilization by about one point (see `Hold on macro inputs`_).

Macro row
~~~~~~~~~

A column pair is 2 x 16.72 + 8 = 41.44 um wide.
The four pairs stand back to back with 1.08 um between them and 1.08 um from the east edge, which takes 4 x 41.44 + 4 x 1.08 = 170.1 um.
The tag macro (16.72 um) is placed 1.08 um west of the columns, and the request store (33.25 um) 15 um from the west edge.
Together they take 236.1 um of the 272.4 um width, which leaves a channel of 36.3 um between the request store and the tag macro for the ingress.
The floorplan script stops when that channel is narrower than 8 um.
The data macros are 42.0 um tall, which leaves about 94 um below them for the lanes, the exec logic and the south band.
The request store stack is 94.1 um tall and leaves 42.1 um at the south-west for the ingress and the request port registers.

South-edge pins
~~~~~~~~~~~~~~~

The south-edge interfaces have 346 + 274 + 44 + 266 + 294 = 1,224 pins.
Alternating layers put 612 pins on M5 (48 nm pitch) and 612 on M7 (64 nm pitch).
At the tightest pitch they need 612 x 0.064 = 39.2 um of edge, against 272.4 um.
Spread evenly, two pins of one layer are 0.45 um apart, which is about seven M7 tracks.
The 112 west-edge pins take less than 10 um of the 136.2 um edge.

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
The first placement (SS, ideal clocks, placement parasitics) found the path longer than this estimate, with 21 gate levels and five buffers from a scheduler stage register to the address of the east data macro and -0.3 ps of slack.
The margin is therefore not there as built, and the pick decode ahead of the macro address must become shallower.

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

A hit on an idle unit is answered in eight cycles, one less than the bound of nine, and the workload run measures the same.

Throughput
~~~~~~~~~~

With eight lanes one 256-bit row is processed each cycle, which is 8 lanes x 4 bytes x 800 MHz = 25.6 GB/s for whole-line reductions, or 4 bytes per lane per cycle.
Scalar atomics to distinct lines issue at one a cycle (800 million a second) when the lines alternate between the two ways.
On lines of random way, bank conflicts lower the rate, which the workload run prints as ``random_way_ops_per_cycle`` and which is not bounded.
A hot line takes one operation every four cycles.

Hold on macro inputs
~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold at all corners, 55 ps with the derate.
With 10 ps of uncertainty, up to 20 ps of skew and the OCV on the clock branches, against about 35 ps of flip-flop clock to output at FF, a macro input is 40 to 60 ps short.
A delay cell (``HB1xp67``) gives about 12 ps at FF, so each input needs three to five.
The macros have 8 x 74 + 73 + 2 x 264 = 1,193 inputs besides their clocks, which need about 4,000 to 6,000 delay cells.
They take 233 to 350 um2, which is not in the synthesized area.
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
With an M9 strap of each net every 10.8 um, at least one strap of each net crosses a data macro and meets its 56 M4 stripes of that net.
The M8 straps over the macros leave a stack on fewer of them (see Floorplan), and the grid builds 35 to 74 stacks on each rail of a data macro, 36 on VDD and 20 on VSS of the tag macro and 120 to 129 on each request store macro.
At 35 stacks of single cuts the estimate is about 2.8 mV (0.40%) for a data macro.

Verification
------------

The reference model (``tb/amu_ref_pkg.sv``) and the self-checking testbench (``tb/amu_tb.sv``) are written from Interface alone.
The testbench drives the ports, answers ``mrq`` and ``mwr`` with a DRAM model (``tb/amu_dram_model.sv``), and checks each response against the reference model, with OK responses of each line in acceptance order.
The bench under ``tb/`` stays as locked, and ``make bench-sources`` applies the patches of ``tests/bench`` to a copy under ``build/src``, which every run uses: the counter clear's model and cases, the core reset pulses, and the refused beats before a pulse.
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
     - least recently used victims in 96 sets checked against the write-back addresses, a dirty victim while the other way fills, a victim that misses again while it waits for the write-back buffer, and three lines of one set in rotation with ``mwr_ready`` held low
   * - ``+test=full``
     - full request store, full line table with no read data returned, both ways of a set in flight, chain limit lowered and at a hot line
   * - ``+test=errors``
     - invalid operations, compare-swap masks in both halves, the unit disabled, counters
   * - ``+test=csr``
     - every register, reset values, read-only and unused addresses
   * - ``+test=core_reset``
     - core reset alone in mid-traffic with reads outstanding, a beat offered in the first cycle after the reset, pulses that hold no rising ``clk`` edge while a response, a read and a write wait at their ports, and a beat refused as ERROR, DISABLED or RETRY at the edge before such a pulse, whose counter must read 0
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

Murphi models
~~~~~~~~~~~~~

The line table, the chains and the fill and eviction path are model-checked in Murphi, at the smallest size at which beats collide on a line, a set, a bank and a read id.
Both models follow the RTL as built, and their rules, sizes and counterexamples are described in their own document, Protocol models.
``make model`` sets the constants of each run, translates the model with ``rumur --threads 4``, compiles it with ``gcc -O2 -mcx16 -pthread`` and runs the verifier for at most 300 s.
A run fails on an error, on a time-out and on a missing tool.
Each model is also run with one rule switched off, and such a run passes only when the verifier stops with the error that the rule prevents.
Data is abstracted to the number of operations applied to a line or row, so a lost update or a stale read shows as a wrong count.

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - model
     - scope
     - size
     - left out
   * - ``model/amu_messages.m``
     - messages between requesters, line table, tags, write-back buffer and channel controller, with an unexpected message as an error, counts modulo 2
     - 3 lines in one set of 2 ways, 2 entries, ``CHAIN_LIMIT`` of 2, 3 beats in flight, a write-back buffer of 1 line, 2 generations, 1 core reset
     - cycle timing, the two halves of a line (the two ``mrd`` beats stay separate), ERROR and DISABLED, the register and response ports, the request store capacity, a second set
   * - ``model/amu_pipeline.m``
     - the same protocol cycle by cycle from I1 to W, with the tables, stalls and bypasses of this specification, exact counts
     - 3 lines in one set (2 banks of 2 rows), 2 entries, a request store of 2 beats, the issue window of 4, the fill buffer of 6, a write-back buffer of 1 line, 4 beats offered (3 with liveness)
     - core resets and generations, RETRY, ERROR and DISABLED, the ports, a second set, the lanes

Each model starts empty or with one line resident and clean in way 1.
The second start state is needed because every operation sets the dirty bit, so no run of the unit holds a clean line outside the line table.
Both models check ownership (one entry and one way for each line), data (each operation finds the count left by its predecessor, and each fill and victim row carries the latest count), per-line order and the read-id protocol.
Freedom from deadlock is checked as a liveness property, which takes most of the run time, so the pipeline model checks it in a run with three beats offered.
With two entries no more than four ``mrd`` beats are in flight, so the six-row depth of the fill buffer rests on the count in `Fills`_.

The models take the rules of this specification: the tag rewrite in I2 of a miss, misses in allocation order with the head claiming the write-back buffer, the ``mrq`` hold on the buffer's address, the I2 hold, the entry held by I2 only, the entry release in the cycle after W, the tag read repeated after every tag write, the scheduler's row rule, the victim row reads and the fill write of one row an edge.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 8 24

   * - run
     - setting
     - states
     - time (s)
     - result
   * - ``messages``
     - as built
     - 3,202,724
     - 65
     - no error
   * - ``messages_any_order``
     - misses in any order, hold extended to victims still waiting for the buffer
     - 3,765,040
     - 76
     - no error
   * - ``pipeline``
     - as built, without liveness
     - 6,624,008
     - 132
     - no error
   * - ``pipeline_live``
     - as built, 3 beats offered, with liveness
     - 376,158
     - 30
     - no error
   * - ``pipeline_pin_in_i1``
     - an I1 match counted in the chain at once and kept while I1 waits
     - 6,699,408
     - 134
     - no error
   * - ``messages_no_hold``
     - no ``mrq`` hold
     - 11,108
     - 0
     - write-back accepted while a read of its line is outstanding
   * - ``messages_any_order_hold_buffer_only``
     - misses in any order, hold on the buffer only
     - 2,443
     - 0
     - fill older than the last accepted write
   * - ``messages_generation_wrap``
     - 2 core resets with 2 generations
     - 219
     - 0
     - ``mrd`` beat in a state that expects none
   * - ``pipeline_no_bypass``
     - no I1 and I2 compare
     - 161
     - 0
     - second entry for one line
   * - ``pipeline_repeat_dirty_only``
     - tag read repeated only after a dirty victim
     - 1,546,753
     - 27
     - hit on a way that holds another line
   * - ``pipeline_no_pin``
     - no entry held for the beat in I2
     - 364,089
     - 6
     - beat appended to an entry that was freed
   * - ``pipeline_no_forward``
     - no forward at four edges
     - 14,388
     - 0
     - operation did not see its predecessor
   * - ``pipeline_no_hold``
     - no ``mrq`` hold
     - 3,668,473
     - 66
     - write-back accepted while a read of its line is outstanding

``make model`` exits with status 0 when every run gives its expected result, as in the table.
The times are wall-clock seconds with four threads on a machine running other jobs, and a failing run counts the states explored before its error.
The script was seen to fail on a path without ``rumur`` and on a failing run entered as one that must pass, and its time-out branch has not been exercised.

The negative runs gave the following rules and testbench scenarios.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - finding
     - rule
     - testbench scenario
   * - With misses in any order and the hold on the write-back buffer alone, a miss to a victim whose rows still waited for the busy buffer was read from DRAM before the victim's write-back.
     - misses in allocation order (`Misses and write-back`_)
     - in ``+test=evict``, a victim that misses again while it waits for the write-back buffer, with ``mwr_ready`` low for 100 cycles
   * - Without the ``mrq`` hold, a write-back is accepted after the read of its line, but only from the start state with a clean line.
     - hold kept, not reachable in the unit (`Misses and write-back`_)
     - none, and a mutant of the hold survives the testbench
   * - A read outstanding across eight core resets carries the generation in use again, and its beats fill another line.
     - requirement on the channel controller (`Fills`_)
     - in ``+test=core_reset``, reads outstanding across core resets, whose late beats are dropped while new misses take the same entries
   * - With the tag read repeated only after a dirty victim, a beat to a clean victim in the next cycle hit the way taken for the new line.
     - repeat after every tag write (`Scheduling`_)
     - none, because no clean line is outside the line table

The runs ``pipeline_no_bypass``, ``pipeline_no_pin`` and ``pipeline_no_forward`` confirm the I1 and I2 compare, the entry held by I2 and the forward at four edges.

Other checks
~~~~~~~~~~~~

The sign-off command checks the testbench on RTL and netlists, equivalence, crossings, timing in both modes at SS and FF, the layout and static IR drop.
The project's scripts cover the rest: a scan shift simulation through each chain, a four-state simulation in which no control output is unknown after reset, the SLVT share, the pin order and the floorplan rules.
The hand-off constraints are compared with the flow's as described in `Hand-off constraints`_.
The scan shift, the four-state simulation and the rebank comparison are each planted with a fault in the sign-off's faults check: a flop halfway along chain 3 that takes its scan input from its own data net, reset synchronizers without their asynchronous clear, and a stream comparison that drops the cycle of each beat.
