Release 1.2: counter clear as a functional ECO
==============================================

The ECO of release 1.2 was developed on a build of the committed tree stopped at ``make leakage`` (clean clone of the repository at the start of the work, empty build folder, 19:17 to 21:27, 2 h 10 min on 8 threads and 12 for the detailed route).
Its ``14_leakage.odb`` is byte for byte the one of release 1.1's release build, and its synthesized netlist has 1.1's 74,651 cells.
The figures below are from the development build and from ECO stages run by hand on it while they were written, up to the section Release runs, which gives the release run of 1.2.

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

Leaves proved by SAT
--------------------

The 569 leaves of the sixth patch were chosen where a leaf could be proved, which was only on small supports: a net whose support had more than 20 inputs and whose structure differed from its partner's could not be proved, so the cone went on behind it.
The counters' event inputs depend on many registers (the retry decision reads every line table entry's match and chain count), so the patch copied the core's own decode logic into its cones and read nets deep in it, 74 of them with under 50 ps of start slack at SS (the least 25.9 ps, ``u_ingress.i2_match[21]``).
Pairs with such supports now go to Yosys's SAT solver on a miter of both cones (``sat -prove``, 60 s each), and the cones are traced again with the answers.
Of 108 pairs that matched on the random values, 94 were proved equal and 14 differ (the solver found a model), which are the kind of match that failed the equivalence check before.
The seventh patch then has 276 cone cells and 221 leaf nets, the least start slack of a leaf 119.9 ps, and 199 cells removed; 557 of 84,521 nets are routed again (264 start nets, 293 new).
Its equivalence check on the patched database passed (29 s), its route ended clean in 4 passes (751, 74, 63, 0 markers; 482 s on 8 threads), and the close stage's first timing read:

=====  =======  ==================  ==================  ========================
mode   corner   setup start / now   hold start / now    transition or load, now
=====  =======  ==================  ==================  ========================
func   SS       +5.76 / -72.69 ps   +15.53 / +15.91 ps  6 violators
shift  SS       +832.89 / +531.44   +30.85 / +30.85     6 violators
=====  =======  ==================  ==================  ========================

The worst path now ended at a patch register, ``u_csr.drop_count[8]``, through a leaf whose start driver, an OR3x1, drove 18.5 fF at a 221 ps transition on the wire out to the cones.
The six transition violators were pins on leaf nets (434 to 438 ps at three new cells' inputs, 399 to 419 ps at start pins).

Leaf buffers
------------

A leaf net is now read through one new ``BUFx2`` placed at its driver, whose output is a new net that the repair may size and buffer; the start net gains one near load.
The eighth patch added 216 leaf buffers (767 patch nets, 260 of them start nets), routed clean in 4 passes (768, 84, 71, 0; 476 s), and had no transition or load violator at any corner:

=====  =======  ==================  ==================
mode   corner   setup start / now   hold start / now
=====  =======  ==================  ==================
func   SS       +5.76 / +5.75 ps    +15.53 / +18.48 ps
func   FF       +332.53 / +333.37   +2.14 / +2.14
shift  SS       +832.89 / +528.83   +30.85 / +30.85
=====  =======  ==================  ==================

Two floors were still missed.
In ``shift`` mode the patch's own crossing from ``u_csr.clear_select`` to the counters (``set_max_delay`` 1.25 ns) had 528.8 ps of slack, under the start's worst of 832.9 ps in that mode; the repair had only looked at paths under 40 ps, and the close stage's threshold swaps raised it to 705 ps in three rounds.
In ``func`` mode the worst endpoint, ``u_exec.g_lane[6].g_alu.u_lane.x2_old_aligned[25]``, read 5.7546 ps against its start slack of 5.7604 ps, on a start path that the patch does not touch.
Its nets' capacitances had moved in the third decimal of a femtofarad, the clock port's net by +0.009 fF, 0.004 fF of it coupling to a new leaf net:

::

    clk (in)                      19.5219 fF  ->  19.5308 fF
    u_exec.x1_old[207]/QN          8.9632 fF  ->   8.9639 fF
    data arrival               1531.8949 ps  -> 1531.9150 ps
    slack                          5.7604 ps  ->    5.7546 ps

Shift-mode repair and protected nets
------------------------------------

The ninth patch repairs the patch's paths in ``shift`` as well, to 40 ps above the start's worst slack in that mode, which lifted the crossing from ``clear_select`` from 529.6 ps to the start's figure (35 cells resized, 22 of them to LVT, one buffer).
Its route kept one track away from the 125 nets of the start paths under 25 ps at SS, and did not cross them, on M3 to M7 (4,162 keep-out boxes), and ended clean in 6 passes (810, 73, 73, 6, 6, 0; 478 s).
The worst ``func`` endpoint then lost 0.0026 ps, and ``u_line_table.entry_head[70]``, 0.29 ps above the floor in the start, lost 0.30 ps on a net that the patch did not touch: the driver's output transition grew from 54.04 to 54.85 ps at the same total capacitance, so the coupling of new wires nearby had moved.
Across the die, untouched start endpoints between 25 and 30 ps moved by -1.70 to +1.63 ps.

The close stage had timed SS, TT and FF in one session.
With all three loaded, the worst ``shift`` slack at SS read 832.89 ps, and 832.58 ps with SS alone, and ``u_dram.mwr_data[224]`` 22.86 ps against 39.34 ps alone; the sign-off times one corner at a time, so the floors and the close stage now do too.

The tenth patch protects every net on the worst path to each start endpoint under 30 ps at SS and on each mode's worst path, with their launch and capture clock nets, 1,027 nets on 150 paths; a new flop takes no leaf net among them.
Its route needed 29,858 keep-out boxes and ended clean in 9 passes (1,112, 244, 157, 53, 31, ..., 2, 0; 690 s).
The close stage at SS, alone:

::

    start  func  slow    setup     5.76 ps  hold   15.38 ps  0 transition or load violators
    start  shift slow    setup   832.58 ps  hold   30.85 ps  0 transition or load violators
    final  func  slow    setup     5.76 ps  hold   15.53 ps  0 transition or load violators
    final  shift slow    setup   832.26 ps  hold   30.84 ps  0 transition or load violators
    miss: setup func slow {u_exec.g_lane[6].g_alu.u_lane.x2_old_aligned[25]$_SDFF_PP0_/D} 5.757061494193749 5.760392163267625
    miss: setup func slow {u_exec.g_bank[1].u_bank.g_column[2].u_macro/addr_in[2]} 22.988388970190954 22.996271553665792
    miss: setup func slow {u_ingress.beat_data[123]$_DFFE_PP_/D} 24.9922305073369 25.0
    miss: setup shift slow {u_core_reset_sync.rst_n_sync$_DFF_PN0_/RESETN} 832.2572075947221 832.5768963146629

Eight ``func`` endpoints under 25 ps lost 0.003 to 0.008 ps, one at 25.05 ps lost 0.06 ps, and the worst ``shift`` endpoint lost 0.32 ps.
The capture clocks of the ``func`` endpoints run through trunk nets whose coupling changed where the repeaters of the ``scan_out`` ports took those nets' wires away and routed them elsewhere, which the keep-outs can not prevent:

::

    clknet_1_1_0_clk          12.3921 fF -> 12.3687 fF   coupling to net12863 (scan_out[5]) 0.0698 fF -> 0
    clknet_2_2_0_clk_regs      5.1068 fF ->  5.1223 fF   coupling to net12862 (scan_out[4]) 0 -> 0.0667 fF

The close stage now reports a missed floor and goes on to the guard, and ``make check-eco-floors`` fails on every miss that it reported, so the database can be finished and signed off while the floors stand in ``signoff/pending``.

Finish, views and sign-off of the development build
---------------------------------------------------

The tenth patch's ``17_eco.odb`` was finished, streamed and written as views by the released scripts (``eco/finish.tcl``, ``eco/views.tcl``), its pin table equals ``doc/pins.csv``, and ``signoff run signoff/amu_eco.toml`` (8 jobs, no ``--record``) and ``make eco-checks`` ran on it side by side (03:34 to 04:00).

::

    SIGNOFF FAIL amu_eco (not signed off): 28 passed; failed: routing, drc, faults, record; not applicable: antenna, levels
    PASS  frozen       23 of 23 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  drc          3 of 5 items passed
          fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
          fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      5 of 7 items passed
          fail rules/Corner_Spacing/M2: 10 ...
          fail rules/Corner_Spacing/M3: 28 ...

Every one of the 38 corner-spacing pairs is a patch net beside a held net.
The router in the ECO's session sees the held nets only as special wires, and kept its own wires and small patches (5 by 18 nm) 18 nm corner to corner from theirs; with every net a routed net, the sign-off's router check finds them.
A pass that looked for such corners in the route session, set a blockage of 20 nm round each held corner and routed the patch again found 202 corners and then 219 by its own count, which also took in corners inside merged shapes, and was stopped; it is not in the stage.
A second pass took the markers from the router's own checker on the spliced database (``drt::check_drc`` over the die, 172 s: 51 markers at patch nets, 40 of them corner spacing, among 1,001 that the start's own wiring already has) and routed again with a blockage 20 nm round each marker above M1.
That route stayed at 7 to 11 markers after 25 passes, shorts and spacing between patch nets and the new blockages, because a marker box lies against the patch net's own shape; it was stopped, and is not in the stage either.
Of the 41 corner markers at patch nets, 33 lie at the router's small patches (shapes under 36 nm long), 7 at via pads on M3 and M4 (``VIA23``, ``VIA34``, ``VIA45``) and one at both; none at a cell pin's access via.
A third pass dropped each such patch, or moved it to the other side of its point, and asked the router's checker again on a window round the marker (4 to 6 s a window); no marker went away.
At ``_003829_`` on M2 the patch lengthens the pad of a ``VIA12`` by 5 nm towards the held wire of ``net11592``, and without it the pad's own corner still lies 19.7 nm from the held corner; the checker also builds its view of the design once a session, so a session that edits wires must check in a session of its own.
A fourth pass set a blockage 30 nm square on the held corner of each of the 39 markers between a patch net and a held net, so that a new wire outside it by the router's spacing keeps 21 nm or more from the corner, and routed again: the router came down to 11 markers after 10 passes and stayed there, all against the blockages or between two nets at four places where a patch net's own pin or via stands at the held corner (``_003825_`` at (4.21, 91.32) um on M3, ``net12698`` at (10.10, 86.56) um and ``_051951_`` at (4.33, 95.42) um on M2, ``eco12__017162_`` at (12.51, 84.39) um on M3). It was stopped.

``faults`` failed on ``ports_without_repeaters``: ``make check-port-drive`` piped the report into ``grep``, so it exited 0 on the planted start database, and the expected text said ``320 ps`` where the report prints ``320.0 ps``.
With both mended, the clean copy of the project failed the same command, because sign-off's copy leaves out built files over 1 MB and the report reads the platform's Liberty; with those named under the fault's ``needs``, ``signoff run --only faults`` passed 7 of 7.
``record`` has no rows for ``amu_eco`` until a ``--record`` run.

The own checks: the four-state reset simulations on the patched RTL, its synthesis and the final netlist, the SLVT share (0.00%), the clock arrivals, the rebank comparison on the final netlist (7,402, 2,956 and 1,491 beats equal), the hand-off constraints (2,690 and 2,691 figures agree), the guard against ``14_leakage.odb`` and the port drive passed.
The scan shift check first failed because the chain order of the patch still named 60 registers by their 1.1 names; the patch stage now writes them under their new names, and on the corrected order all 17 chains shift (16,009 flops).
``make check-eco-floors`` failed on the 12 floor misses above, and ``make check-views`` on one figure:

::

    FAIL: fast func setup_out slack is 477.50 ps on the model and 469.77 ps flat, 7.73 ps apart

The model's worst output is ``scan_out[4]``, whose last stage is now the repeater's 158 um wire (91.8 ps at FF).
The view's arc reads 435.16 ps at the constraints' 5 fF load, where the flat timing reads 462.33 ps.
The released view script takes each output's arrival after ``write_timing_model``, and a session that times nothing before the model reads 435.16 ps after it, with the repeater's output at 25.06 fF instead of 30.06 fF; the model leaves nets without the parasitics that were read.
Setting the port load again changed nothing, reading the constraints again changed nothing, and reading the parasitics again gave 462.33 ps.
The ECO's view step (``eco/views.tcl``) now reads the parasitics again after the model, and ``make check-views`` passes on the rebuilt views; the same port's model is then 19.44 ps pessimistic at FF and 28.27 ps at TT, within the 40 ps bound, because the model's pin counts the port's internal wire (25.06 fF) into the load.

Port transitions, start and final (``make eco-port-report``, ``make check-port-drive``):

=================  ===========================  ===========================
port               1.1 SS / TT / FF (ps)        1.2 SS / TT / FF (ps)
=================  ===========================  ===========================
``scan_out[4]``    436.2 / 378.6 / 349.7        316.1 / 290.4 / 278.0
``scan_out[14]``   402.3 / 350.0 / 324.9        179.8 / 157.3 / 146.3
``scan_out[5]``    378.9 / 330.3 / 307.3        187.3 / 164.3 / 153.5
``scan_out[3]``    313.1 / 266.3 / 244.8        313.3 / 266.5 / 245.0
``scan_out[6]``    287.5 / 235.5 / 212.7        311.1 / 256.8 / 232.9
=================  ===========================  ===========================

The three repeaters' inputs read at most 210.5, 178.4 and 164.5 ps at SS, TT and FF.

Eleventh route: clock keep-outs and the corner mend
---------------------------------------------------

The corner-spacing markers come from the router's patch session, where the held nets are special wires: at the same pins, 1.1's wiring, routed with every net a routed net, lengthens its own shape along the track until it runs beside the other net's corner.
At ``_123280_/C`` (``net12698``) 1.1's M2 pad ends at x = 10.102 um beside the ``VIA23`` pad of ``_065676_``, whose corner is at 10.103 um; the patch route put its pad's corner at 10.111 um, 19.7 nm from that corner diagonally.
The stage now does the same after the splice: ``eco/route_check.tcl`` runs the router's checker on the spliced database in a session of its own, and ``eco/mend_corners.tcl`` lengthens the patch net's shape at each corner-spacing marker between a patch net and a held net until it passes the held corner by one unit, written as a patch rectangle of the net's wire.
A second check stops the stage on a corner-spacing or short marker at a patch net, or a spacing marker between a patch net and another net.

The clock arrivals were traced for the worst ``shift`` miss, whose port budget refers to the register nearest the mean clock arrival.
At the tenth patch the 60 counter registers arrived 2.8 ps later than in the start, on unchanged leaf nets, because the branch above them, ``clknet_6_21__leaf_clk_regs``, had 1.47 fF more capacitance (9.83 to 11.30 fF), 0.91 fF of it coupling to the new net ``eco12__066019_``.
The floors stage now also writes every clock net (2,397, traced from each clock pin back to its port), and the route keeps one track away from those off the tightest paths on their own layer (33,479 more keep-out boxes).

The route (8 threads) ended clean after its passes, in 839.7 s, and the splice, the checks and the mend followed:

::

    [INFO FLW-1818] route: 2397 clock nets, 33479 keep-out boxes beside those off the tightest paths
    [INFO FLW-1814] route: 768 of 84736 nets routed (0.9063%), 0 markers, 0 block vias, 839.7 s of wall time
    [INFO FLW-1862] check: 33 markers of Corner Spacing at patch nets
    [INFO FLW-1863] check: 998 markers on the die, 48 at patch nets
    [INFO FLW-1856] mend: 33 corner-spacing markers between patch and held nets, 32 nets extended
    [INFO FLW-1863] check: 963 markers on the die, 15 at patch nets

The first mend left 3 markers, where the two corners lay at the same height, so that the marker had no height and the held corner's side could not be told from the two corners; the strict check stopped on them (``FLW-1864``, 3 markers), which is the check seen failing on a bad database.
The mend now takes the side from the held shape itself.
The 15 markers left at patch nets are of the kinds that the tenth route also left and the sign-off's routing check did not report: spacing inside one net (2), end-of-line keep-out (11), minimum width (1) and end-of-line spacing (1).
The whole-die check took 40 GB, and the first one, started beside the first release run's detailed route, had that run's router killed for memory (section Release runs); the check now runs in eight strips of the die, 1 um wider on either side, in 18.8 GB and 4 min 23 s.

The close stage at SS, one corner a session:

::

    final  func  slow    setup     5.76 ps  hold   17.59 ps  0 transition or load violators
    final  shift slow    setup   832.29 ps  hold   30.84 ps  0 transition or load violators
    miss: setup func slow {u_exec.g_lane[6].g_alu.u_lane.x2_old_aligned[25]$_SDFF_PP0_/D} 5.756728427286362 5.760392163267625
    miss: setup shift slow {u_core_reset_sync.rst_n_sync$_DFF_PN0_/RESETN} 832.2866285048747 832.5768963146629

=========================================  ================  ================
floor misses at SS                         tenth patch       eleventh route
=========================================  ================  ================
``func`` endpoints                         9                 4
``func`` worst slack (start +5.760 ps)     +5.757 ps         +5.757 ps
``shift`` worst slack (start +832.58 ps)   +832.26 ps        +832.29 ps
=========================================  ================  ================

The eleventh route's ``17_eco.odb`` was finished, streamed and written as views by the released scripts, and ``signoff run signoff/amu_eco.toml --only routing,drc,frozen,lvs`` (4 jobs) ran on it:

::

    PASS  frozen       23 of 23 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 204 s
    FAIL  routing      6 of 7 items passed, 534 s
          fail pending/*: nothing fails under the pending row amu_eco:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1110 s
          fail pending/*: nothing fails under the pending row amu_eco:drc: remove the row

The corner spacing is gone from both checks, and their two rows are removed from ``signoff/pending``.

The four ``func`` endpoints left are registers of lane 6 whose capture clock runs through ``clknet_1_1_0_clk``, which lost its coupling to the old wire of ``scan_out[5]``; a keep-out can not give that back.
The ``shift`` miss is the port budget of ``rst_n``: its reference register is the one nearest the mean clock arrival, and the mean moved by 0.026 ps (373.829 to 373.855 ps), with the new flip-flops, the two leaf nets that took them and were routed again, and the counters, so the reference moved from ``u_sched.x0_slot[1]`` to ``u_tag.line_dirty[199]``, whose late arrival is about 0.3 ps later.

Release runs
------------

The first release run, ``make signoff`` from a clean clone of 2c80120 with an empty build folder, started at 05:55 and was ended at 06:35 when the kernel killed its detailed route for memory, while a whole-die run of the router's checker on the development build took 40 GB beside it.
The second, in a new empty folder from 06:38, reached ``14_leakage.odb`` at 08:18, byte for byte the development build's and release 1.1's, and was stopped there while the ECO's synthesis ran, to take the corner mend of 8bfee28.
``make signoff`` at 8bfee28 in the same folder then went on from the ECO (08:19 to 09:38) and ended with exit code 2: every stage, the sign-off run and the own checks passed but ``make check-eco-floors``.
Its ``signoff run signoff/amu_eco.toml --record`` gave SIGNOFF PASS (31 passed), and ``signoff run --release`` was started on the same build; that machine was replaced before its result was read, and with it the build, so none of these runs stands as the release run.

The release run is ``make signoff`` from a clean clone of 8bfee28 with ``build/`` an empty link, started as the first job of a new session on a new machine of the same kind (15 cores, 47 GB), with nothing else running beside it until its sign-off run had ended.
It ran from 13:25:48 to 19:56:56 (6 h 31 min) and exited with code 2, on ``make check-eco-floors``.
The machine is slower than the earlier one: the base detailed route took 84 minutes on 12 threads (62 before) and the ECO's route 1,525 s on 8 (840 s).

=========================================  ==========  ==========================================
step                                       ended       figure
=========================================  ==========  ==========================================
1.1's layout to ``14_leakage.odb``         16:54:41    md5 b285c83d..., byte for byte 1.1's; 16,599 swaps
ECO synthesis and patch                    17:37:49    74,788 cells; 90 changed and 10 new registers, 276 cone cells, 216 leaf buffers, 199 removed
route of the patch's nets                  18:03:20    768 of 84,736 nets (0.91%), 83,966 held, 0 markers
splice, check, mend, check                 18:11:06    33 corner markers mended; 963 markers on the die, 15 at patch nets, none of the stopping kinds
close stage and guard                      18:29:13    the floors below; guard passed
finish, GDS, views and pin table           18:49:26    pin table equal to ``doc/pins.csv``
``signoff run --record``                   19:43:17    SIGNOFF PASS, 31 passed
own checks                                 19:56:56    the floors fail; make started no further check
=========================================  ==========  ==========================================

::

    [INFO FLW-1814] route: 768 of 84736 nets routed (0.9063%), 0 markers, 0 block vias, 1524.9 s of wall time
    [INFO FLW-1863] check: 996 markers on the die, 48 at patch nets, in build/eco/route/check_spliced.rpt
    [INFO FLW-1856] mend: 33 corner-spacing markers between patch and held nets, 32 nets extended
    [INFO FLW-1863] check: 963 markers on the die, 15 at patch nets, in build/eco/route/check_mended.rpt
    [INFO FLW-2301] final  func  slow    setup     5.76 ps  hold   17.59 ps  0 transition or load violators
    [INFO FLW-2301] final  shift slow    setup   832.29 ps  hold   30.84 ps  0 transition or load violators
    [WARNING FLW-2302] 7 floors missed at slow, the first: setup func slow {u_exec.g_lane[6].g_alu.u_lane.x2_old_aligned[25]$_SDFF_PP0_/D} 5.756728427286362 5.760392163267625
    [INFO FLW-1701] guard: 87619 start cells, 84427 start nets, 259 removed cells and 967 patch nets exempt, 30.1 s
    SIGNOFF PASS amu_eco: 31 passed; not applicable: antenna, levels, record

Every figure of the stages equals the third run's on the earlier machine: the route, the markers of both checks, the close stage's start and final figures and its seven misses at SS, and the 20 figures that ``--record`` wrote to ``runs/signoff.csv`` (setup 5.757 ps, hold 2.137 ps, 74,777 synthesized cells by the sign-off's count, 68.919 mW, 655,368 um of wire).
The seven misses are the four ``x2_old_aligned`` registers of lane 6 (bits 25, 18, 15 and 24, 0.0035 to 0.0038 ps under their start slack), the worst ``func`` slack, the ``rst_n`` port budget in ``shift`` and the worst ``shift`` slack.

The own checks ran four at a time without ``-k``, so once ``make check-eco-floors`` had failed make started no further check, and the scan shift, the rebank comparison on the final netlist and the four-state runs of the synthesized and final netlists were left out.
They were run afterwards on the same build with ``make -k eco-checks`` and those four checks alone (20:05 to 20:18), and passed:

::

    FOURSTATE PASS                                   (RTL, synthesized and final netlist)
    SCAN SHIFT PASS: 17 chains, 16009 flops, 1062 cycles
    PASS: 7402 response beats equal, cycle for cycle
    PASS: 2956 response beats equal, cycle for cycle
    PASS: 1491 response beats equal, cycle for cycle

The checks in the release run itself gave four-state on the RTL, SLVT share 0.00%, clock arrivals, the guard, the port drive (660 output ports, 0 over 320.0 ps, the repeaters' inputs at most 187.9 ps), ``check-views`` and the hand-off constraints (2,690 and 2,691 figures agree), which passed, and the floors, which failed.
``scripts/checks.mk`` now runs the checks with ``-k``, so that every check runs after one has failed.

``signoff run signoff/amu_eco.toml --release`` (10 jobs, output ``build/eco/signoff_release``) started at 19:43:22, beside the own checks, and gave ``SIGNOFF PASS amu_eco: 32 passed; not applicable: antenna, levels`` at 20:42:11 (59 min).

Kept wires (development build, after the release run)
-----------------------------------------------------

This section's runs are on a development build copied from the release run's folder (``build/flow`` up to ``14_leakage.odb`` and the ECO's synthesis), from the patch stage on, 8 threads.
Both floor misses of the release run come from start nets that the route took again whole although their old wires could have stayed.
The old wire of ``scan_out[5]`` ran on M4 at y = 37.212 um beside the M4 piece of ``clknet_1_1_0_clk`` at y = 37.308 um (x = 177.5 to 182.1 um), on the driver's side of the repeater, and the route took that net again from the driver to the repeater on another path.
The mean clock arrival of ``clk`` at SS moved from 373.829 to 373.855 ps (5,678 registers, so 148 ps summed over them): the three new ``clk`` flip-flops sit on leaves 2.0 and 6.0 ps after the mean, which gives 10 ps of it, and the rest came from the two leaf nets that took them and were routed again whole.
The registers nearest the mean lie 0.003 ps apart, so the reference register of the port budgets stays only while the mean moves by less than -0.0078 to +0.0014 ps (it changes to ``u_tag.line_dirty[195]`` below and to ``u_exec.g_lane[1].g_alu.u_lane.x3_value[22]`` above), and their late arrivals differ by up to 1.4 ps.

The patch stage now keeps the wire of every start net that only gains pins, 43 of the 260 start nets whose pins change: the six clock leaf nets of the new flip-flops, four scan-enable nets and 33 nets read by new leaf buffers.
The three port nets keep theirs too, cut by a window in the straight segment of the old route beside the repeater (``eco/kept_wires.tcl``).
In the route's session each such net holds only its new pins and a port on a pin cut out of its kept wire; the rest of the wire and its old pins go to a held net of their own, and the splice puts the kept wire back whole with the new wiring after it.
The shape of that pin took three routes:

=====================================================================  ==============================================================
pin in the route's session                                             router at its fifth pass
=====================================================================  ==============================================================
0.15 um, a gap of two tracks to the held wire on either side            47 markers, 44 from the seventh pass on; the stubs ran into the gaps and met their own held wire (end-of-line keep-out)
the same, the gaps kept out                                             63 markers, 40 at the eighth pass; stubs along the pins met the keep-outs at their ends
the whole straight segment, touching the held wire                      101 markers, one short a net where the pin met its own held wire's via
0.2 um, 0.1 um clear, 0.1 um kept out, 0.1 um clear to the held wire    57 markers; 2 shorts between patch nets left after 30 passes
=====================================================================  ==============================================================

A kept net whose wire has no straight segment with room for the pin and its gaps is routed whole, as before: 13 of the 43, so 30 nets were tapped and 3 cut in the last two routes of the table.
The router does not mend a marker between two fixed shapes, and it does not know that a net and its held wire are one net after the splice; the route stage also passes a marker between a net and its own held wire, which the router's checker judges again on the spliced database.
The passes are capped at 40, which the release run's route (clean after 15) never reached.

The two shorts left after 30 passes were at new cells under the keep-out of a clock net: the ``AND3x1`` ``eco12__123350_`` lies under the M3 keep-out beside ``clknet_leaf_166_clk_regs`` (x = 6.264 to 6.354 um), which closed the M3 tracks of its pins, and its output and an input took the same M2 track.
Keep-outs beside clock nets now stop short of new cells (76 boxes of 33,563 taken away).
The route after that had 3 shorts left at its 25th pass and 2 at its 30th, all on M2 at x = 6.2 to 6.3 um between y = 85.1 and 87.7 um, among new cells of the register block, where kept wires of nets read by leaf buffers held tracks that the release run's route had used (``_003820_`` on M2 at y = 87.597 um from x = 5.58 to 6.86 um); it was stopped.
Only the clock and scan-enable nets of the new flip-flops now keep their wires (six clock leaf nets and four scan-enable nets, 10 tapped), with the three port nets cut; the 33 nets read by leaf buffers are routed whole as before, since their reroute did not move a floor in the release run.

That route (8 threads) reached no marker at its 32nd pass, in 3,245 s; the session held 84,752 nets, 16 of them the held nets of the kept wires.
The router's checker on the spliced database found 32 corner-spacing markers at patch nets, one of them between two patch nets, which the mend then only took between a patch net and a held net, so the strict check stopped on it (``FLW-1864``); the mend now also grows the first patch net of a marker between two, and the checks gave:

::

    [INFO FLW-1814] route: 768 of 84752 nets routed (0.9062%), 0 markers, 0 block vias, 3245.0 s of wall time
    [INFO FLW-1863] check: 1001 markers on the die, 53 at patch nets, in build/eco/route/check_spliced.rpt
    [INFO FLW-1856] mend: 32 corner-spacing markers at patch nets, 31 nets extended, written to build/eco/16_mended.odb
    [INFO FLW-1863] check: 969 markers on the die, 21 at patch nets, in build/eco/route/check_mended.rpt

The close stage at SS, one corner a session:

::

    final  func  slow    setup     5.76 ps  hold   17.81 ps  0 transition or load violators
    final  shift slow    setup   832.24 ps  hold   30.85 ps  0 transition or load violators
    miss: setup func slow {u_exec.g_bank[0].u_bank.g_column[0].u_macro/addr_in[0]} 24.737989434697738 24.740098858444526
    miss: setup shift slow {u_core_reset_sync.rst_n_sync$_DFF_PN0_/RESETN} 832.240609760504 832.5768963146629

=========================================  ================  ================
floor misses at SS                         release run       kept wires
=========================================  ================  ================
``func`` endpoints                         4 (lane 6)        1 (a line-buffer macro address, -0.0021 ps)
``func`` worst slack (start +5.760 ps)     +5.757 ps         held
``shift`` worst slack (start +832.58 ps)   +832.29 ps        +832.24 ps
=========================================  ================  ================

The kept wire of ``scan_out[5]`` gives the lane-6 endpoints and the ``func`` worst slack back.
One endpoint under 25 ps at the start, the address pin of a line-buffer macro, now falls 0.0021 ps under its start slack, and the ``shift`` floor still misses: the mean clock arrival of ``clk`` at SS moved further, from 373.829 to 373.894 ps (read on ``17_swapped.odb`` with the route's parasitics), and the reference register is now ``u_tag.line_valid[207]``.
The pins on the two kept ``clk`` leaf nets lie 10.4 and 12.1 um from the new flip-flops that they serve, so their new wiring adds more load than the start wiring near those flip-flops would; which share of the shift comes from it was not measured.
At TT the worst ``func`` setup slack reads 243.33 ps against the start's 244.72 ps (not a floor), and at FF the worst hold slack stays at +2.14 ps in both modes.
Finish, views and the sign-off run were not run on this route, and this change has had no release run.

Next
----

The floors stand in ``signoff/pending`` with these figures.
The macro address endpoint needs the net that now runs beside its path found and kept off it, and the ``shift`` floor needs the mean clock arrival to move by less than -0.0078 to +0.0014 ps, which asks the new flip-flops for leaves whose arrivals, with the load that they add, balance about the mean.
