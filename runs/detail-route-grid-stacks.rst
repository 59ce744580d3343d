Detailed route and the rail stacks
==================================

The detailed route of placement 4 (RTL of the first landing, global route with a flat 0.25 adjustment on M2 to M7) ran on 8 threads.
Its first iteration took 21 minutes at a peak of 31 GB and left 61,995 violations, and the second left 21,568 after another 25 minutes.
At that rate the router would have needed several hours, so it was stopped, and the first iteration was run again to read its table.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 61995.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    359      0    207      0      5      0     13      0
   EOL                  0   1504      0    753      0    115      0     84      0     63      0     25
   Metal Spacing      198    670      0   3158      0    182      0    427      0    389      0    115
   Recheck             32  13167      0   6988      0   1058      0    102      0     16      0      2
   Short                0   2728    116  18164     18    192     28    136      0     16      3     12
   eolKeepOut           0   9054      0   1143      0    465      0     81      0    196      0     10

Most of the violations are shorts on M3 and end-of-line and recheck markers on M2.
The grid joined every M2 rail to every M9 strap it crosses through a stack of 14 cuts a layer, as wide as the 1.6 um strap.
There are about 10,200 such stacks, and each leaves a 1.6 um pad on M3 to M8 at every rail.
On the vertical layers M3, M5 and M7 those pads close every track under the straps, which are 3.2 um of every 10.8 um, so 30% of the vertical capacity above the cells was gone while the global router, which counts capacity per tile, still placed wires across them.

The fix has two parts, both in the next run.
The rail stacks are limited to two cuts a layer (``add_pdn_connect -max_columns 2``), which leaves pads of 0.13 to 0.17 um, about four M3 tracks.
Two cuts per layer carry the rail current with a drop far below a millivolt, because each stack serves only a few micrometres of rail.
The global route capacity is lowered on M2 (0.5) and M3 (0.4), where the violations were, and raised on M5 to M7 (0.15), which carried 3 to 22% of the demand.

.. list-table::
   :header-rows: 1

   * - global route, placement 4
     - M2 usage
     - M3 usage
     - M4 usage
     - M5 usage
     - M6 usage
     - M7 usage
   * - flat 0.25
     - 36.1%
     - 46.0%
     - 27.1%
     - 22.1%
     - 6.6%
     - 3.1%

The next run (placement 5, with the RTL of the second review, the two-cut stacks and the new adjustments) gave the first iteration below, on 8 threads in 25 minutes at a peak of 28 GB.
The M3 shorts fell from 18,164 to 676 and the total from 61,995 to 24,427.
What is left sits mostly on M2, as end-of-line keep-out and recheck markers at the pins, which points at the cell density rather than the grid.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24427.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    171      0    180      0      6      0      2      0
   EOL                  0   1044      0    131      0     60      0     10      0      0      0      0
   Metal Spacing      233    536      0    493      0    205      0    101      0    109      0      0
   Recheck             29   5931      0   3232      0    624      0    105      0      5      0      0
   Short                0   1740     81    676      6    158     11     68      4      5      1      1
   eolKeepOut           0   7656      0    517      0    251      0     42      0      0      0      3

.. list-table::
   :header-rows: 1

   * - detailed route
     - first iteration
     - M3 shorts
     - M2 markers
     - global route M2 / M3 usage
   * - placement 4, 14-cut stacks, flat 0.25
     - 61,995
     - 18,164
     - 27,123
     - 36.1% / 46.0%
   * - placement 5, two-cut stacks, 0.5 / 0.4 / 0.25 / 0.15
     - 24,427
     - 676
     - 16,907
     - 42.4% / 45.0%
