First synthesis and the lane count
==================================

The first synthesis of the full RTL, with ``LANES`` at 8, ran in OpenROAD-flow-scripts on the ASAP7 platform copy at the WC corner, with LVT and RVT cells, an empty adder map and ``SYNTH_ARGS = -noabc`` (``make synth``, 3 min 17 s on 8 threads).

.. code-block:: text

   74146 cells (11 macros)
   15886 DFFHQNx1_ASAP7_75t_L
      74 ICGx1_ASAP7_75t_R
   Chip area for module '\amu': 19051 (9960 um2 of cells without the macros)

The plan estimated 50,000 instances, of which 12,000 flip-flops.
The eight lanes take about 20,000 cells (a lane alone synthesized to 2,528 cells), and the port registers, the issue window, the fill buffer and the pipeline rows hold most of the flip-flops.
``LANES`` stays at 8, because the row datapath and the bank schedule process one 256-bit row each cycle, which the scalar rate of one operation a cycle and the reduction rate of 4 bytes per lane per cycle both rest on.
A smaller value is kept only as an area trial and is not functional, so the count nearest 50,000 that the design can reach is the 8-lane one.
The estimate in the specification was corrected to about 75,000 instances before hold buffers, which stays under the locked ceiling of 100,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - first synthesis
   * - instances
     - 50,000
     - 74,146
   * - flip-flops
     - 12,000
     - 15,886
   * - cell area without macros
     - 7,800 um2 (hold buffers included)
     - 9,960 um2
   * - core at 52% and 2:1
     - 255 by 128 um
     - 278.6 by 139.3 um (from the area after the scan swap)
