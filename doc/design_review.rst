Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets.
Each finding below was shown with a failing case, and its fix is part of the specification.
The Murphi models run with ``make model`` and the rebank comparison with ``make rebank``.
Port timing is checked at SS by the timing sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Beats R1 and R2 to line X arrive in consecutive cycles.
       R2's I1 match reads the line table before R1's allocation in I2 is written, so R2 takes a second entry and reads the row before R1's result exists.
       R1's update is lost.
     - high
     - The beat in I1 is compared with the beat in I2.
       A beat in I1 whose line I2 allocates takes that entry, I1 repeats its tag read after every tag write in I2, and only the beat in I2 holds its entry, so an entry cannot be freed between the match and the append.
     - ``+test=bypass``, ``+test=random +seed=1`` and ``+seed=2``, model runs ``pipeline``, ``pipeline_live`` and ``pipeline_pin_in_i1``, negative runs ``pipeline_no_bypass`` and ``pipeline_no_pin``
   * - 2
     - Counted by stages, the read-to-write distance was four, an even number.
       A hot-line successor at four cycles then met its predecessor's write and slipped to five cycles (bound 4.0), and an alternating-bank stream collided at every fourth issue (0.8 a cycle against 1.0).
     - high
     - Counted in edges, the bank is read at the edge ending S and written at the edge ending W, five edges later.
       A same-row successor is picked at four edges with the forward from the X3 result register, or at six or more.
     - ``+test=workload`` (``hot_line_cycles_per_op``, ``scalar_ops_per_cycle``), model run ``pipeline``, negative run ``pipeline_no_forward``
   * - 3
     - With one issue candidate, whole-line reductions to consecutive lines arrive as rows A A B B, both rows of a line in one bank.
       The sixth row meets the first row's write, giving 2.7 bytes per lane per cycle against 4.0, and scalar operations on random ways reach 0.67 a cycle.
     - high
     - The scheduler picks, among the chain heads and an issue window of four beats that opened new lines, one whose bank is free at its read edge, without passing an earlier beat of its own line.
       A write queue of two rows per bank gave the same rates but widened the forward select.
     - ``+test=workload`` (``reduce_bytes_per_lane_cycle``, ``scalar_ops_per_cycle``, ``random_way_ops_per_cycle`` printed), model run ``pipeline``
   * - 4
     - Dirty line A is evicted by a miss to C while ``mwr_ready`` stays low.
       A new beat to A misses and its ``mrq`` is accepted ahead of the write, and the read returns A without its last update.
     - high
     - A miss holds its ``mrq`` while the write-back buffer is busy with its line, until ``mwr`` has accepted that line's write.
       Misses are handled in allocation order, because with misses in any order the message model found a hold on the buffer alone too late for a victim still waiting for the buffer.
     - The hold cannot be reached in the unit as built.
       Every line outside the line table is dirty and the write-back buffer holds one line, so a miss to the line in the buffer has a dirty victim of its own and waits for the buffer until that line's write has been accepted.
       The hold is covered by the model run ``messages`` from its start state with a clean line and by the negative runs ``messages_no_hold`` and ``pipeline_no_hold``.
       Its mutant survives the testbench, and ``+test=evict`` covers evictions with ``mwr_ready`` held low without reaching the hold.
   * - 5
     - A read of line Y goes out with id 0, the core alone is reset, and the first miss after it (line X) also takes id 0.
       Y's data then fills X.
     - high
     - ``mrq_id`` carries a three-bit generation that advances at the end of each core reset.
       Beats of another generation, or without an outstanding read, are dropped and counted.
     - ``+test=core_reset``, model run ``messages``, negative run ``messages_generation_wrap``
   * - 6
     - The toggle handshake sent a copy only when a value changed.
       After a register reset alone the registers read their reset values while the core kept the old enable and limit.
       After a core reset alone the core refused every beat as disabled while ``ENABLE`` read 1.
     - medium
     - The register side sends a copy after every write, when its own reset ends, and while the core holds no copy after a core reset.
       ``req_ready`` stays low after a core reset until that copy has arrived.
     - ``+test=csr_reset``, ``+test=core_reset``, ``+test=csr``
   * - 7
     - At one operation a cycle a bank has a read or a write on every edge.
       A registered ``mrd`` beat finds no free edge among the writes already committed, and ``mrd`` has no back-pressure, so a row is lost.
     - medium
     - Read data lands in a fill buffer of six rows, which covers the five committed writes.
       While it holds a row, new issue to that row's bank stops, and the line's chain may go on when both rows are in the bank.
     - ``+test=fill_stream``, model run ``pipeline``, which reaches at most four beats, so the depth of six is shown by hand
   * - 8
     - The kit's model of ``fakeram_256x64`` ORs the write data into the row.
       A fetch-add of 2 to an element holding 2 writes 4 and the model keeps 6, which would fail the rebank comparison for a reason outside the RTL.
     - medium
     - The project writes its own model of each macro shape, with the kit's pin names, a plain write and a one-cycle read.
     - ``make rebank``, every testbench run on the RTL
   * - 9
     - With ``rsp_ready`` registered at the port, the response register learns only one edge later whether its beat was taken, so it leaves a gap after every beat.
       Scalar atomics to distinct lines are then held to 0.5 a cycle against 1.0.
     - high
     - Each ready input drives the load enable of its own interface's output register without a register, the one exception to registered ports.
     - ``+test=workload`` (``scalar_ops_per_cycle``), timing sign-off of ``rsp_ready``, ``mrq_ready`` and ``mwr_ready`` at SS

The budgets were recomputed after the first synthesis, which gave 74,519 cells against the planned 50,000.
The outline derived from its area is 272 um by 136 um, with a north macro row of 236 um and room for the 1,224 south-edge pins (1,223 before ``req_first`` was added) on M5 and M7.
By estimate the line-buffer read takes about 540 ps at SS, and the static drop at a data macro is at most 0.44%.
The address side of the data macros, estimated at 150 ps of margin, had none left at the first placement.
The 4,000 to 6,000 hold delay cells of the 1,193 macro inputs come on top of the synthesized area.

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each was run as a directed test on the design as it then stood, and the test stays in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - case
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - 1
     - After a core reset both ways of a set are invalid and its tag row holds old tags.
       Misses to lines A and B of that set arrive in adjacent cycles, and B, in I1, read the row before A's tag write in I2, so B's write would restore the old tag over A.
     - high
     - Held as built.
       I1 does not advance in a cycle in which I2 writes any tag row, and it reads the row again in the next cycle, for fills of empty and clean ways as well as evictions.
       A copy of the rule narrowed to dirty evictions lost an update in the test.
     - ``+test=bypass`` (stale tags in every set, pairs of misses in adjacent cycles, reads and evictions after them)
   * - 2
     - A dirty line stays in the buffer until another miss evicts it.
       A core reset then discards an acknowledged update, and an ordinary access through the channel controller sees or overwrites old data.
     - high
     - Fixed.
       A ``FLUSH`` register starts a flush, which drains the unit, writes back every dirty line through the eviction path, invalidates the buffer and reports its end in ``FLUSH.BUSY``.
       Software must flush before a planned core reset or direct access to updated lines.
     - ``+test=evict`` (flush alone, cut by a core reset, across a register reset), ``make csr-test``
   * - 3
     - A core reset of four core cycles falls between two ``csr_clk`` edges, so the register side never samples it, and ``req_ready`` would stay low.
     - high
     - Held as built.
       The core clears its copy-valid level in the reset and keeps it low until a copy arrives, and the register side answers that level with a copy, so a reset of any length is followed by one.
     - ``+test=core_reset`` (four-cycle pulse between two ``csr_clk`` edges), ``make csr-test`` (sweep of 16 short resets)
   * - 4
     - The core alone is reset after the first beat of a two-beat vector add.
       The requester keeps the second beat valid, and the unit took it as a one-beat request to the upper half and answered OK.
     - high
     - Fixed.
       The request port has ``req_first``, and after a core reset the ingress drops beats until one with ``req_first`` set, so the cut request has no effect and no response.
       The beats of a request are now back to back on the port.
     - ``+test=core_reset`` (cut request, lone beat without ``req_first``)
   * - 5
     - Hits alternate between the banks at one a cycle while a miss waits for its dirty victim's row reads, which the hits could starve.
     - medium
     - Held as built, because a pending victim read closes its bank to new issue.
       The test found a related fault: after the eviction the alternating stream settled at 0.875 a cycle, because two reads of one bank on adjacent edges repeated through their writes.
       A bank read in the last three edges now reads again only on edges of its own parity.
     - ``+test=fill_stream`` (response of the miss within 100 cycles under hits), ``+test=workload`` (``evict_stream_ops_per_cycle``)
   * - 6
     - Scalar atomics on 64 lines 128 bytes apart all filled way 0, because an empty set took way ``req_addr[0]``, and ran at 0.5 a cycle.
     - high
     - Fixed.
       A fill into an empty set takes the way opposite to the previous such fill.
     - ``+test=workload`` (``stride_two_ops_per_cycle``)

Review of the later changes
---------------------------

Two findings against the built RTL were fixed in the scheduler and in the register block, and five points of the interface that they touched were settled with them.
Each case has a directed test in the testbench, which was run on the RTL before the two fixes and on the current RTL.
The RTL before the fixes fails ``+test=workload`` and ``+test=core_reset`` and passes the other ten bench runs.
The current RTL passes all twelve, ``make csr-test`` and ``make rebank``.

.. list-table::
   :header-rows: 1
   :widths: 8 28 26 16 11 11

   * - case
     - failing case or question
     - fix or rule
     - covered by
     - before the fixes
     - current RTL
   * - finding 10
     - Line H lies in way 0, which owns the parity-0 edges, and its first beat is read at an edge of parity 1, which an idle bank takes.
       The read four edges back still closed the bank to that parity, so the successor was read at e+6 instead of e+4 and the line ran at 6.0 cycles per op.
       Fill rows at e+4 and e+6 could move a line from the good phase into this one.
     - A bank read two or three edges back closes the bank to edges of the other parity.
       The read four edges back no longer counts, because its forward successor issues on that read's own parity.
     - ``+test=workload`` (the hot-line window from both cycle parities with the worse one as the figure, and 60 hot-line streams in both ways from both parities and after fill rows or one beat of either bank), then the scalar, eviction and stride-two streams
     - fails at 4.000 and 6.000 cycles per op by start parity, with 12 of the 60 streams at 6.0, and the three streams at 1.000
     - passes at 4.000 from both parities, with every stream at 4.0 and the three streams at 1.000
   * - finding 11
     - A read goes out as entry 0 of generation 1 with slow DRAM.
       A core reset follows, and a register reset ends before the core has its first copy.
       The register side's generation was cleared, so the next generation was 1 again, and the late ``mrd`` beats of the old read filled a new line with an OK response.
     - The generation lives in the core and advances at the first copy after every core reset.
       It restarts at 1 only when a register reset meets a core reset, and the channel controller must then hold no read outstanding.
     - ``+test=core_reset`` (a register reset after the second or third ``csr_clk`` edge that follows the end of a core reset, one of them ending before the first copy, and a register reset before a core reset, each with the old reads returned after new reads took their entries)
     - fails with ``mrq_id`` 0x20 reused while the read of that id is outstanding, in the round whose register reset ended before the first copy, and passes the register reset before a core reset
     - passes, and the late beats are dropped and counted while the new lines are answered with their own data
   * - finding 11, resets that meet
     - Resets of both domains together while reads of generation 1 are outstanding, with their beats returned after the resets.
     - No register can keep a count through resets of both domains and still be known after power-on, so resets that meet restart the generation at 1 and the channel controller must hold no read outstanding.
     - ``+test=meeting_resets`` outside the twelve runs, and ``+test=core_reset`` for the form that the rule allows, in which the DRAM model discards its reads
     - fails the finding's form with old data answered OK, and passes the allowed form with generation 1
     - the same, because the interface forbids the finding's form
   * - point 1
     - Is a beat accepted at the edge at which the core takes a FLUSH command performed before the flush?
     - It counts as accepted before the flush and is answered before the flush writes anything back.
     - ``+test=evict`` (a FLUSH write into a steady hit stream in four rounds, the last beat accepted at the edge at which ``req_ready`` fell, and no ``mwr`` beat while a beat is unanswered)
     - passes
     - passes
   * - point 2
     - A FLUSH write acknowledged after the core's flush has ended, while ``BUSY`` still reads 1.
     - The core decides at the edge at which it takes the command.
       During a flush the write has no effect, and after it a new flush starts.
     - ``+test=evict`` (a second write in 20 rounds near the end of a flush)
     - passes with 15 new flushes, 7 of them written while ``BUSY`` read 1, and 5 writes without effect, 4 of them acknowledged after the end
     - passes with the same counts
   * - point 3
     - An eviction write-back held by ``mwr_ready`` low when a flush starts.
     - The flush waits for it, and ends only when every ``mwr`` beat, its own and the eviction's, has been accepted.
     - ``+test=evict`` (the miss answered, or still waiting for read data, when the flush starts)
     - passes
     - passes
   * - point 4
     - ``csr_req`` held high through a register reset.
     - The access is taken again after the reset and acknowledged once.
       An access cut after it had acted is performed twice, which changes no register.
     - ``+test=csr_reset`` (writes, reads, a counter read and FLUSH writes, cut during the access or after ``csr_ack`` rose)
     - passes with one flush for each held FLUSH write
     - passes with one flush for each held FLUSH write
   * - point 5
     - Resets of both domains together.
     - Every rule of both resets holds, the generation restarts at 1 and ``req_ready`` rises after the first copy.
       Through the synchronizers, a pin asserted before the second ``csr_clk`` edge after the other pin rose also meets it.
     - ``+test=core_reset`` (four rounds with a flush in its drain or a cut request, the register pin released first or up to four ``csr_clk`` periods after the core pin), and ``+test=meeting_resets +window`` for a register reset one edge after the core pin rose with the reads kept
     - passes, and the window case fails
     - passes, and the window case fails with ``mrq_id`` 0x20 reused, which the rule allows

Each new check was also seen to fail on a changed copy of the RTL.
A flush that skips its drain fails point 1, a command remembered through a running flush or ignored for 64 cycles after one fails point 2, and a flush that ends before the last write-back's beats have been accepted fails point 3.
An access that starts only on a rising ``csr_req`` fails point 4, and a register block that never restarts the generation fails point 5.

Review of the release 1.1 plan
------------------------------

Release 1.1 swaps LVT cells for their RVT twins on the routed database to recover leakage, with the wires frozen.
Five findings against that plan were shown at the boundaries between the new stage and the rest of the flow, and the stage was written with their fixes.
The runs named below are recorded in runs/leakage-1.1.rst.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - finding
     - failing case
     - fix
     - covered by
   * - 12
     - A stage beside make's chain never reaches the GDS, one that rewrites ``13_eco.odb`` destroys the frozen start, and one that edits the final database leaves the DEF and the GDS with LVT masters.
       Make judges the cache by dates, so a 1.0 checkout in a 1.1 build folder keeps 1.1's results; a tag made in a session does not reach the shared repository.
     - The stage writes ``14_leakage.odb``, which the finish stage reads; nothing writes ``13_eco.odb`` after the ECO stage.
       The README's table of releases names the commit that builds each release, which builds in an empty folder.
     - the leakage stage in the log of the release build's ``make signoff``, between the ECO database and the finish stage, which read ``14_leakage.odb`` (the sign-off run found 16,599 cells resized against ``13_eco.odb``), and the release table in the README
   * - 13
     - Extraction in the stage's session rewrites the wires before the database is written (24,653 V1 enclosure markers in closing pass 2), and one SPEF read for both corners left FF hold a few ps off.
     - The stage reads ``eco/eco.spef``, a target of the ECO stage's rule, with ``read_spef -corner`` for slow, typical and fast, and runs no extraction.
     - ``[frozen]`` in the sign-off run of the release build passed 24 of 24 items, with 0 changes on each of ``M1`` to ``M9`` and ``V1`` to ``V8``, and 0 nets rerouted
   * - 14
     - At SS an RVT output transition is about a fifth slower at the same load; a swap judged on setup alone would break the transition limit on high-fanout nets with much slack, such as the ``scan_en`` tree.
     - Every batch of swaps is checked for transition and load at SS, TT and FF in ``func``, and at the end in ``shift`` too, against the kit's limits with the transition bound 10 ps tighter (310 ps); start violators (output ports under the constraints' 5 fF load) may not get worse.
     - the stage's worst transition at each corner and mode, at the start and at the end (unchanged, at the port ``scan_out[4]``, which the stage may not make worse), and the sign-off run's electrical check, passed with the worst transition at 301.6 ps at SS against 320 ps (293.7 ps in 1.0)
   * - 15
     - The clock tree stage places eleven macro clock buffers itself; an exclusion by the tree builder's names misses them, and as RVT they would take the worst hold paths into the data macros below zero.
     - The clock network is traced from ``clk`` and ``csr_clk`` through every cell that is neither a register nor a macro, so it needs no names; the stage stops (FLW-1504, FLW-1505) if any of its cells changes master.
     - ``make check-swaps``, which runs the stage's guard (``swap_faults``) on the written database, seen failing on a copy with one macro clock buffer swapped (fault ``swapped_macro_clock_buffer`` in the sign-off run: it exited with 2 and printed ``FAIL: clock network cell macro_clock_buffer_...``), and FF hold in both modes, +2.14 ps before and after in the stage and in the sign-off run
   * - 16
     - Floors taken from 1.0's figures could block the release on a figure that a clean rebuild does not repeat.
     - Every floor is taken by the stage from its start database in the same build: each endpoint's setup at SS at or above the smaller of its start slack and 25 ps, hold at every corner at or above the start's worst, and the worst setup at SS and hold at FF in both modes at or above the start's.
     - the start's figures beside the final ones in the run record: setup at SS +5.28 and +5.76 ps in ``func``, 832.27 and 832.89 ps in ``shift``, hold at FF +2.14 ps in both

Review of the release 1.2 plan
------------------------------

Release 1.2 lets a register write clear an event counter, made as a functional ECO on the routed database of release 1.1 with only the patch's nets routed again, and mends the drive of the ``scan_out`` ports.
Five findings against that plan were shown between the new function, the ECO flow and the rest of the project, and the ECO was written with their fixes.
The runs named below are recorded in runs/eco-1.2.rst; release 1.2 is released but not signed off, because the ECO's own timing floors are missed (README, Status).

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - finding
     - failing case
     - fix
     - covered by
   * - 17
     - The incremental global route with a whole-die detailed route routed every net again beside the kept wires in the second closing pass (2,746,404 markers at 39.7 GB after 36 minutes, then a crash), and the router moves neighbouring wires whatever FIXED or ``dont_touch`` say, so ``[frozen]`` on M1 to M9 could never pass.
     - The patch's nets are routed in a session of their own from the patched DEF, in which every other net is special with its shapes as special wires (``eco/route_nets.tcl``), and their wiring is written back into the patched database by the wire encoder (``eco/splice_nets.tcl``). No whole-die router runs in the ECO.
     - the route log of the release run, which names the 768 patch nets and no other, with 83,966 nets held; ``[frozen]`` of ``signoff/amu_eco.toml`` in that run's ``--record`` run, with only the patch's nets and cells excepted, passed on ports, placement, pins, pin order, outline and the wires and vias of M1 to M9 (23 of 23 items)
   * - 18
     - 1.1's layout to ``14_leakage.odb``, its own finish and sign-off, and the ECO with its finish and sign-off do not fit in one session, and a run started before the ECO works reads a checkout without it.
     - ``make signoff`` builds 1.1's layout only to ``14_leakage.odb`` and signs off the ECO; 1.1's finish and sign-off are ``make signoff-base``. The ECO was developed on a build stopped at ``make leakage``, and the release run is a clean ``make signoff`` started first in a later session, by the rule that the README gives.
     - the release run's record: one ``make signoff`` from a clean clone of 8bfee28 with an empty build folder, 13:25 to 19:57 (6 h 31 min), which reached ``14_leakage.odb`` byte for byte 1.1's in 3 h 29 min (runs/eco-1.2.rst, section Release runs)
   * - 19
     - The flow's work folder is fixed and the synthesis rebuilds by dates, so a patched synthesis run first or beside would overwrite 1.1's netlist, and the own checks would read 1.1's chain order, views, constraints and parasitics.
     - The ECO's synthesis runs the flow's own script and settings in ``build/eco/orfs``, after 1.1's synthesis; the own checks of the ECO run with ``make eco-checks`` in ``build/eco/checks`` on its final database, chain order, netlist, views, constraints and parasitics.
     - the release run's two netlists: 1.1's synthesis at its released 74,651 cells, and the ECO's at 74,788 cells, whose registers and functions differ from 1.1's only in ``u_csr`` (``build/eco/reports/patch_cones.rpt``)
   * - 20
     - A clear sent as a toggle, as the snapshot is, would be raised again by a register-domain reset that returns the toggle to 0, and with the counter select unreset it would clear the last counter cleared, with no access in progress.
     - The clear crosses as a request level that falls with its answer, as the flush command does, so a reset of one side alone raises no clear.
     - the bench's ``csr`` run, which holds the counter-clear cases: one clear, then a register-domain reset alone, then all four counters read unchanged; a hand mutant that sends the clear as a toggle fails it
   * - 21
     - ``scan_out[4]`` is driven by a BUFx2 at the last flop of chain 4 over a 272 um wire, and 436 ps of its transition at SS is mostly the wire's; a buffer beside the pin takes away only the 5 fF port load and leaves its own input at 340 to 355 ps.
     - Repeaters are planned on the measured route of each port over 320 ps (``eco/port_repeaters.tcl``): the route is split where a repeater sits, and the plan is accepted only when the port and each new input pin meet 320 ps at SS, TT and FF.
     - the port transition report of the start (``make eco-port-report``: ``scan_out[4]`` 436.2 ps, ``scan_out[14]`` 402.3 ps and ``scan_out[5]`` 378.9 ps at SS), and ``make check-port-drive`` on the release run's final database: ``scan_out[4]`` 306.8, 281.7 and 269.6 ps at SS, TT and FF, ``scan_out[14]`` 179.1 ps and ``scan_out[5]`` 197.7 ps at SS, the repeaters' input pins at 187.9 ps at most, and no output port over 320 ps
