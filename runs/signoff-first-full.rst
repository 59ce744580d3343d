First full sign-off run
=======================

Placement 5 (RTL with the flush, the first-beat flag and the fill way alternation) was taken through detailed route, fill, extraction and GDS with ``make gds``, and ``make signoff-run SIGNOFF_JOBS=12`` then ran every check of ``signoff run signoff/amu.toml`` on it in both modes at SS, TT and FF, in 36 minutes.
The verdict was SIGNOFF FAIL, with 25 checks passed and four failed.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 476 s
           fail hold/func/FF: -0.000956 ns (at least 0), scan_in[2] to u_line_table.g_entry[17].addr[18]$_DFF_P_/SI; 1 of 33096 endpoints miss, by 0.000956 ns in all
           fail hold/shift/FF: -0.000956 ns (at least 0), scan_in[2] to u_line_table.g_entry[17].addr[18]$_DFF_P_/SI; 1 of 33096 endpoints miss, by 0.000956 ns in all
   FAIL  drc          3 of 4 items passed, 873 s
           fail rule/M7.W.2: 19 of 'Max. horizontal width of M7 : 640nm' at (165.55, 99.50) in amu, (165.55, 103.34) in amu, (165.55, 104.11) in amu and 16 more; stock blocks have none
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   FAIL  routing      5 of 6 items passed, 1746 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_req_store.u_fields and store_data[0] at 49.324 94.680 um
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for amu: run once with --record, and commit it
   SIGNOFF FAIL amu (not signed off): 25 passed; failed: routing, drc, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The hold miss is one scan input path at FF.
The flow repairs hold with global route parasitics to a margin of 10 ps, and this path came out 1 ps short once extracted.
A delay cell on that net, as an ECO on the routed database, is the fix.
The DRC markers lie at the foot of the data macros, where the macro grid joins the macros' M4 supply pins to the 1.6 um M9 straps through stacks as wide as the strap.
Their M7 pads are 1.6 um wide across the M7 direction, against a limit of 640 nm.
The rail stacks were already cut to two columns for the router (``detail-route-grid-stacks.rst``), and the macro stacks need the same limit.
The routing marker is the only one the router left after 64 iterations, a spacing on M4 at a pin of the request store's field macro.
The record check fails because ``runs/signoff.csv`` did not exist yet.

Everything else passed, among it LVS (by trace of the GDS's metal to the cells' pins, since the kit has no LVS deck), equivalence and the proof against the RTL, the gate-level bench on the synthesized and the final netlist, crossings, clocks, electrical limits, the port budgets and the IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +21.9 / +297.0 / +407.2 ps
   * - hold slack, func SS / TT / FF
     - +8.6 / +3.6 / -1.0 ps
   * - clock latency at SS, skew, port skew
     - 363 ps, 74 ps, 36 ps
   * - clock slew
     - 39 ps
   * - power on the workload (TT), of which macros
     - 74.0 mW, 42.3 mW
   * - static IR drop, VDD / VSS
     - 1.71% / 1.33% (limit 2%)
   * - placed cells, utilization
     - 81,629, 55.3%
   * - signal wire, vias
     - 629,983 um, 869,513
   * - router markers
     - 1

The macro power and therefore the IR drop rest on the specification's macro figures and the macros' typical-only views, so they are estimates.
The hand-off views were built after the run with ``make views``.

A second run on the same database, ``signoff run signoff/amu.toml --only bench,size,placement,slack,power,goals --record``, then wrote 15 figures to ``runs/signoff.csv`` (setup slack 0.021854 ns, hold slack -0.000956 ns, power 73.98 mW, cell area 12,578 um2 and the bench figures), so that the next full run can compare them.
