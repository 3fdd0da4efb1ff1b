Fourteenth pass: the slice ECO's last markers, the top's floorplan check, and run R-12
======================================================================================

This record covers the runs after the thirteenth pass (``thirteenth_pass.rst``). R-11's folder (R-11 and X-S36) was still on the machine.

The slice ECO's last markers (X-S37)
------------------------------------

X-S36 had stood at 3 markers from about the 15th pass of the ECO's full detailed route and did not finish. X-S37 replayed that ECO on a copy of R-11's folder (scripts of 911b9ba, 8 threads, the detailed route cut at 18 passes and its database written). Every figure up to the route was the same as X-S36's (setup -14.8 ps before, +10.4 ps after the rounds on the new global route), and the route ended at the same 3 markers. All three are M3 spacing between a signal wire and the M3 pad of a power via stack, where a follow-pin rail is joined to an M5 stripe::

   Metal Spacing  net:_10779_ net:VSS   (129.546, 48.043) - (129.555, 48.077) on M3
   Metal Spacing  net:VSS net:net18322  (127.386, 48.043) - (127.395, 48.077) on M3
   Metal Spacing  net:VDD net:net17546  (127.677, 48.313) - (127.692, 48.347) on M3

The place is a dense part of the PUB slot words (XNOR2x2, BUFx12 and scan flip-flops under two stripe pairs 2.16 um apart). No cell in the window from x 126.5 to 130.5 um and y 47.5 to 49.0 um round them was added, moved or resized by the ECO, so the markers come from the route and not from the repair. Three trials on X-S37's routed database (4 threads each):

- a second ``detailed_route`` from the routed wires, 5 passes: 3 markers after each;
- the 158 signal nets whose guides touch the markers' boxes widened by 0.3 um had their wires taken away and were routed again beside the other nets' fixed wires: 3,584 markers after the first pass and 120 after the eleventh, its last;
- the three via stacks under the markers taken away (6 shapes each: the rail's via, the pads on M2 and M3 and the vias up to M5), then one pass from the wires: 0 markers.

On X-S37's database after the removal, the VSS rail at y 48.06 um, which lost two neighbouring stacks, keeps 17 joins, the nearest at x 125.2 and 131.7 um, and the VDD rail at y 48.33 um keeps 18, the nearest at x 125.4 and 129.7 um. Whether the slice's grid still meets its IR drop share is for sign-off's power grid and IR checks on the layout that the flow builds. The ECO (``flow/eco.tcl``, commit 3d5bd9a) now stops its full route after 24 passes, takes away each power via stack that holds a marker (``remove_marked_power_vias`` in ``flow/eco_common.tcl``), logs each one, and routes again from the wires, for 16 passes at most. Markers without a power net are left to that route. At that commit the second route ran in the same session as the removal, and ``flow/slew_repair.tcl`` did the same after its own route; R-12 below shows why both were changed.

The top's floorplan and scan check on a placed top (O-16)
---------------------------------------------------------

O-16 is ``make top-check TOP_SLICE_VIEWS=grt NUM_CORES=4`` on a clean clone of 911b9ba with an empty build folder, which built the slice to its global route, the slice's views from that route, and the top through placement; then ``make check-floorplan bad-floorplan CHECK_THREADS=1`` in the same clone. The check passed on the placed top, with every slice fixed and in R0, the channels between slices 5.38 to 5.43 um (at most 12), every pin on its side beside its slice, signal pins up to M7 and supply pins on M9, and all four chains closed from ``scan_in[k]`` to ``scan_out[k]``::

   ok    chain 16 runs from scan_in[16] to scan_out[16] through 802 flops
   ok    chain 17 runs from scan_in[17] to scan_out[17] through 802 flops
   ok    chain 18 runs from scan_in[18] to scan_out[18] through 803 flops
   ok    chain 19 runs from scan_in[19] to scan_out[19] through 38 flops
   ok    the chains hold all 2445 scan flops (2445)
   PASS: floorplan check, all passed

It passed on the placed slice too. On the bad input, in which two links of chain 16 are swapped (``SI`` of ``g_core[0].u_queue.entry[181]`` and ``entry[170]``), chain 16 still runs from port to port but through 797 flops, so the check failed::

   FAIL  the chains hold all 2445 scan flops (2440)
   FAIL: floorplan check, 1 failed

This top was placed on the slice's global-route views, as ``TOP_SLICE_VIEWS=grt`` builds it; a release build places it on the slice's final views, whose pins the same slice floorplan script places. The excerpt of both runs is ``runs/o16_top_floorplan_check.txt``.

Run R-12: ``make signoff NUM_CORES=14``, interrupted and taken up again
-----------------------------------------------------------------------

R-12 began as ``make signoff NUM_CORES=14`` on a clean clone of 911b9ba with an empty build folder (``/var/cache/gerfalcon-release12``), at 02:01. Every stage of the slice up to its detailed route gave the same figures as R-11's (the flow repeats exactly at a fixed thread count): the trunk route stage 67 trunk nets, the detailed route 0 markers. In the slice's ECO, whose detailed route was standing at 3 markers as in X-S36, the run was stopped at 04:17, the clone was brought to 3d5bd9a (the 24-pass bound and the power via stack removal), and the same command was started again in the same folder at 04:18. Only the slice's ECO and the stages after it ran again. R-12 is therefore not a clean-checkout run of one commit.

Slice ECO (E-S9, 72.0 minutes at 14 threads):

- setup -14.8 ps at SS before, +10.4 ps after the rounds on the new global route (241 cells added), hold +10.1 ps at FF;
- detailed route: 3 markers after 24 passes, the three M3 spacing markers of X-S37; the three via stacks were taken away and logged::

     ECO: removed the VSS via stack of 6 shapes under M5 at (129.551, 48.060), marker on M3 with net:_10779_
     ECO: removed the VSS via stack of 6 shapes under M5 at (127.391, 48.060), marker on M3 with net:net18322
     ECO: removed the VDD via stack of 6 shapes under M5 at (127.685, 48.330), marker on M3 with net:net17546

- the second detailed route, in the same session, still read the stacks and ended at 6 markers (the same three, each reported twice): ``ECO: 6 markers left``. A session that loads the written database routes without them (X-S37, fifth trial), so the second route now runs in a session of its own (commit c66483f, ``flow/route_again.tcl``);
- 67 of 67 trunk nets kept their wires; setup -22.2 ps at SS on the routed extraction, +2.1 ps after the threshold voltage swap (165 cells), hold +6.0 ps at FF;
- the transition repair listed ``wire15945/A`` at 120.8 ps and ``wire19155/A`` at 121.9 ps, then stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``; the ECO caught it and kept the routed layout.

Slice sign-off (S-S21, ``signoff run`` with ``--record`` from the recipe): ``SIGNOFF FAIL sf_slice (not signed off): 27 passed; failed: electrical``. Grid, placement, LVS, routing, DRC, IR, power, slack and the function checks passed on the layout with the three via stacks taken away. Electrical failed on the two pins that the transition repair had listed::

   fail slew/func/SS: 2 pins over; worst wire19155/A 0.1219 ns (at most 0.12), wire15945/A 0.1208 ns (at most 0.12)

Top (E-T9, F-T14): the top was built from synthesis on the slice's new views, 05:42 to 07:51. Its ECO took 44.9 minutes: setup -6.6 ps at SS before, +40.2 ps after, hold -12.7 ps before and -2.8 ps after at FF on the flow's constraints (which keep a hold margin of 40 ps on ``res_ready`` that sign-off does not use), 0 markers after 24 passes. Its transition repair listed ``g_core[5].u_queue.head_target[1]$_SDFF_PN0_/D`` at 136.2 ps and stopped at the same EST-0104. The final top has 23,730 cells and 3,084.4 um2 of cell area.

Top sign-off (S-T22) did not finish: the pass ended while it ran. Its log holds 21 checks, each a pass but electrical::

   fail slew/func/SS: 1 pins over; worst g_core[5].u_queue.head_target[1]$_SDFF_PN0_/D 0.1362 ns (at most 0.12)

DRC, levels, goals and record had not run. Own checks in the recipe (O-17), all on R-12's final layouts:

- floorplan check PASS at both levels (the top's first run on a placed top of the whole flow), utilization PASS, scan shift PASS (slice 2 chains and 1741 flops, top 20 chains and 16373 flops), sim-reset4 PASS;
- flat clock tree PASS at each corner (skew 88.0 ps at SS), flat timing PASS in both modes at each corner (setup +2.1 ps at SS, hold +6.2 ps at FF);
- slice clock slew PASS at each corner;
- top clock slew FAIL at each corner: ``clk_trunk_odd_north/A`` 73.5 ps and ``clk_trunk_odd_south/A`` 73.2 ps at SS (limit 60 ps); ``clk_trunk_even_north/A`` reads 60.0 ps. Both are loads of the odd root buffer (``BUFx24``) at the column's west edge, 110.6 um away (Manhattan, 1.14 slice pitches of 96.9 um); its net has 12.1 um on M5 besides 58.7 um on M6 and 36.9 um on M7, the even root's net none on M5;
- trunk layers FAIL: slice 9.41 um below M5 on 3 nets, top 185.05 um below M6 on 16 nets;
- every one of the 9 bad inputs was caught.

The slice's routed layout is ``runs/sf_slice_route_r12.png`` and the top's ``runs/sf_top_route_r12.png``, both written by the flow's final stage of R-12.
