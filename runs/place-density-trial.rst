Placement density trial
=======================

The layout picture of placement 5 after the clock tree shows the standard cells packed into about 70% of the core at the global placer's target density of 0.6, with an empty band along the east edge.
Because most markers of the first detailed route iteration were end-of-line and recheck markers on M2 at the pins, a lower target density of 0.5 was tried to spread the cells, from the same grid and netlist, up to global route.

.. list-table::
   :header-rows: 1

   * - target density
     - placement WNS / TNS (ps)
     - clock tree WNS (ps)
     - global route wire length (um)
     - global route M2 / M3 usage
     - global route WNS before repair (ps)
   * - 0.6 (placement 5)
     - -14.8 / -37.3
     - +20.6
     - 784,819
     - 42.4% / 45.0%
     - -21.1
   * - 0.5
     - -13.2 / -51.4
     - +3.1
     - 827,376
     - 44.8% / 46.1%
     - -41.3

The spread placement gave 5% more wire, more M2 and M3 demand and 17 ps less setup margin after the clock tree, and the detailed route of placement 5 converged at 0.6 in the meantime (8 markers in its fifth iteration), so the density stays at 0.6.
The run was stopped during its global route repair and never detail-routed.
