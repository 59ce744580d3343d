Clock gate enables after the clock tree
=======================================

The first clock tree, built on the placement of the RTL of 01:30 with the tree on M5 wire estimates and before any timing repair, showed the worst setup paths of the block at the enables of clock gates, at SS with 5% OCV and 40 ps of uncertainty:

.. code-block:: text

   u_dram.g_slot[5].u_gate.u_icg/ENA    -147 ps
   u_ingress.g_skid[1].u_gate.u_icg/ENA -102 ps
   u_ingress.g_skid[0].u_gate.u_icg/ENA  -99 ps
   u_dram.g_slot[4].u_gate.u_icg/ENA     -98 ps
   u_ingress.u_i1_gate.u_icg/ENA         -66 ps
   u_ingress.u_i2_gate.u_icg/ENA         -61 ps

A gate sits at the top of its own subtree, so it is clocked 150 to 200 ps ahead of its flip-flops (gates at 214 to 372 ps, their flip-flops at 360 to 470 ps), and ``ICGx1`` needs 96 ps of setup at SS.
An enable therefore has about 250 ps less than a path between flip-flops.
The fill slot enable started at ``mrd_port_id`` and passed 15 gates (id decode, outstanding check, first free slot), which no repair could shorten enough.

The RTL was changed so that every gate enable comes from registers through a few gates: a fill slot loads whenever it is empty or draining, a skid slot whenever it is the tail, a window slot and a line table entry whenever they are free, and the request store buffer whenever it has room.
The I1 and I2 registers lost their gates and take a hold multiplexer.
Seventy-two gates remain.
The response streams of all twelve bench runs are equal before and after the change, on the RTL and on the netlist that Yosys reads.

The same change moved the scheduler's busy rows into a register and built the bank address with multiplexer trees beside the pick, which shortened the deepest path of ``amu_sched`` from 43 to 31 levels.
The clock tree on the new placement is the next run.
