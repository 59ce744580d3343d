Release 1.3: core reset boundary
================================

Two defects of the RTL as delivered in release 1.2 (``rtl/`` with the counter clear patch applied) were mended, and the block was laid out again from the RTL.
A functional ECO on 1.2's routed database was not taken, because its own close stage had not held the ``shift`` timing floor that such an ECO is judged by (run record eco-1.2), and a new layout needs no floor of that kind.
The counter clear moved from ``eco/rtl.patch`` into ``rtl/amu_csr.sv`` (commit cb6223a), and the ECO scripts stay in ``eco/``, outside the build; they run at commit 6760a94.

Ports reopened before the units had cleared
-------------------------------------------

``req_ready``, ``rsp_valid``, ``mrq_valid`` and ``mwr_valid`` were gated with ``core_reset_sync``, while the units clear through the two tree stages ``core_reset_tree`` and ``rst_*``.
After a pulse that holds no rising ``clk`` edge the synchronizer output rises at the second edge after the release, one edge before ``rst_resp`` and ``rst_dram`` have cleared the valid registers, so the beats waiting before the reset were valid for one cycle.
The bench's new case (``tests/bench/core_reset_pulse.patch``, folded into the ``core_reset`` run) holds a response, an ``mrq`` and the first ``mwr`` beat of a dirty victim with their readies low, and drops ``rst_n`` 326 ps before a ``clk`` edge for 266 ps, then 10 ps, 1.2 ns, and 1.2 ns across a ``csr_clk`` edge.
On the RTL before the mend it failed::

   BENCH FAIL core reset pulse of 266 ps, between edges 2 and 3 after the release, rsp_valid high for host 5 tag 43,
   mrq_valid high for line 000002710 id 20, mwr_valid high for line 000002610 half 0 last 0 (cycle 13507)

The ports and the ``port_open`` inputs of ``amu_resp`` and ``amu_dram`` are now gated with ``core_reset_sync && rst_resp && rst_dram``.
With the mend every pulse printed ``ports quiet, req_ready 58 cycles after the release`` (59 for the pulse across a ``csr_clk`` edge), which is 7.3 ``csr_clk`` periods, within the eight of Interface, section Resets.
The case needed one change to the bench's own bookkeeping: ``core_reset_assert()`` clears the held-response flag, which no edge inside such a pulse clears.

The register side sampled the asynchronous assertion in several flip-flops
---------------------------------------------------------------------------

``amu_csr`` used the output of ``u_core_reset_csr_sync``, a reset synchronizer cleared asynchronously by ``rst_n``, directly in the next-state logic of the access state, ``flush_request``, ``clear_request``, ``snapshot_toggle``, ``csr_rdata`` and ``generation_restart``, and the core half read ``core_reset_sync`` in the condition of ``cfg_generation``.
Three structures were run on the bench:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - structure
     - bench
   * - the reset synchronizer's output through a two-flop synchronizer in ``amu_csr``
     - ``core_reset`` failed: ``mrq id 20 reused while a read of that id is outstanding``. The register side then sees the end of a core reset four ``csr_clk`` edges after the pin, so a register reset started two edges after it counts as meeting the core reset and restarts the generation, against the two edges of Interface, section Resets.
   * - the whole core half of ``amu_csr`` on a tree stage (``rst_csr``)
     - ``core_reset`` failed: ``no register reset ended before the first copy after a core reset (cycle 7288)``. ``cfg_valid`` then clears two edges later, the register side launches one copy more or fewer during the resets, and the copy toggle that a register reset returns to 0 reaches the core as a copy in all four rounds of the bench's late-copy case.
   * - ``rst_n`` through a plain two-flop synchronizer (``u_csr.u_core_reset_to_csr``), and the generation moved from ``rst_csr`` and a registered ``cfg_valid``
     - all twelve runs pass, figures unchanged

The third was taken.
The register side no longer catches a core reset pulse that holds no rising ``csr_clk`` edge, which needs no action there: the core's answers to the copy, snapshot, flush and clear handshakes are registers that the core reset leaves alone, and ``cfg_valid`` clears in the core and starts a copy.
``STATUS.CORE_RESET`` now lags the pin by two ``csr_clk`` edges, and after such a pulse ``COPY_PENDING`` rises up to three periods after it, which Interface, section Resets, states.

A zero-delay simulation takes an asynchronous assertion at one edge in every flip-flop, so the unit test (``tests/csr/amu_csr_tb.sv``, case ``core_reset_at_start_edge``) drops ``rst_n`` 3 ps before a ``csr_clk`` edge in ``FLUSH_START``, ``CLEAR_START`` and ``SNAPSHOT_START`` and forces the one flip-flop that decides apart from the state register to the value it takes for a running core (``flush_request`` and ``clear_request`` to 1, ``csr_rdata`` kept), 3 ps after the edge and released half a period later.
With the mend that is the value the flip-flop takes anyway.
Before the mend it was run through a wrapper that puts the old reset synchronizer in front of the old ``amu_csr`` (not committed)::

   1910 passed, 21 failed
   FAIL FLUSH write after one cut at FLUSH_START acknowledged
   FAIL CONTROL write after a FLUSH write cut at FLUSH_START acknowledged
   FAIL counter write after one cut at CLEAR_START acknowledged        (part alone)
   FAIL counter read cut at SNAPSHOT_START: read 0x00000004, expected 0x00000000   (part alone)

In the whole run the hang of the first part masks the other two, so each was also run alone, as marked.
The test's monitors follow the new timing: the generation moves exactly two ``clk`` edges after ``cfg_valid`` rises, ``STATUS`` is polled from three ``csr_clk`` periods after a reset, and ``FLUSH`` is read one period into a reset.
With the mend: ``1931 passed, 0 failed``.
The check "FLUSH reads 0 at once in a core reset" can not tell the ``core_running`` term of ``BUSY`` from the flush engine's own reset, which clears it at the same edge, so a mutant without that term would pass it.

Crossings
---------

The ``reset`` entry of ``signoff/amu.toml`` is narrowed to the two reset synchronizers, and ``rst_n`` into the register domain has an entry of its own that names ``u_csr.u_core_reset_to_csr.stage1``.
``signoff run --only crossings`` with that configuration, on floorplan databases of both RTLs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - result
   * - before the mend (commit cb6223a)
     - FAIL, 10 of 13 items: ``5 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset_csr_sync.stage1 (csr_clk), u_csr.copy_restart (csr_clk) to u_csr.cfg_generation[2] (clk)``
   * - with the mend (commit f366505)
     - PASS, 13 of 13 items

``flow/scan_chains.tcl`` also keeps a flip-flop fed from a reset pin off the chains with its second stage, since the new synchronizer's first stage would otherwise lie on a chain.

Function
--------

``make ci-function`` (``signoff run --only lock,design,bench,mutants,coverage`` on the patched bench copy): every check passed, 29 of 30 mutants and 20 of 20 in control logic caught (the survivor is the snapshot toggle's inversion, as in earlier draws), 99.4% of lines and 99.0% of branches covered.
``make sim``: hit latency 8, scalar 1.000, hot line 4.000, reductions 4.000, random way 0.780, stride two 1.000, eviction stream 1.000, every run BENCH PASS.
``make rebank``: 7,402, 2,956 and 1,491 beats equal; ``make check-fourstate-rtl``, ``make lane-test``, ``make csr-test`` and ``make check-lanes`` passed.

Development layout
------------------

A clone of commit 4e57842 ran ``make gds views`` (8 threads, 12 for the router) from 19:20 to 20:52, taking the scan chain change of f366505 before its chain stage.
Synthesis gave 75,003 cells (19,187.5 um2), 12 synchronizers were left out of the chains, and the detailed route ended with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage, extracted from detailed route on
     - setup SS ``func``
     - hold FF ``func``
     - hold FF ``shift``
   * - global route (placement parasitics)
     - +3.6 ps
     - +9.9 ps
     - \-
   * - ECO stage (no cell added, no marker)
     - +16.1 ps
     - +3.1 ps
     - +3.1 ps
   * - leakage stage, final (17,008 of 21,108 swapped)
     - +16.23 ps
     - +3.27 ps
     - +3.27 ps

The worst transition is 397.7 ps at ``scan_out[4]`` at SS, which the sign-off command's electrical check does not judge: the new layout has no repeaters on the ``scan_out`` ports, which release 1.2 added by its ECO.

The development build's ``make signoff-run`` without ``--record`` (6 jobs) passed 30 checks, ``faults`` 7 of 7 among them, and failed only ``record``: ``excepted_endpoints: 472, recorded as 208``, the crossings of the counter clear, which release 1.1's figures did not have (release 1.2 recorded 480).

Release run
-----------

One ``make signoff`` from a clean clone of a828222 with an empty build folder:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - start
     - end
     - what happened
   * - 20:36:34
     - 21:18:01
     - synthesis to global route; the detailed route was killed by the kernel for memory (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:30521964kB``), while the development build's sign-off run beside it held the rest of the 47 GB, so ``make`` exited 2
   * - 21:27:46
     - 23:03:33
     - ``make signoff`` again in the same folder, nothing else of size beside it, from the detailed route on; exit 0

The global-route database and the leakage stage's database are byte for byte those of the development build, and every figure of the sign-off run equals the development build's.
``signoff run signoff/amu.toml --record``::

   SIGNOFF PASS amu: 30 passed; not applicable: lock, antenna, levels, record

The own checks (``make checks``) passed: four-state on the RTL, the synthesized and the final netlist, SLVT 0.00%, scan shift of 17 chains and 16,012 flip-flops in 1,061 cycles, clock arrivals, rebank on the final netlist (7,402, 2,956 and 1,491 beats equal), hand-off constraints (2,690 and 2,691 figures agree), views (outputs within 0.9 ps of flat timing, the model optimistic by 0.20 to 0.88 ps; inputs 3.5 to 17.6 ps pessimistic) and the threshold swaps (17,008 swaps and no other change).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.3
   * - setup at SS, ``func``
     - +5.76 ps
     - +16.2 ps
   * - hold at FF
     - +2.14 ps
     - +3.3 ps
   * - ``clk`` register arrivals at SS, without derate
     - 314.5 to 406.6 ps, mean 372.5
     - 321.8 to 408.8 ps, mean 380.5
   * - port skew at SS
     - 22.7 ps
     - 33.9 ps
   * - static drop, VDD / VSS
     - 1.04% / 1.77%
     - 1.04% / 1.82%
   * - workload power at TT
     - 68.9 mW
     - 69.0 mW
   * - wire
     - 650,276 um
     - 654,120 um

Not run
-------

The port transitions come from ``eco/port_report.tcl`` run by hand on the development build (two ``scan_out`` ports over 320 ps at SS, as in release 1.1); no make target of release 1.3 checks them, and the flow places no repeaters.
``make leakage-report`` was not run on release 1.3.
``make model`` was not run; the Murphi models leave the register side's synchronizer out (model README).

``signoff run signoff/amu.toml --release`` on the release build, with its own output folder, from 23:15 to 23:47::

   SIGNOFF PASS amu: 31 passed; not applicable: lock, antenna, levels

``.ci/run`` on a clean clone of 2f08739 with an empty HOME, beside that run: 9 passed, 0 failed in 758 s.
