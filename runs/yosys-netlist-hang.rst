Bench on the RTL as Yosys reads it
==================================

The first mutant run could not start, because the bench failed on the RTL as Yosys reads it while it passed on the RTL in Verilator::

   with no mutant on, run test=workload of amu_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL 31 beats unanswered

Every one of the twelve runs failed the same way, with misses waiting for ever.
A clock gate race was suspected first, but the failure stayed with a clock gate model built from a falling-edge flip-flop.
Reading one module at a time through Yosys, with the others as RTL, isolated ``amu_dram``.
There the outstanding-read flags were set with an indexed part-select of a variable position (``outstanding[2*head_entry +: 2] <= 2'b11``), which the Yosys netlist wrote as a shift that never set the bits, so every ``mrd`` beat was dropped as having no outstanding read.

The flags are now written one bit at a time.
After the change all twelve runs pass on the Yosys netlist, and the mutant run starts.
The same construct would have reached the synthesized netlist, so gate-level simulation would have failed in the same way.

.. list-table::
   :header-rows: 1

   * - run
     - RTL in Verilator
     - RTL as Yosys reads it
   * - before
     - 12 of 12 pass
     - 0 of 12 pass
   * - after
     - 12 of 12 pass
     - 12 of 12 pass
