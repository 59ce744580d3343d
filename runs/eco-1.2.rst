Release 1.2: counter clear as a functional ECO (development build)
==================================================================

The ECO of release 1.2 was developed on a build of the committed tree stopped at ``make leakage`` (clean clone of the repository at the start of the work, empty build folder, 19:17 to 21:27, 2 h 10 min on 8 threads and 12 for the detailed route).
Its ``14_leakage.odb`` is byte for byte the one of release 1.1's release build, and its synthesized netlist has 1.1's 74,651 cells.
The release run of 1.2, one clean ``make signoff``, has not been made; the figures below are from the development build and from ECO stages run by hand on it while they were written.

Synthesis of the patched RTL
----------------------------

``make eco-synth`` ran the flow's synthesis in ``build/eco/orfs`` and wrote 74,788 cells, in 4 minutes; a second run gave the same netlist byte for byte.
Comparing the two netlists by structure found 7,706 changed registers in every unit, because synthesis maps unchanged logic differently from run to run:

::

    u_dram.head_way: BUFx2 <- AO21x1 <- OAI21x1 (1.1)  against  BUFx2 <- AO21x1 <- AO21x1 (1.2)
    mwr_addr[0]: INVx1_ASAP7_75t_L (1.1)  against  INVx1_ASAP7_75t_R (1.2)

``eco/patch_cones.py`` therefore compares by function: every net of both netlists is simulated on the same 4,096 weighted random values of the registers, ports, macro outputs and clock gates, through the Liberty functions of the kit's cells.
By function, 90 registers changed and 10 are new, all in ``u_csr``, and none was removed.

Leaves matched on values alone were wrong.
The sign-off's equivalence check on the patched database (``signoff run --only equiv`` with a scratch configuration) failed twice:

::

    FAIL  equiv   5 of 6 items passed, 150 s
          fail registers: 9 of 16037 registers' next states differ from the synthesised netlist: u_csr.error_count[11], u_csr.retry_count[0], ...
    FAIL  equiv   5 of 6 items passed, 85 s
          fail registers: 6 of 16037 registers' next states differ ...

A second draw of random values found one of the leaf pairs differing on 2 of 4,096 patterns.
A net of the new netlist is now a leaf only where an old net with the same values and the same support is proved equal to it, by equal structure (buffers looked through, thresholds left out) or on every value of a support of at most 20 inputs.
The patch then has 622 cone cells and 569 leaf nets, and the equivalence check passed on the patched database before routing:

::

    PASS  equiv   6 of 6 items passed, 63 s

A first run before that also failed because the kept registers kept 1.1's names, which synthesis had changed with the polarity of their enable (``retry_count[10]$_SDFFE_PN0P_`` in 1.1, ``$_SDFFE_PP0P_`` in 1.2); 47 registers had no partner.
The 60 such registers are renamed in place to the new netlist's names, and ``[frozen]`` names their old names among the removed cells.

Patch stage
-----------

The stage adds 640 cells (622 cone cells, 10 registers, 3 port repeaters and the repair's buffers) and removes 304 cells of the old cones.
1,249 nets are routed again: 643 new nets and 606 start nets whose pins changed, of 84,766 nets (1.5%).
The resizer first stopped on a start net with dont_touch loads:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net _003840_

so every start net, not only the untouched ones, is ``dont_touch`` in the repair, and only new nets are buffered.

Route of the patch's nets
-------------------------

The first route (3 threads) held 83,515 nets as 1,691,936 special shapes and ended its passes at 3,768, 1,281, 877, 618, 486, 445, 369, 334, 320, 272, 172, 150 and 126 markers before it was stopped.
It had run beside the development build's own detailed route, which took 31.7 GB, and reached 14 GB itself, leaving 1 GB of the machine's 47 GB free, so an earlier start was stopped; in ``make signoff`` the two never run together.
The new cells had been legalized by the detailed placer alone, and a held M2 wire across a pin is a fixed shape that the router cannot move.
The second route started after 84 new cells were moved to sites where each pin has an M2 track free of held shapes within 60 nm; it ran on 8 threads:

::

    route: 83515 nets held as special wires (1691936 shapes), 1249 patch nets, 25.2 s
    markers by pass: 3709 1104 837 428 304 234 84 72 71 39 30 30 22 21 21 21 25 25 25 18 17 17 17 ...

Of the 21 markers at the fifteenth pass, all lay at pins of new cells, 11 of them XOR2x2 and XNOR2x2 cells, whose pins have several M1 bars, and 2 at the port repeaters (``drc.rpt-15.rpt``); 16 were M2 shorts against held nets and 5 spacing errors.
The route was stopped after 39 passes, still at 21 markers.

A third patch moved 321 new cells to the nearest site within 4 rows and 80 sites where no held M2 shape lies within 80 nm of any M1 shape of a pin, with a free site on either side, and kept the one-track rule for the 139 cells without such a site nearby.
Its route (6 threads) stayed at 20 markers from its 16th pass:

::

    markers by pass: 3365 1052 834 410 330 233 165 156 96 95 44 38 38 26 22 22 21 37 20 20 20

Several markers stood at the same places as in the second route, at cells that had kept the one-track rule.
At the output buffer of ``scan_out[4]`` a held M2 wire of ``response_data[176]`` runs across the cell at y = 18.936 um, over the bottom M1 bar of its output pin, and the router took its access point there:

::

    violation type: Short  srcs: net:eco12_port_scan_out_4_net_1 net:response_data\[176\]
      bbox = (149.1700, 18.9360) - (149.2070, 18.9540) on Layer M2

The router's pin access does not avoid the held nets' special wires.
Five more markers were M3 shorts and spacing errors against VDD at x = 95.3 um, where the supply's via stacks from the M9 strap to the rails close the M3 track at every rail.
The clear rule is now required of every new cell, with the via stacks' pads as obstacles over the rows beside their rail, searched within 4 rows and 80 sites with a free site beside the cell, then 15 rows and 300 sites, then 40 rows and 800 sites.

A fourth patch applied that rule where a clear site was near and kept the one-track rule for 153 cells; its route stayed at 22 markers from its 11th pass, all at cells that had kept the one-track rule, at the port repeaters, beside the via stacks at x = 95.3 um, and one at a start cell's pin (``_094231_``, OA33x2) on a rerouted start net:

::

    markers by pass: 3731 1008 684 319 198 146 90 51 51 23 23 22 22 22

The fifth patch required the clear rule of every new cell that it knew: 458 cells moved, 164 of them beyond 4 rows and 80 sites or beside another cell, the farthest by 20.2 um; 21 wide cells (AO22x1, OA33x2, XOR2x2, XNOR2x2) had no clear site within 15 rows and 300 sites.
Its route came down to 2 markers by the 8th pass:

::

    markers by pass: 3729 663 422 84 14 7 7 2 2 2 2

Both were the port repeaters of ``scan_out[4]`` and ``scan_out[5]``, under the held wires of ``response_data[176]`` and ``response_data[95]``.
The stage had collected the patch's cells by their names, and the repeaters, which their planner names under the prefix itself, were left out of the pin-access step and of the list of added cells.
Every cell that the start lacks is now the patch's, whatever its name.

The sixth patch took the repeaters in as well (461 cells moved, 165 beyond the near window, the farthest by 20.2 um), and its route, on 14 threads, ended clean:

::

    markers by pass: 3657 638 457 49 8 8 0
    route: 1249 of 84766 nets routed (1.4735%), 0 markers, 0 block vias, 475.6 s of wall time

The splice wrote the 1,249 nets back in 3 s, checking each against the router's shapes, and the extraction of ``16_route.odb`` took 28 s.

Timing of the routed patch
--------------------------

The close stage's first timing, against the start's floors, on the extraction of the routed patch:

=====  =======  ==================  ==================  ========================
mode   corner   setup start / now   hold start / now    transition or load, now
=====  =======  ==================  ==================  ========================
func   SS       +5.76 / -102.93 ps  +15.53 / +20.93 ps  6 violators
func   TT       +243.47 / +242.04   +16.15 / +15.96     0
func   FF       +332.53 / +331.42   +2.14 / +2.14       0
shift  SS       +832.89 / +561.12   +30.85 / +31.42     6 violators
shift  TT       +941.40 / +801.31   +17.85 / +17.85     0
shift  FF       +1001.54 / +938.37  +2.14 / +2.14       0
=====  =======  ==================  ==================  ========================

The worst path at SS is a start path, from ``u_ingress.i2_match[2]`` to ``u_req_store.next_index[311]``, whose first inverter ``_094195_`` now drives 11.0 fF at a 153.7 ps transition and takes 135.7 ps:

::

    u_ingress.i2_match[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   14.3 fF  184.1 ps  137.0 ps
    _094195_/Y (INVx1_ASAP7_75t_R)                       6   11.0 fF  153.7 ps  135.7 ps
    ...
    u_req_store.next_index[311]$_DFFE_PP_/D                            slack -102.9 ps

Its output net is a leaf of the patch: the copied cones read it, so it gained their loads and was routed again out to new cells, many of which the pin-access step had moved up to 20 um from where the repair had timed them.
The stage was stopped in its first round of threshold swaps, which change only new cells and can not mend a start path; no ``17_eco.odb`` was written, and the guard, the sign-off and the own checks did not run on a routed patch.

Next
----

The patch must leave its leaf nets' start loads as they were: each leaf net should take one new buffer beside its driver, which feeds the copied cones, so that the start net gains one near load; and the pin-access moves must come before the repair, with the repair's own cells checked again after it, so that the repair times the cells where they stand.
Then the route, the close stage with its guard, and a sign-off run on the development build, before the release run.

