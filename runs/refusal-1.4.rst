Release 1.4: refusal counters at a core reset
=============================================

One defect of the RTL of release 1.3 was mended, and the block was laid out again from the RTL, as release 1.3 was.
A functional ECO on 1.3's routed database was not taken, because the project's only functional ECO, release 1.2's, held its own timing floors only in part and was not signed off (run record eco-1.2), and a new layout of three added gates is judged by the sign-off limits alone.

Cause
-----

The four event counters in ``amu_csr`` are cleared by ``core_reset_sync``, the output of the core reset synchronizer, while ``amu_ingress`` is cleared by ``rst_ingress``, two register stages further down the reset tree.
After a core reset pulse that holds no rising ``clk`` edge, ``core_reset_sync`` is low at the first two edges after the pulse (E1 and E2) and ``rst_ingress`` at the third and fourth (E3 and E4).
A beat refused at the edge before the pulse (E0) reached the refusal stage I2 after E2, so ``count_retry``, ``count_error`` or ``count_disabled`` was high at E3.
The counters, out of reset by then, counted it, and the ingress reset at the same edge discarded the beat, which was never answered.
A pulse that holds a ``clk`` edge keeps ``core_reset_sync`` low at E3, so the bench's longer core resets did not show it.
The drop event was already gated with ``rst_dram`` at the ``amu_csr`` instance; the three refusal events were not.

Mend
----

``count_retry``, ``count_error`` and ``count_disabled`` are gated with ``rst_ingress`` at the ``amu_csr`` instance in ``rtl/amu.sv`` (commit 12dfe6e), as ``count_drop`` is with ``rst_dram``.
An event at an edge where the tree resets its unit belongs to a beat that the unit discards at that edge, and is not counted.

Other state cleared by the synchronizer output was read for the same fault in ``rtl/amu.sv`` and ``rtl/amu_csr.sv``.
``core_reset_sync`` clears only ``cfg_valid`` and the four counters in ``amu_csr``, and gates the ports and ``mrd_valid`` in ``amu``.
``cfg_valid`` takes its event, a configuration copy, from the synchronizer ``u_sync_to_core`` and not from a unit on the tree, and the port gates and ``mrd_port_valid`` take no event from the units, so none of them needed a change.

Test
----

``tests/bench/refusal_pulse.patch`` adds ``refusal_pulse_case`` to the ``core_reset`` run, and a ``refusal_pulse`` test of its own.
It takes one beat that is refused as ERROR (``req_op`` 9), one as DISABLED (``ENABLE`` at 0) and one as RETRY (``CHAIN_LIMIT`` at 0, one earlier fetch-add of the line waiting for its fill with ``mrq_ready`` low), each at a ``clk`` edge, and drops ``rst_n`` after that edge for 1,200, 263 and 10 ps, released before the next edge.
With no beat offered, it reads the matching counter once ``req_ready`` has risen, which must read 0, and at the end reads all four counters against the bench's own counts.
On the RTL of release 1.3::

   BENCH FAIL ERROR beat taken at the clk edge before a core reset pulse of 1200 ps, read once req_ready rose:
   register 05 reads 00000001, expected 00000000 (cycle 192)

The first failure ends a run, so the other two kinds were run on copies of the RTL with part of the mend, not committed: with only the ERROR event gated the DISABLED case failed (``register 06 reads 00000001``), and with ERROR and DISABLED gated the RETRY case failed (``register 04 reads 00000001``).
With the whole mend the test passes.

Function
--------

``.ci/run`` on a clean clone of 12dfe6e with an empty HOME, beside the release run: 9 passed, 0 failed, from 00:53 to 01:05.
Its ``signoff run --only lock,design,bench,mutants,coverage`` passed every check, with 29 of 30 mutants and 20 of 20 in control logic caught (the survivor is the snapshot toggle's inversion, as in earlier draws), 99.4% of lines and 99.0% of branches covered.
``make sim`` on the mended RTL: hit latency 8, scalar 1.000, hot line 4.000, reductions 4.000, random way 0.780, stride two 1.000, eviction stream 1.000, every run BENCH PASS.
The core reset pulses of release 1.3 still print ``ports quiet, req_ready 58 cycles after the release`` (59 across a ``csr_clk`` edge), 7.3 ``csr_clk`` periods, within the eight of Interface, section Resets.

Release run
-----------

One ``make signoff`` from a clean clone of 12dfe6e with ``build/`` an empty link, 8 threads and 12 for the router, with nothing of size beside it from the global route on, started at 00:53:38 and exited 0 at 03:00:16 (2 h 7 min).
No development build came first: the flow repeats exactly at a fixed thread count, and release 1.3's development and release builds gave the same databases byte for byte.
The detailed route ended with 0 violations, and the ECO stage found no marker and added or resized no cell; it swapped one flip-flop for its RVT twin, which lifted hold at FF from +1.4 to +3.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage, extracted from detailed route on
     - setup SS ``func``
     - hold FF ``func``
     - hold FF ``shift``
   * - global route (placement parasitics)
     - +9.1 ps
     - +10.0 ps
     - \-
   * - detailed route, before the ECO stage
     - +21.1 ps
     - +1.4 ps
     - +1.4 ps
   * - ECO stage
     - +21.1 ps
     - +3.9 ps
     - +3.9 ps
   * - leakage stage, final (16,683 of 20,947 swapped)
     - +21.56 ps
     - +3.86 ps
     - +3.86 ps

``signoff run signoff/amu.toml --record``::

   SIGNOFF PASS amu: 30 passed; not applicable: lock, antenna, levels, record

The own checks (``make checks``) passed: four-state on the RTL, the synthesized and the final netlist, SLVT 0.00%, scan shift of 17 chains and 16,012 flip-flops in 1,061 cycles, clock arrivals, rebank on the final netlist (7,402, 2,956 and 1,491 beats equal), hand-off constraints (2,690 and 2,691 figures agree), views (outputs within 0.9 ps of flat timing, inputs 3.4 to 12.0 ps pessimistic) and the threshold swaps (16,683 swaps and no other change).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, ``func``
     - +16.2 ps
     - +21.6 ps
   * - hold at FF
     - +3.3 ps
     - +3.9 ps
   * - cells from synthesis
     - 74,992
     - 74,746
   * - placed cells, final utilization
     - 83,275, 55.7%
     - 82,545, 55.6%
   * - ``clk`` register arrivals at SS, without derate
     - 321.8 to 408.8 ps, mean 380.5
     - 311.7 to 408.7 ps, mean 369.6
   * - port skew at SS
     - 33.9 ps
     - 21.8 ps
   * - static drop, VDD / VSS
     - 1.04% / 1.82%
     - 1.04% / 1.80%
   * - workload power at TT
     - 69.0 mW
     - 69.1 mW
   * - wire
     - 654,120 um
     - 648,086 um
   * - ``scan_out`` ports over 320 ps at SS
     - ``scan_out[4]`` 397.7 ps, ``scan_out[14]`` 363.9 ps
     - ``scan_out[14]`` 425.3 ps, ``scan_out[6]`` 385.5 ps

Synthesis gave 246 fewer cells than in release 1.3 for a mend of three AND terms, because the mapping moves with any change of its input, and the placement, chains and tree that followed differ from 1.3's throughout, so the two layouts are compared by figure only.
The ``scan_out`` transitions come from ``eco/port_report.tcl`` run by hand on the release build's final database and SPEF (``660 output ports, 2 over 320.0 ps``).
The chains are stitched in placement order, so with the new placement other chains end farthest from the west edge; the flow still places no repeater on these ports, and the sign-off command's electrical check does not judge ports.

``signoff run signoff/amu.toml --release`` on the release build, with its own output folder, from 03:02 to 03:28::

   SIGNOFF PASS amu: 31 passed; not applicable: lock, antenna, levels

``record`` passed 22 of 22 items against the figures that ``--record`` wrote into ``runs/signoff.csv``.

Not run
-------

``make leakage-report`` and ``make model`` were not run on release 1.4.
Sweeps of twelve pulse positions of each kind, and of a 2.5 ns ``clk``, were not run; the bench takes three pulse lengths of each kind at 1.25 ns.
