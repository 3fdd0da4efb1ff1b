Fifteenth pass: the transition repair mended, and run R-13
==========================================================

This record covers the runs after the fourteenth pass (``fourteenth_pass.rst``). R-12's build folder was still on the machine; its clone was not, so R-12's own ``runs/signoff.csv`` rows are lost, and its figures here come from its make log and its sign-off logs.

The transition repair on R-12's slice (X-S38)
---------------------------------------------

In R-12 the transition repair (``flow/slew_repair.tcl``) stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state`` at both levels. On a copy of R-12's slice folder (4 threads each), the script as it stood stopped the same way, and so did a version that held no net with ``dont_touch``. A version that read the routed parasitics again (``estimate_parasitics -placement`` and ``read_spef`` for each corner) after the fillers were taken away and the other nets held, just before ``repair_design``, ran: 2 buffers inserted on the 2 nets, 6 nets to route again, and its route, in the same session, ended at 0 markers. Its own count then read 2 of the changed nets without wires, so the guard kept the routed layout. The database that the same session wrote had no signal net with two or more pins and no wire (read in a session of its own).

Commit c66483f makes both changes: the parasitics are read again before ``repair_design``, and the changed nets are routed in a session of their own (``route_again`` in ``flow/eco_common.tcl``, which runs ``flow/route_again.tcl``), which counts the nets without wires on the written database, fills it, connects it and writes it. The ECO's route after the power via stacks are taken away runs there too, since a route in the session that took them away still read them (R-12).

X-S38 is c66483f's ``flow/slew_repair.tcl`` on a copy of R-12's slice (4 threads, ``/var/cache/gerfalcon-sr15``)::

   Slew repair: wire15945/A at 120.8 ps
   Slew repair: wire19155/A at 121.9 ps
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   Slew repair: 6 nets to route again
   ... passes with 51, 9, 9, 2, 2 and 0 markers
   Slew repair after at slow: setup WNS 2.4 ps, hold WNS 21.1 ps
   Slew repair after at fast: setup WNS 185.8 ps, hold WNS 6.0 ps
   Slew repair: 2 pins over 114.0 ps repaired on 6 nets routed again, 0 markers, setup WNS 2.4 ps, 19.266666666666666 minutes

No data pin was over 120 ps on the new extraction, and the repaired database took the place of the routed one in the probe folder. Sign-off was not run on it.

The transition repair on R-12's top (X-T12)
-------------------------------------------

X-T12 is the same script on a copy of R-12's top in the same folder (4 threads, side by side with X-S38 and, from 15:16, with R-13). It ran to its end in 111 minutes, most of it in the first two passes of the detailed route, each of which walks the whole die::

   Slew repair: g_core[5].u_queue.head_target[1]$_SDFF_PN0_/D at 136.2 ps
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   Slew repair: 6 nets to route again
   Slew repair after at slow: setup WNS 24.6 ps, hold WNS 11.5 ps
   Slew repair after at fast: setup WNS 257.9 ps, hold WNS -2.8 ps
   Slew repair: WARNING repair left 34 markers, 0 pins over 120.0 ps, setup WNS 24.6 ps; 5_route.odb stays as routed

The pin was repaired, with setup +40.2 ps before and +24.6 ps after at SS and hold as before (the -2.8 ps at FF is on the flow's constraints, with the 40 ps ``res_ready`` hold margin that sign-off does not use), but the guard kept the routed layout for 34 markers. All 34 are Metal Spacing on M1 or M2, and every one lies between one of the top's 18 clock nets with a non-default rule (``cfg_clk``, ``clk_registers_tap_*_out``, ``clknet_0_*``) and a supply net or a signal net; none names a net that the repair changed (``_03553_``, ``net19108``, ``net28922``, ``net28923`` and the pins' nets), read by comparing the repaired database with the routed one. Those wires are the ECO's, whose full detailed route read 0 markers (E-T9); the route beside fixed wires, which gives the clock nets no guides, reads markers that the full route did not. Commit 4360062 has the guard count a marker unless all its sources are nets that the repair did not route, log the ones left out for sign-off, and stop on a report that it cannot read whole (``count_markers_on``). On X-T12's report it counts 0 and leaves out 34; with ``clknet_0_cfg_clk`` taken as routed it counts 5; on a marker without a source line it stops with an error. The whole script with that change has not run on a layout yet: R-13 is its first run.

Run R-13
--------

R-13 began as ``make signoff NUM_CORES=14`` on a clean clone of c66483f with an empty build folder (``/var/cache/gerfalcon-release13``) at 15:16. The slice's stages through its detailed route ran in 73 minutes (R-12: 84, with other runs beside it) with the same figures as R-11's and R-12's. At 17:00, with the slice's ECO in its detailed route, the run was stopped, the clone was brought to 4360062, and the same command was started again in the same folder; only the slice's ECO and the stages after it run again. Like R-12, R-13 is therefore not a clean-checkout run of one commit, though every stage that it keeps was made from inputs that 4360062 holds unchanged.

R-13's slice, from the restart (E-S10, F-S14, S-S22):

- ECO (61.1 minutes at 14 threads): every figure up to its detailed route as in R-12 (setup -14.8 ps at SS before, +10.4 ps after the rounds on the new global route, 241 cells added); 3 markers after 24 passes, the same three via stacks taken away, and the route in a session of its own then ended at 0 markers (``ECO: 0 markers left, 61.05 minutes``); 67 of 67 trunk nets kept their wires; setup -22.2 ps at SS on the routed extraction, +2.1 ps after 165 cells swapped to SLVT, hold +6.0 ps at FF;
- transition repair (8.9 minutes): ``Slew repair: 2 pins over 114.0 ps repaired on 6 nets routed again, 0 markers on them, setup WNS 2.4 ps``;
- final layout: 24,055 cells, 3,168.2 um2 of cell area (``runs/sf_slice_route_r13.png``, written by the flow's final stage);
- sign-off, run by the recipe with ``--record``: ``SIGNOFF PASS sf_slice: 28 passed``, electrical among them (13 of 13 items), setup +2.4 ps, hold +6.2 ps, 25.48 mW. The rows that it wrote to ``runs/signoff.csv`` are committed.

R-13's top, as far as it had run when this pass ended: built from 18:19 on the slice's final views; its detailed route ended at 0 markers at 19:35; its ECO read setup +27.7 ps at SS and hold -0.5 ps at FF (on the flow's constraints, with the 40 ps ``res_ready`` hold margin) before repair, and +12.6 ps and +10.9 ps after its rounds on the new global route (75 cells added); at 20:01 its full detailed route was in its early passes (9,803 markers). The top's transition repair with 4360062's guard, its final stage, its sign-off, the own checks and the bad-input runs had not run. The run is left in its folder: the same command in the same clone takes it up again from the stages that it has finished.

Left open at the end of this pass
---------------------------------

- No whole run of one commit from a clean checkout has ended. The whole ``make signoff`` takes about 6.5 hours at 14 threads (R-12 and R-13: slice through detailed route 73 to 84 minutes, slice ECO 61 to 72 minutes, top flow about 2 hours 10 minutes, top sign-off about 90 minutes).
- The top's transition repair with the guard of 4360062 has not run on a layout (R-13 is its first run).
- The top's clock transition at the odd root's loads (73.5 ps in R-12) and the trunk layers at both levels stand in ``signoff/pending``. The comment in ``flow/sf_top/clock.tcl`` that wires of about 1.4 slice pitches meet the 60 ps limit at SS does not hold for the root wires of 1.14 pitches; it was left as it is, since R-13 runs that file.
