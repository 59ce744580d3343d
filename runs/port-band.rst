Port registers in the south band
================================

The placement picture of the first full pass showed the east fifth of the core and its south-east corner empty, although the ``mwr_`` pins lie there and the plan puts the port registers in a band along the south edge.
``scripts/port_distance.tcl`` follows each south-edge pin through its port buffer and inverters to the register behind it and measures the Manhattan distance from the pin to the register.
On a global placement of the current floorplan without any hold on the registers (a run on the RTL before the review fixes, stopped after global placement), the registers of the output interfaces sat 72 to 80 um from their pins on average:

.. list-table::
   :header-rows: 1

   * - interface
     - registers
     - mean (um)
     - max (um)
     - over 20 um
   * - ``req``
     - 344
     - 9.5
     - 34.8
     - 61
   * - ``rsp``
     - 271
     - 71.6
     - 120.1
     - 270
   * - ``mrq``
     - 42
     - 28.3
     - 47.2
     - 42
   * - ``mwr``
     - 292
     - 79.7
     - 123.6
     - 292
   * - ``mrd``
     - 265
     - 16.4
     - 86.5
     - 89

The global placement stage now packs these 1,213 registers, in pin order, into the 16 rows along the south edge, each at the site that leaves it closest to its pin around the taps, and holds them there while the rest is placed.
They are released afterwards, so that repair can size them and the legalizer can move them by a few sites.
In the closing pass every register is within 3.2 um of its pin after detailed placement and within 3.4 um after the global-route repair, and ``check-flow`` now fails when one is more than 20 um away (seen on a damaged placement with the ``mwr_last`` register moved 60 um north).

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS / TNS at SS (ps)
     - clock tree WNS (ps)
     - global route WNS (ps)
     - wire length (um)
   * - placement 5 (no band, earlier RTL)
     - -14.8 / -37.3
     - +20.6
     - +18.1
     - 784,819
   * - closing pass (band)
     - -10.1 / -13.0
     - +6.4
     - +13.4
     - 801,181

The band costs 2% of wire, because the long wires now run inside the block from the logic to the registers instead of from the registers to the pins.
The setup margin after the clock tree and global route is smaller than in placement 5, and its worst paths are the scheduler's write stage into the far data columns, not port paths.
