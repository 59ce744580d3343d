Second mutant draw
==================

The latest run of ``signoff run signoff/amu.toml --only mutants`` caught 27 of the 30 mutants drawn over all modules and 19 of the 20 in control logic, which passes both bars.
Four mutants survived, and two of them (6 and 8) had also survived the first draw:

.. code-block:: text

   survivor 6 (all): rtl/amu_csr.sv:209: u_csr.snapshot_toggle inverted
   survivor 8 (all): rtl/amu_dram.sv:310: '(j != i) && slot_drainable[j] && slot_older[FILL_SLOTS*j + i]' stuck at 1 as the condition of 'oldest = 1'b0;', in the logic of u_dram.slot_drain
   survivor 17 (all): rtl/amu_line_table.sv:114: 'issue_enable && (issue_entry == e)' stuck at 1 in 'issue_enable && (issue_entry == e) && !issue_from_store', in the logic of u_line_table.g_entry[23].issue_window
   survivor 107 (control): rtl/amu_line_table.sv:164: u_line_table.entry_window[24] inverted in 'entry_window[e] <= 1'b0;', in the logic of u_line_table.entry_window

Each mutant was applied by hand to a copy of the RTL, and the twelve runs were built against the copy with the Verilator command of ``make sim``.
All four passed every run before the new tests.
A monitor in another copy of the RTL counted the rows in the fill buffer and the entries opened by hits, and showed what the runs did not reach.

Window flag of entries 23 and 24
--------------------------------

An entry opened by a hit holds its first beat in the issue window and sets its window flag.
The beats of its chain in the request store must not issue before that beat, and the flag holds them back, because the pick prefers chains to window beats.
Survivor 17 clears the flag of entry 23 in every cycle in which X0 holds no beat from the store, and survivor 107 inverts the flag of entry 24 in every cycle in which it is neither loaded nor cleared.
Either lets a second beat of the line overtake the first.
The monitor showed that no run opened entry 20 or above with a hit.

The ``full`` run now ends with a case in which 16 to 29 misses without read data hold the lowest entries.
Responses are then left untaken until the response queue is full, and two fetch-adds to one resident line follow.
The first opens an entry in the upper half of the table with its beat in the window, and the second joins its chain.
Responses are taken again 30 or 31 cycles later, and the reference requires the second beat's old value to contain the first beat's sum (Interface, Order).
Both mutants fail in this case:

.. code-block:: text

   survivor 17, +test=full:
   BENCH FAIL OK response for host 2 tag 64 line 00000160d half 0 op 0 type 0 mask 000000ff (beat 897, accepted at cycle 5191) overtook host 1 tag 66 line 00000160d half 0 op 0 type 0 mask 000000ff (beat 896, accepted at cycle 5190) (cycle 5230)
   survivor 107, +test=full:
   BENCH FAIL OK response for host 2 tag 68 line 00000160e half 0 op 0 type 0 mask 000000ff (beat 930, accepted at cycle 5429) overtook host 1 tag 70 line 00000160e half 0 op 0 type 0 mask 000000ff (beat 929, accepted at cycle 5427) (cycle 5464)

Sixth fill row
--------------

Survivor 8 keeps fill slot 5 from ever draining, so a row that lands there is never written and its line never issues.
Slot 5 takes a beat only when the other five slots hold rows and none of them drains at the edge on which the beat arrives.
The monitor showed at most five rows in any run.
A row drains at any edge without a W write to its bank, one row an edge, and the bank parity rule of the scheduler allows at most three picks of one bank on consecutive edges.
Six rows can then be reached with eleven ``mrd`` beats on consecutive cycles, five rows for one bank and then six for the other, while four hits to each bank keep the W writes on the edges that hold those rows back.

The ``fill_stream`` run now ends with that case.
After a core reset, eight resident lines are loaded, four in each way, and six misses wait for their read data.
Four hits to one bank and four to the other are offered back to back, and the DRAM model of the testbench sends the eleven beats in that order, from 0 to 9 cycles after the first hit is accepted, with either bank first and on both cycle parities (40 rounds).
The last half of the first bank's third line comes after them.
The model gained a queue of beats to send in a given order for this, and it fails a run that orders a beat with no read outstanding, which a scratch copy of the case with one wrong line showed.
The monitor shows six rows in the rounds at an offset of 5 cycles, with bank 0 first on odd cycles and bank 1 first on even ones.
The window case of the ``full`` run also reaches six rows while its held read data comes back in random order.
The mutant fails both runs:

.. code-block:: text

   survivor 8, +test=full:
   BENCH FAIL 26 beats unanswered and 2 waiting after 40000 cycles (cycle 49976)
   survivor 8, +test=fill_stream:
   BENCH FAIL 4 beats unanswered and 0 waiting after 2000 cycles (cycle 18179)

Counter snapshot toggle
-----------------------

Survivor 6 is not caught, and no test written from the Interface can catch it.
The inverted flop feeds its own hold path, so the toggle flips at every ``csr_clk`` edge except the one that starts a snapshot.
The core domain then takes a snapshot of the four counters in every register cycle.
Because the toggle comes back after two register cycles, the register side still finds it settled three edges after the snapshot starts, and ``csr_ack`` rises on the same edge as in the RTL.
The read then samples the latest snapshot, taken less than one register cycle before ``csr_ack`` rises, where the RTL samples the one taken a few core cycles after the snapshot started.
The one other change is that a counter read made as the first access after a register reset waits one more register cycle for the toggle to settle.

Both changes were seen in scratch runs on the RTL and on the mutant.
A run that reads ``RETRY_COUNT`` twelve times while beats are refused at one a cycle gave the same access times on both.
The RTL returned 52, 140 and 228 in the first three reads and the mutant 68, 156 and 244, which is 16 more (two register cycles of refusals) in every read taken while the count moved.
Each value lies between the lowest count possible at the start of its access (the RETRY responses already taken) and the highest possible at the end (the beats accepted after the one that waits).
A counter read as the first access after a register reset was acknowledged 10 ns later on the mutant, with the same value.
Interface, Registers says only that a read takes a few core and register cycles, and fixes neither the instant of the snapshot within the access nor the time to ``csr_ack``, so both behaviours meet it and no test written from it can tell them apart.
A stated bound on the snapshot instant would make the mutant testable.

Results
-------

The same command on the RTL with the new tests gave these counts, with the draw and the RTL unchanged.
Survivor 6 remains, noted by the command as a survivor.

.. list-table::
   :header-rows: 1

   * - draw
     - latest run
     - after the new tests
     - bar
   * - all modules
     - 27 of 30
     - 29 of 30
     - 26
   * - control logic
     - 19 of 20
     - 20 of 20
     - 14

Draws with ``--seed 2`` and ``--seed 3`` also pass, with 26 of 30 and 16 of 20 caught for seed 2 and 29 of 30 and 17 of 20 for seed 3.
Their survivors were not examined.

``make sim THREADS=4`` passes in all twelve runs with the workload figures unchanged, in 36 s of wall time with the build.
The twelve runs alone took 3.6 s before the new tests and 4.6 s after.
``signoff run signoff/amu.toml --only design,bench`` passes.
The new cases were not run on the synthesized or final netlists.
