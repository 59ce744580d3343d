Four-state simulation of the synthesized netlist
================================================

After the clock gate enables were registered, the request store's append buffer gate was given the same treatment: its enable became ``buffer_room && buffer_tail == slot``, from registers alone, in place of ``alloc_enable && buffer_tail == slot``.
The bench passed on the RTL and mutants stayed at their bars, but the four-state reset simulation of the synthesized netlist (``make check-fourstate``, Icarus with the kit's cell models) never advanced.
After 13 minutes ``vvp`` was still at time zero with an empty log, against 11 s for the netlist synthesized a few minutes earlier without that change.
The cause was not found in the time available.

The enable was restored, and the check passes again on a fresh synthesis (74,036 cells).
The deep enable of this gate therefore stays, and its setup after the clock tree is still to be judged.

.. list-table::
   :header-rows: 1

   * - gate enable
     - RTL bench
     - four-state, RTL
     - four-state, synthesized netlist
   * - ``buffer_room && buffer_tail == slot``
     - 12 of 12 pass
     - pass
     - no progress after 13 minutes, stopped
   * - ``alloc_enable && buffer_tail == slot``
     - 12 of 12 pass
     - pass
     - pass in 11 s
