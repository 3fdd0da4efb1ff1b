Sixth pass: transition repair on the ECO's own route, and the release run
========================================================================

This record covers the runs after the fifth pass (``fifth_pass.rst``). The release run R-1 is ``make signoff NUM_CORES=8`` on a clean clone of commit 284a0dc, with an empty build folder: it built both levels from synthesis, signed each off with ``--record``, and ran the own checks, the four-state reset run and the bad-input runs. Its stages are named like the earlier passes' (P-S12 to F-S6 for the slice, P-T11 to F-T7 for the top, S-S10 and S-T11 for the sign-off runs, O-6 for the own checks). The trial runs named X ran on copies in folders of their own. Figures are at SS with the grade's derates for setup and at FF for hold.

What changed
------------

- The post-route ECO repairs transitions again on its own global route (commits d9402a7 and 284a0dc). The ECO routes the repaired layout globally from scratch, as in the fifth pass, and then estimates parasitics on that route, repairs transitions and capacitance with the flow's margins, legalizes the new cells with every other cell locked, and routes the changed nets incrementally. The round repeats, up to three times, until repair changes nothing.
- The clock repair takes out a leaf buffer that the stray-register step leaves without a load (F-T6: ``clk_registers_tap_6``).
- ``flow/typ_corner.tcl`` holds the set-up of the typical corner that ``flow/eco.tcl`` and ``flow/vt_swap.tcl`` each carried.
- After R-1 started (commit 3cab0ef, not in R-1): the threshold-voltage swap after the ECO also swaps the LVT driver of every net with a load over 108 ps at SS to SLVT, where the transition falls, setup stays at or above its margin and hold keeps its floor; and it reads a pin's slack in ps, so that its 5 ps setup margin counts (see X-S21).

Why the second route lengthened nets (X-S18)
--------------------------------------------

The 54 slew pins of S-S8 were read against the two routes of F-S5: the first route (``5_3_fillcell.odb``) and the ECO's route (``5_route.odb``), with ``report_wire_length -detailed_route`` on each pin's net. Every one of them had grown, most by half to two and a half times, for example::

   pin            pin span   first route   ECO route
   place11517/A    75.7 um      81.0 um     181.3 um
   place11332/A    75.1 um      75.6 um     188.6 um
   place11543/A    72.7 um      82.2 um     176.6 um
   place12136/A    81.3 um      53.7 um     148.7 um

The ECO's route guide for ``net17974`` (the net of ``place11517/A``) runs west from the driver at x 55 um to x 36 um and back east to x 98 um, a detour of the global route itself, although the ECO's global route ended with no overflow and a total wire length of 375,280 um against the first route's 387,392 um. The first route's global-route stage repairs transitions on its own guides after routing, so that detours it makes are seen there. The ECO repaired on the first route's extraction and then routed again, so nothing saw the detours of its own route. At the top the same comparison showed smaller growth (85.2 to 112.6 um on ``net21229``, 92.5 to 93.4 um on the net of ``_21602_/A1``).

One round of repair on the ECO's route (X-S19)
----------------------------------------------

The ECO of commit d9402a7 (one round) ran on F-S5's route in the old build folder at 8 threads. Its transition repair on the new global route found 84 violations and added 127 buffers; the ECO then ended with no marker in 25.3 minutes and the swap took 107 cells to SLVT. ``signoff run signoff/sf_slice.toml --only timing,electrical -j 4`` on it (2 minutes 22 seconds, SIGNOFF PARTIAL)::

   fail slew/func/SS: 3 pins over; worst place11651/A 0.1294 ns (at most 0.12), wire18968/A 0.1248 ns
   figures: setup_slack_ns=0.000686 hold_slack_ns=0.006764

So 51 of the 54 pins were gone. The three left were on nets that the round itself had made: ``net18953``, from the round's new BUFx10 ``wire18954`` to ``place11651``, spans 68 um and was routed at 124.3 um. Commit 284a0dc therefore repeats the round until repair changes nothing.

Clock trunk below its layers (X-S20, X-S22)
-------------------------------------------

X-S20 ran the global route of the fifth pass's slice clock tree (C-S6) again at 4 threads, with the flow's layer set-up, and summed each trunk net's guides by layer. Of the 240 clock nets, 63 drive no register clock pin. Most of them kept to M5 and M6 apart from the stacks of guides at their pins (about 2.3 um a pin), but four nets of gated clocks had long runs on M4::

   net                                                   guides below M5   above
   clknet_0_u_pub.g_slot[1].u_slot_gate.gated_clk             77.5 um      36.5 um   (9 pins)
   clknet_0_u_compare_stage.stage_clk                         67.3 um      13.1 um   (9 pins)
   clknet_0_u_result_queue.g_entry[1].u_entry_gate.gated_clk  51.3 um       9.7 um   (9 pins)
   clknet_0_u_result_queue.g_entry[0].u_entry_gate.gated_clk  47.9 um      12.0 um   (9 pins)

Setting the clocks propagated before the route changed nothing. So the global router does not hold every trunk net to the clock layers that ``set_routing_layers -clock`` gives, and the detailed router adds more below (F-S5's check read 51.6 um of M4 on the first net). At the top the guides kept to M6 and M7 apart from one net (19.4 um), and the detailed router took ``clk_trunk_root_odd_out`` 37.9 um along M5, which is also why that net's loads read 65.4 ps of clock slew in O-5: the even root's net of the same length, on M6 and M7, read 46.8 ps.

X-S22 took the fourth pass's trunk-first route (X-S8) into the flow on a copy of R-1's slice global route, at 6 threads: the trunk nets routed alone with M2 to M4 blocked outside a window round each pin (49 nets, 167.6 um of guide lifted onto M5 and M6, 1.1 minutes), and the ECO kept the trunk's wires. The main detailed route that followed in the same session read 1,099,918 violations at 30% of its first pass after 27 minutes and was stopped. The stage had redone pin access for 4,608 pins only, so the router most likely still held the obstructions that the trunk route had used, although they had been removed from the database. This is the third approach to the trunk's layers that did not close them: the clock layer range of the global route (every pass since the second), the trunk routed first (X-S8), and the trunk routed first within the flow (X-S22).

A last transition on each level (X-S21)
---------------------------------------

R-1's sign-off left one pin over the limit at each level, by 0.6 ps: ``wire16511/A`` at 120.6 ps in the slice and ``place19437/A`` at 120.6 ps at the top (S-S10, S-T11). X-S21 ran ``flow/vt_swap.tcl`` as changed in commit 3cab0ef on a copy of the slice's final route of R-1 (its ``5_route.odb`` and the ECO's SPEF) at 4 threads. OpenROAD read the same 120.6 ps at ``wire16511/A`` as sign-off did. The swap took 14 drivers of loads over 108 ps to SLVT, none put back::

   Swap pass 1: 20 cells swapped, setup WNS 8.1 ps
   Swap: wire16511/A from 120.6 to 114.6 ps with wire16512 on SLVT
   Swap: place11311/A from 116.8 to 114.5 ps with wire18137 on SLVT
   Swap: wire18984/A from 117.0 to 111.9 ps with wire18985 on SLVT
   Swap: 14 drivers of slow transitions swapped to SLVT, 0 put back
   Swap after at slow: setup WNS 8.1 ps, TNS 0.0 ps, hold WNS 24.4 ps
   Swap after at fast: setup WNS 202.0 ps, TNS 0.0 ps, hold WNS 8.1 ps

The same script on a copy of the top's final route of R-1 (4 threads) read ``place19437/A`` at 120.6 ps too, and swapped 3 drivers with setup and hold unchanged::

   Swap: _22435_/A1 from 112.6 to 101.7 ps with place21436 on SLVT
   Swap: place19437/A from 120.6 to 110.3 ps with place19438 on SLVT
   Swap: place18824/A from 112.3 to 105.0 ps with place18825 on SLVT

In the slice, the first line also shows the fix of the slack's unit: with the 5 ps margin counted, 20 more cells on failing or near-failing paths went to SLVT and setup rose from +0.9 to +8.1 ps. Neither trial wrote a final layout or was signed off. The change is in the flow from commit 3cab0ef on, which R-1 does not include.

The release run (R-1)
---------------------

``make signoff NUM_CORES=8`` ran on a clean clone of commit 284a0dc, with ``build`` linked to an empty folder, and ended after 13,855 s (3 hours 51 minutes) with exit 2, since sign-off and three own checks did not pass. Trials at 4 to 6 threads, and from 12:11 on the second run R-2 at 6 threads, ran beside it. The slice was built from synthesis to its views in 75 minutes, the top on the slice's final views in 81. The stage figures::

   slice  3_place  Setup at slow: WNS -31.7 ps    Hold at fast: WNS 1.4 ps
          4_cts    Setup at slow: WNS 0.2 ps     Hold at fast: WNS -18.0 ps    Clock pins 2118, worst slew 61.2 ps
          5_1_grt  Setup at slow: WNS 8.9 ps     Hold at fast: WNS -6.9 ps     no overflow
          route    27 min 52 s to no marker
          ECO      transition repair on its own route: round 1 84 violations, 127 buffers; round 2 5 and 5;
                   round 3 none; 0 markers in 27.2 minutes; 127 cells swapped to SLVT, setup -28.5 to +0.9 ps
          6_final  Setup at slow: WNS 0.9 ps     Hold at fast: WNS 8.0 ps      23,851 cells, 3,135.5 um2
   top    3_place  Setup at slow: WNS -11.4 ps    Hold at fast: WNS 7.1 ps
          4_cts    Setup at slow: WNS 0.1 ps     Hold at fast: WNS -2.0 ps
          5_1_grt  Setup at slow: WNS 6.5 ps     Hold at fast: WNS -14.7 ps    no overflow
          route    26 min 56 s to no marker
          ECO      transition repair on its own route: round 1 23 violations, 32 cells; round 2 found 4 and changed
                   nothing; 0 markers in 33.2 minutes; no swap needed
          6_final  Setup at slow: WNS 16.2 ps    Hold at fast: WNS 7.0 ps      22,445 cells, 2,939.4 um2

The slice's stages up to the global route came out as in the fifth pass (the same figures at each stage, and the same clock repair lines), since their inputs did not change; the ECO's first round repeated X-S19's 84 violations and 127 buffers. At the top the stray-register step moved no register this time, so no leaf was emptied.

Sign-off, ``--record`` (S-S10, S-T11)::

   SIGNOFF OPEN sf_slice (not signed off): 27 passed; open: electrical
      fail slew/func/SS: 1 pins over; worst wire16511/A 0.1206 ns (at most 0.12)
      figures: setup_slack_ns=0.000924 hold_slack_ns=0.008145 power_mw=25.441 die_area_um2=16528
   SIGNOFF OPEN sf_top (not signed off): 27 passed; open: electrical, levels
      fail slew/func/SS: 1 pins over; worst place19437/A 0.1206 ns (at most 0.12)
      fail sf_slice: build/signoff/sf_slice/report.json says OPEN
      figures: setup_slack_ns=0.008402 hold_slack_ns=0.010275 power_mw=214.41 die_area_um2=1.6672e+05

Drop: slice 0.211% on VDD and 0.266% on VSS (1.86 mV), top 0.898% and 1.322% (9.25 mV). The pending list of commit 284a0dc still described the fifth pass's transitions (54 and 14 pins); sign-off took the one pin at each level as open under those rows. ``signoff/pending`` now states R-1's figures.

``signoff run signoff/NAME.toml --release`` then ran on each level of R-1 at 3 cores each (S-S11, S-T12, in ``build/signoff-release``)::

   SIGNOFF FAIL sf_slice (not signed off): 28 passed; failed: electrical
   SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: electrical, levels

The release bars fail on the same items that the recorded runs left open, and on nothing else. The slice's run took 510 s to its electrical result and the top's about 60 minutes at 3 cores, beside R-2.

The own checks of R-1 (O-6)::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 3.01% (718 of 23,851), top 0.31% (69 of 22,445)
   check-clock-slew    FAIL  slice 61.3 ps at SS, clock_stray_buffer_0/A (53.9 ps FF, 55.9 ps TT); top within 60 ps,
                             53.6 ps at most
   check-clock-layers  FAIL  slice 18 nets, 184.97 um below M5; top 12 nets, 245.74 um below M6
   check-clock-tree    PASS  SS insertion 555.2 ps, skew 99.5 ps; FF 341.6 and 49.0; TT 419.0 and 66.8;
                             slice part 290.0 ps at SS against its 280 ps budget
   check-flat-timing   FAIL  func SS setup -3.3 ps (TNS -11.0 ps), hold +11.4 ps; func FF hold +3.4 ps;
                             func TT setup +136.3, hold +8.7 ps; shift met at SS and FF (+604.6, +772.2 ps setup)
   check-scan-shift    PASS  slice 2 chains (870, 871); top 20 chains, 16,372 flops
   sim-reset4          PASS

The flat setup miss runs from ``res_ready[0]`` into the enable of slice 0's result-queue clock gate ``g_entry[1]``, and slices 1, 2, 5 and 7 miss by 0.6 to 2.6 ps on the same path. The flat check loaded 1,121 drivers without parasitics ("Found 1121 unannotated drivers", 1,119 in O-5); which nets they are was not read, so the flat figures may be slightly optimistic on those nets, a weakness of this check. The flat clock tree now passes at SS: the slice's SRAM 2 arrives at 455.7 ps in slice 6 and the latest sink at 555.2 ps.

``make own-checks-bad`` caught all eight planted faults. This time the flat-timing plant shows its own effect: it failed at TT (-638.2 ps) where the good layout passes (+136.3 ps), and so did the clock-tree plant (insertion 595.0 ps, skew 302.4 ps, against a passing layout). The clock slew and trunk layer plants fail on layouts that fail already, so only their figures show the plant: 20 clock pins over against 1, and 204.97 um of low trunk against 184.97.

``make views NUM_CORES=4`` on R-1's databases took 2 minutes 38 seconds and passed: both GDS files read in KLayout (167 cells in ``sf_slice.gds``, 179 in ``sf_top.gds``, 8 slices merged and equal to the slice's GDS on 13 layers), the manifest lists 17 files, each from commit 284a0dc. The mean ``clk`` arrival at the top's registers is 488.6, 368.4 and 300.1 ps at SS, TT and FF, ``cfg_clk``'s 106.3, 81.2 and 66.8 ps, and the slice's 248.9 ps at SS. The read-back of the top in ``shift`` at SS reads setup -207.0 ps (-301.6 ps in the fifth pass) where sign-off's ``shift`` timing is met; the path was not read, so this stays a gap between the read-back and sign-off.

The second run (R-2), in progress
---------------------------------

``make signoff NUM_CORES=6`` started at 12:11 on a clean clone of commit 3cab0ef, which adds the driver swap of X-S21, with an empty build folder. Its slice was built from synthesis to its views by about 13:36. Its ECO repeated R-1's three rounds (127 and 5 buffers, then none) and ended with no marker in 29.4 minutes, and the swap then took 162 cells to SLVT on failing and near-failing paths (setup -28.5 to +8.1 ps) and 14 drivers of slow transitions, the same 14 as in X-S21, with ``wire16511/A`` at 114.6 ps. ``signoff run signoff/sf_slice.toml --only timing,electrical -j 3`` on that slice (S-S12, SIGNOFF FAIL, 7 passed)::

   FAIL  electrical   13 of 14 items passed, 98 s
           fail pending/*: nothing fails under the pending row sf_slice:electrical: remove the row
   figures: setup_slack_ns=0.008129 hold_slack_ns=0.008145

So every transition of the slice is within the limit there, and only the pending row, which still holds R-1's pin, fails. The top of R-2 was built on these slice views by 15:11. Its ECO ran three rounds (28 and 1 cells, then none) and its swap took 4 drivers, with ``place19437/A`` from 118.5 to 108.4 ps (setup +16.7 ps, hold +1.5 ps at FF in the ECO's own view). ``signoff run signoff/sf_top.toml --only timing,electrical -j 3`` on it (S-T13, SIGNOFF FAIL, 7 passed)::

   PASS  slack        30 of 30 items passed, 98 s
   FAIL  electrical   13 of 14 items passed, 98 s
           fail pending/*: nothing fails under the pending row sf_top:electrical: remove the row
   figures: setup_slack_ns=0.003714 hold_slack_ns=0.007189

So R-2's layouts meet every transition at both levels, with setup and hold met. Its whole sign-off was about to start when this record was written. The run stops with the session, and its sign-off with the pending list of commit 3cab0ef would fail on the stale rows in any case. So R-2 is not a signed-off run. Its build folder is kept for the next pass.

Release 1.0
-----------

The three exit criteria of the release do not all hold in R-1: sign-off has one transition at each level, and the trunk layer report has wire below its layers; the testbench's latency (5 cycles) and throughput (4.00 requests per clock) runs pass. Each open class has had three or more different attempts (transitions: the extraction-based ECO of F-S4 and F-S5, the incremental route of X-S16 and X-S17, and the repair on the ECO's own route of X-S19 and R-1; trunk layers: the global route's clock range, X-S8 and X-S22), so release 1.0 goes out from R-1's layouts, commit 284a0dc, with the design not signed off and each open item limited as ``signoff/pending`` states.

What the next pass needs
------------------------

- A whole run with the driver swap of commit 3cab0ef, with the pending rows of both levels' transitions and of the top's levels removed first: R-2's layouts meet every transition and setup and hold at both levels in sign-off's timing and electrical checks.
- The slice's stray leaf (61.3 ps): feed it from a lower level of the tree, or split it.
- The trunk layers: find why the global router leaves four gated-clock nets on M4 (X-S20), and why the detailed router of X-S22 kept the trunk route's obstructions.
- Flat setup at the result-queue clock gates: 3.3 ps of margin on ``res_ready`` into the gate's enable.
- Read the 1,121 drivers that the flat check leaves without parasitics, and the read-back's shift path at the top.

