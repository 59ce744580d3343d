Placement at the slow corner
============================

Placement was judged at SS with scan flops, 5% OCV (10% on the typical-only macros), 40 ps of setup uncertainty, ideal clocks and placement parasitics (``make place``).
The bound for this stage is -62 ps, 5% of the period.

The first placement of the complete RTL met it by a small margin, with the scheduler's pick into the address pins of the far data macro as the worst path::

   start u_sched.stage_x2[11]$_DFF_P_
   end   u_exec.g_bank[1].u_bank.g_column[3].u_macro/addr_in[5]
   21 gates and 5 buffers, arrival 1160 ps, required 1160 ps (macro setup 50 ps)
   worst slack max -0.34

The RTL then made the pick one-hot with a log-depth priority and registered the bank state from next-state values.
A synthesis without ``-noabc`` was tried on the same RTL, and lost: WNS -17.8 ps and TNS -171 ps, against -2.2 ps and -3.2 ps with ``-noabc``, so ``-noabc`` was kept.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells
     - cell area (um2)
     - utilization
   * - first placement
     - -0.3
     - -0.3
     - 74,146 and taps
     - 11,327
     - 52% at floorplan
   * - after the scheduler change
     - +0.6
     - 0
     - 71,659 and 4,915 taps
     - 11,146
     - 53%

Hold was not timed at this stage, and no SLVT cell was used.
The margin on the macro address path is small for the clock tree and the hold buffers still to come, as the clock tree run then showed.
