Pin channel without a strap
===========================

Placement 3, the first on the RTL with registered clock gate enables, stopped at the power grid check of the floorplan::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M9 at (215.158 um, ...)
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_515_8_Right_155/VDD at location (220.050um, 140.130um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rows in the pin channel between one facing pair of data macros reach the grid only through stacked vias from the M9 straps above them.
With the synthesized area of that RTL the outline grew slightly, the columns moved, and the nearest VDD strap overlapped that channel's rows by 44 nm, so no via fitted and its rails were left floating.

The data columns now repeat every 43.2 um, four M9 strap pitches, and the M9 straps are offset so that every pin channel has a VDD and a VSS strap over its rows.
The column pitch is therefore set by the grid rather than by the macro width alone.
Supplies are also connected again at the end of every stage, because buffers added after the grid had 13,104 supply pins left unconnected.

.. list-table::
   :header-rows: 1

   * - run
     - grid check
     - WNS (ps)
     - TNS (ps)
   * - placement 3
     - PSM-0069 on VDD
     - \-
     - \-
   * - placement 4
     - clean
     - +0.5
     - 0

M8 carries straps over the macro row only, because pdngen could not repair the channels with M8 straps across the core (PDN-0179); the rails reach M9 through stacked vias.
