Scan chains, clock tree and routing
===================================

The back-end stages (``flow/backend.mk``) ran first on placement 2 and then on placement 4.
Repair ran with the SS and FF libraries loaded together, setup at SS and hold at both corners, and hold again in shift mode.

Chains ordered by location alone put 9,057 of 15,857 links between flip-flops under different clock gates.
Those links are hold paths between branches of the tree, and at FF they gave -98 ns of hold TNS over 14,958 endpoints, mostly on scan inputs, which the functional mode times too.
The chains now follow each clock net in pieces of 100 flip-flops with a nearest-neighbour walk, which leaves 171 such links and 44 mm of scan wire, and the hold TNS before repair fell to -44.8 ns.
``scan_en`` had 15,961 loads on one buffer, which repair skipped because both modes hold it constant, and a global route trial then crashed (``GRT-0229 ... usage=65535``), so the chains stage buffers it before the case value is set.
The macros' clock pins each got a buffer beside the pin on the register tree, which moved their arrival to 433 to 463 ps at SS, among the flip-flops' 360 to 470 ps, with 38 ps of slew.

On the earlier placement the remaining setup misses after global route were four clock gate enables, which the RTL change of ``cts-gate-enables.rst`` removed.
Its detailed route ended the first iteration after 58 minutes with 60,575 violations (``DRT-0199``) at a peak of 29 GB, and was stopped there.

.. list-table::
   :header-rows: 1

   * - placement 4
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - overflow
   * - clock tree, before repair
     - -48.4 / -16,300
     - \-
     - \-
     - \-
   * - clock tree, after repair
     - -0.7 / -0.7
     - +19.7
     - +10.0
     - \-
   * - global route, before repair
     - -63.2 / -48,900
     - \-
     - \-
     - 0
   * - global route, after repair
     - -0.5 / -1.4
     - +21.0
     - +8.9
     - 0

The worst path left is the tag macro's read data into the ingress field register.
Detailed routing of placement 4, extraction, GDS, the hand-off views and the full sign-off run have not been run.
The kit has no GDS for the fakeram macros, so the GDS merge leaves those cells empty.
