Twelfth pass: the clock trunk routed as a stage of its own
==========================================================

This record covers the runs after the eleventh pass (``eleventh_pass.rst``). R-10's build folder was still on the machine, and every trial below ran on copies of R-10's databases in a folder of its own, with the clone's scripts as they stood at the time of the run (each run below names the version it ran). Thread counts are given with each run; several trials shared the 15 cores.

Why the global route lays trunk nets below their layers (X-S33)
---------------------------------------------------------------

The global router gives its clock layer range only to nets that it takes for non-leaf clocks: a net of signal type CLOCK none of whose loads is a register clock pin in the Liberty. All 48 trunk nets of R-10's slice are of type CLOCK in ``5_1_grt.odb``, and their loads are clock buffers, inverters and clock gates. On R-10's slice global route, 44 of them keep to M5 and M6 apart from the stacks of guides at their pins, and four have guides along M3 or M4 (lengths of the guides past one global-route cell)::

   clknet_0_u_pub.g_slot[2].u_slot_gate.gated_clk    41.6 um below M5, 37.1 um on M5-M6
   clknet_1_1_0_clk_regs                              47.3 um below M5, 39.3 um on M5-M6
   clknet_3_1_0_u_compare_stage.stage_clk              4.0 um below M5
   clknet_leaf_1_clk                                   1.7 um below M5

X-S33 ran ``global_route`` alone, at 1 thread, on R-10's ``4_cts.odb`` with the flow's layer set-up (``flow/route_layers.tcl``) and no repair after it. It gave ``clknet_1_1_0_clk_regs`` the same 47.3 um below M5, so the first global route, not the repair that follows it in the stage, puts the net there. That net's M4 guide runs from x = 32.5 to 70.7 um in the global-route row from y = 71.25 to 71.82 um. The slice's M6 straps (``flow/sf_slice/pdn.tcl``: 0.288 um wide, 0.096 um apart, at a pitch of 4.32 um) lie at y = 71.136 to 71.424 um (VSS) and 71.520 to 71.808 um (VDD), so they cover that row's M6 almost whole. The router's first stage routes on all layers' capacity together, and its layer assignment then finds no M6 track in that row within the clock range and takes M4. So the net qualifies for the clock range by the router's rule, and leaves it where its two-dimensional route runs along a row whose M6 the straps take. This was checked for ``clknet_1_1_0_clk_regs`` only. The other nets and the top's long M5 runs (X-T3) were not traced to a strap.

The trunk route stage (X-S31)
-----------------------------

The trunk route is a stage of its own between the global and the detailed route (``flow/trunk_route.tcl``, make targets ``slice-trunk`` and ``top-trunk``). In an OpenROAD session of its own it reads ``5_1_grt.odb``, takes the trunk nets by the trunk layer check's own rule (the rule now stands once, as ``clock_trunk_nets`` in ``scripts/check_common.tcl``, and the check reads it from there), sets the other nets' guides aside, lays guides on the trunk layers over each trunk net's pins with a one-cell stack at each pin, blocks every layer from M2 up to the one below the trunk layers outside a window of 0.5 um round each trunk pin, and runs ``detailed_route`` on the trunk alone. It then takes the obstructions away, clears the trunk nets' guides, lays the other nets' guides again and writes ``5_1_grt_trunk.odb``. The detailed route (``flow/detail_route_trunk.tcl``) is the platform's script run on that database in a new session; the trunk nets hold wires and no guides, so the router keeps them. The platform script stops unless the global router reports routes, and the router reports none once one net lacks guides (``grt::have_routes`` read 1 on ``5_1_grt.odb`` and 0 on the trunk database), so the wrapper checks instead that every net of two pins or more has guides or wires and answers the platform's test from that.

X-S31 is the trunk route alone on copies of R-10's slice global route, judged by ``scripts/check_clock_layers.tcl`` on the database that it writes (the check reads only the trunk nets, so it needs no other wire). Each version ran in a flow variant of its own. R-10's final slice reads 166.88 um below M5 on 10 nets::

   version                                              threads  markers  time      below M5, outside stubs
   a  span guides, stacks to M5, whole 0.5 um windows       7      0      5.0 min   11.15 um on 4 nets
   b  the same with 0.3 um windows                          7      3 after 14 passes, stopped
      the same with 0.2 um windows                          7     18 after 6 passes, stopped
   c  the global route's guides lifted onto M5 and M6       3      0     12.2 min   14.37 um on 9 nets
   d  a, stacks through M6, windows of one net cut apart    3      0     10.9 min    8.86 um on 3 nets
   e  d, with every pair of windows cut apart               3     46 for 4 passes, stopped
   f  d, with also one cell's input and output cut apart    3      2 after 20 passes
   g  d, the layer below the trunk's windows stretched      3      0     13.2 min    8.32 um on 3 nets
      0.5 um further along its own direction (committed)

The first version (a) already takes away what the global route had laid on M4 (``clknet_1_1_0_clk_regs`` and the gated clocks of PUB slot 2 now keep to M5 and M6). What is left lies at the leaf buffers that drive clusters of clock gates (``clknet_leaf_0/2/3/4_clk``, each feeding the four copies of one gate from a buffer placed among them). The cause, read from the wire of ``clknet_leaf_2_clk`` and from the windows that the stage opened: the net runs 1.2 um along M2 from the clock pin of slot 0's gate to the buffer's output, through the window of the buffer's own input pin, which belongs to ``clknet_1_0__leaf_clk``; the windows of the gate, the buffer's input and the buffer's output meet, so together they leave an open path below M5. This is the case that X-S8 met ("a clock gate's input and output pins side by side, where two nets' windows meet"). Cutting the windows of one net apart at the line halfway between its pins (d) takes one net off. Cutting every pair (e), or also one cell's input from its output (f), leaves windows too narrow for a via stack, and the router does not end clean. A second ``detailed_route`` in the same session to mend the last markers with the layers open (tried on f) read 4 shorts against the removed obstructions: the router keeps what it read first in a session, as X-S22 found. The committed stage is g: d's method, with the windows on the layer just below the trunk (M4 in the slice, M5 at the top) stretched a further 0.5 um along that layer's direction, for the top's markers below (X-T11). Its blocked route stops after 20 passes, and the stage fails if markers are left. The leaf buffer among its gates has to be moved at placement to take the last three nets off (for example padding round the leaf buffers that drive gates, or keeping them out of the gates' rows); that was not tried in this pass.

Version d ran twice: once while the script still had trial switches (the ``sep`` variant) and once with them taken out (``fin``). Both gave the same figure and the same three nets. Version d's database also went through the detailed route (``fin``, 6 threads): 0 markers after 14 passes in 47.4 minutes, and the check on its ``5_3_fillcell.odb`` reads the same 8.86 um on the same 3 nets, every layer's length as the trunk route left it.

Detailed route and ECO on the routed trunk (X-S32)
--------------------------------------------------

X-S32 took X-S31's version a (``5_1_grt_trunk.odb``, 11.15 um on 4 nets) through the detailed route of ``flow/detail_route_trunk.tcl`` at 8 threads, the fill, and the ECO of this pass's ``flow/eco.tcl`` at 8 threads, in the folder where the other trials ran beside it. The ECO now leaves the trunk nets' wires in place when it takes the others away, and clears their guides before its detailed route, so that the router keeps them; it counts each trunk net's wire length and segment count before and after::

   detailed route   0 markers after 13 passes, 41.4 minutes (R-10's route: 20 passes, 47.2 minutes at 12 threads)
   check on 5_3_fillcell.odb, before the ECO:   11.15 um below M5 on 4 nets, every layer's length as the trunk route left it
   ECO              280 cells new, moved or resized, 232 added on the new global route
                    "48 of 48 trunk nets kept their wires through the route"
                    0 markers after 34 passes, 75.2 minutes of detailed route, 86.9 minutes in all
                    setup at SS -23.4 ps before the swap, +5.6 ps after it (5 drivers to SLVT); hold at FF +7.6 ps
   check on the ECO's 5_route.odb:               11.15 um below M5 on 4 nets

So the detailed route keeps the trunk route's wires exactly and ends with no marker in fewer passes than R-10's, and the ECO keeps them through its full route and repairs. The ECO's detailed route took longer than R-10's (34 passes against 13): from the 17th pass it stood at 2 markers on M3 for 14 passes before it ended clean. Its 87 minutes ran at 8 threads on a machine shared with two other runs, so they are not a measure of the release's time.

Sign-off of the slice with the routed trunk (X-S34)
---------------------------------------------------

X-S34 ran the platform's final stage (``do-finish``, ``do-gds``, 2 threads) on X-S32's layout, and ``signoff run signoff/sf_slice.toml -j 2`` on it, in a folder of its own (it ran beside the other trials, 56 minutes)::

   SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst wire18582/A 0.1372 ns (at most 0.12), place11618/A 0.1289 ns (at most 0.12)
   figures: setup_slack_ns=0.00561 hold_slack_ns=0.008551 cell_area_um2=3166 power_mw=25.467 die_area_um2=16528

Routing, drc, lvs, slack and the rest pass with the trunk as the trunk route laid it. The two pins over the transition limit are the loads of two long nets that the ECO's detailed route laid mostly on M2 and M3: ``net19305`` (driver ``wire19306``, BUFx12f SLVT) runs 92.6 um for a pin span of 79.7 um, 80.4 um of it on M2 and M3, and ``net15850`` (``wire15851``, BUFx12 SLVT) 99.7 um for 74.5 um. The ECO's swap saw both (``wire18582/A from 139.3 to 137.2 ps``, ``place11618/A from 131.7 to 128.9 ps``) but their drivers were already on SLVT. This is the class that R-1 left open (long nets that the ECO's route lays longer or lower than its global route), which R-10 happened to pass. Whether the fixed trunk wires, or the 14 passes that the ECO's route spent at 2 markers, pushed these two nets onto M2 and M3 was not found. The ECO has no repair after its detailed route other than the swap, so a release built with the trunk stage can miss sign-off on such a pin. ``runs/sf_slice_route_xs32.png`` is this layout, drawn from its ``6_final.def`` by ``flow/layout_image.py`` with the final stage's settings.

The trunk route at the top (X-T11)
----------------------------------

At the top the trunk layers are M6 and M7, so the stage blocks M2 to M5. Every version ran on copies of R-10's top global route. The router spends its first passes on the whole die whatever the number of nets: the first pass of the trunk alone took 27.9 minutes at 4 threads (1 h 49 min of CPU), about what the first pass of R-10's whole detailed route took (2 h 10 min of CPU at 12 threads)::

   version                                              threads  markers         time        below M6        above M7
   lifted guides (X-S31 c)                                 4      545 after the first pass, stopped
   every pair of windows cut (X-S31 e)                     7      stopped in its first pass
   one cell's input and output cut (X-S31 f)               6      stopped in its second pass
   d (fin)                                                 7      2 after 20 passes, the stage failed
   g (fin2)                                                8      0               49.0 min     6.68 um          305.3 um on M8
   committed (fin3)                                      10      263 after 7 passes, 191 of them shorts on M6

Version d left two markers for 20 passes, a short and a spacing against the VSS and VDD M6 straps at (37.24, 201.02) um on ``clknet_0_clk_registers_tap_1_out``: a stack that starts under a pair of M6 straps (0.288 um each, 0.096 um apart) cannot reach a free M6 track within a 0.5 um window. Version g stretches the windows on M5, the layer below the trunk, a further 0.5 um along M5, so that such a stack can step out from under the pair; it ended clean. It left only 6.68 um below M6 (R-10: 216.01 um on 17 nets), but the check failed on 25 nets because the trunk took 305.3 um of M8. The layer set-up (``flow/route_layers.tcl``) names M8 as the top layer whenever the global router reports no routes, which is meant for the global route only, and with the other nets' guides set aside the router reports none. The committed stage answers that test from the guides it has just laid, as the detailed-route wrapper does, and the range stays M2 to M7 (its log reads ``Route layers: signals M2-M7, clock trunk M6-M7``). Without M8 the top's trunk route does not end clean: 1,257 markers after the first pass, 400, 336, 313, 273, 267 and 263 after the next six, 191 of the last ones shorts on M6. Each slice's abstract blocks M6 over its whole area (the reason for the M8 set-up of the global route), so over the slices the trunk has M7 alone, and with M2 to M5 blocked outside the pin windows the trunk nets that cross slices have no legal path across. This was read from the marker table and the layer set-up, not from the markers' places, which were not drawn. So the top's layout settings set ``TRUNK_ROUTE = 0``: its trunk stage passes the global route on unchanged, its detailed route routes the trunk with the signals, and its ECO routes the trunk again with the rest, all as in R-10. The stage stays on in the slice. fin3 read 243 markers after its 15th to 17th passes and 293 after its 20th, and was stopped just before the stage would have failed on them. A check of the top's path with the stage off (variant ``off``, 2 and 8 threads) ran the stage, which wrote the global route on unchanged, and started the detailed route through the wrapper (``Route: 22872 nets with guides``, ``Route layers: signals M2-M7, clock trunk M6-M7``); that route was stopped in its first pass to give the cores to CI, so it has no figures.

The trunk rule in one place
---------------------------

The trunk layer check's rule for the trunk nets moved, unchanged, into ``clock_trunk_nets`` in ``scripts/check_common.tcl``, which the check, the trunk route stage and the ECO now all read. The changed check, run by hand on R-10's final databases, reads what O-13 read: 166.88 um below M5 on 10 of 48 trunk nets in the slice and 216.01 um below M6 on 17 of 78 at the top. ``make bad-clock-layers`` on R-10's layouts (1 thread, a folder of its own) still fails on its planted M3 segment: ``FAIL: 11 trunk nets leave M5-M6, 186.88 um of wire below it outside stubs``. That case still runs on a slice that already fails the check, as listed before.

Own checks side by side in make signoff
---------------------------------------

The last step of ``make signoff`` now runs ``$(MAKE) -k -j $(CHECK_JOBS) own-checks sim-reset4 own-checks-bad``, with ``CHECK_JOBS`` the thread count over four (3 at 12 threads), so that the own checks, the reset run and the bad-input runs share the cores instead of running one after another (45 minutes in R-10's make command). Each run keeps its 4 threads and its own folder; the bad-input cases already had folders of their own. O-15 tested the step as ``make -k -j 3 own-checks sim-reset4 own-checks-bad CHECK_THREADS=1 CHECK_RESULTS=<R-10's results>`` on a copy of the working tree that commit 4efb7eb holds (same scripts and Makefile), with an empty build folder, at low priority beside the trials. It took 49 minutes and exited 2, on the trunk layer check alone, as the recipe should::

   check-utilization   PASS
   check-clock-layers  FAIL  slice 10 nets, 166.88 um below M5; top 17 nets, 216.01 um below M6
   check-clock-slew    PASS  every level, mode and corner
   check-clock-tree    PASS  slow, fast, typ
   check-flat-timing   PASS  func and shift at slow, fast and typ
   check-scan-shift    PASS  slice 2 chains, 1,741 flops; top 20 chains, 16,372 flops
   sim-reset4          PASS  (BENCH PASS)
   own-checks-bad      8 of 8 caught; clock-tree case: insertion 596.9 ps over 595 ps, skew 303.2 ps over 100 ps

Each verdict is O-13's, and the three side by side gave no clash of folders. This is also the first time the whole own-check and bad-input step ran from one make command on R-10's layouts; R-10's own make command was stopped in it.

Time of a whole run with the stage
----------------------------------

With the stage on in the slice only, a whole run gains the slice's trunk route, 5 to 13 minutes at 3 to 7 threads here. At the top a trunk route took 49 minutes at 8 threads (fin2), most of it in the router's first two passes over the whole die, which a whole run with the top's stage on would add too. The slice's detailed route after it ended in fewer passes than R-10's (13 and 14 against 20). The slice's ECO took 86.9 minutes at 8 threads on a shared machine (R-10: 40.2 at 12), of which 14 passes at 2 markers. R-10's whole make command took 5 h 36 min at 12 threads, so a whole run with the stage will take longer, which the next session has to plan for from its start.

Left open
---------

- Trunk layers: 3 slice nets (8.32 um) at leaf buffers among their clock gates; the fix is at placement (padding round the leaf buffers that drive gates, or their places), not tried. At the top the stage is off: the trunk nets that cross slices need a legal path with M6 blocked over the slices, for example windows or a corridor on M5 along the channels, or a trunk plan that keeps to M7 over the slices; not tried.
- Two data transitions over the limit in X-S34's slice after the ECO (137.2 and 128.9 ps at SS), on long nets that the ECO's route laid on M2 and M3; whether the fixed trunk caused them was not found.
- No whole run carries the stage yet: release 1.1 (issue section 2) was not run in this pass, since a clean ``make signoff`` with the stage did not fit in what was left of it after the trials.
- The slice's ECO on version d's route (X-S31 ``fin``) was stopped in its detailed route to give the cores to the top's trunk route; its figures are not recorded.
