Ninth pass: both levels signed off on the boundary margins, and the top's registers aimed at the slices'
=========================================================================================================

This record covers the runs after the eighth pass (``eighth_pass.rst``). The build folders of R-6 and R-7 were still on the machine. Figures are at SS with the grade's derates for setup and at FF for hold. Runs named X ran by hand on copies or on the exports of a run, in folders of their own.

What changed
------------

- Commit 591f56d: the top's clock balance aims its register branch 29 ps before the slices' pins plus the slice's own mean insertion, and adds delay buffers only while the registers are more than half a buffer (12.5 ps) short of that target (it was 15 ps). The reason is X-T5 below: the placement estimate that the balance reads overstates the slice trunk's long wires by 24 ps more than the register branch, so the routed top's registers came out 27.2 ps after the slices' registers.
- Commit b129959: the flat clock tree check prints the span of the top's own sinks. The line was never printed, since the check took a sink name without a slash for the top's, and every flattened sink name keeps the slash before its pin. The verdict is unchanged.

R-6 completed: SIGNOFF PASS at both levels on the eighth pass's flow
--------------------------------------------------------------------

R-6 is ``make signoff NUM_CORES=8`` on a clean clone of 9dc3405, begun in the eighth pass (``eighth_pass.rst``). It was in the top's ECO when the eighth pass ended, which ended the run. At 02:05 its clone was moved to 2efb496, which changes only records, README, ``doc/integration.rst`` and ``signoff/pending``, none of them a stage input, and ``make signoff NUM_CORES=8`` ran again in the same folder. The stage hashes matched, so only the top's ECO, which had no done stamp, ran again, followed by the top's final stage, both sign-off runs with ``--record``, the own checks, the four-state reset run and the bad-input runs. So the flow of R-6 ran from a clean clone and an empty folder, across two passes.

The top's ECO (E-T5), lines from ``logs/asap7/sf_top/base/5_4_eco.log``::

   ECO before at slow: setup WNS 24.2 ps, hold WNS 0.3 ps          (extracted)
   ECO before at fast: hold WNS -8.5 ps, TNS -67.9 ps
   ECO after hold repair at fast: hold WNS 10.0 ps; at slow: setup WNS 11.4 ps
   ECO on the new global route at slow: setup WNS -13.3 ps, TNS -93.5 ps
   ECO: repair round 1 on the new global route: 15 cells added    setup WNS 12.4 ps
   ECO: repair round 2 on the new global route changed nothing
   ECO after at slow: setup WNS 18.2 ps; at fast: hold WNS 6.5 ps  (extracted)
   ECO: 0 markers left, 71.08 minutes
   Swap: 0 cells swapped to SLVT; 4 drivers of slow transitions swapped to SLVT

The top's final layout F-T10 has 22,022 cells (2,899.3 um2), setup +18.2 ps and hold +5.7 ps in the flow's report, and a worst clock slew of 55.2 ps. Sign-off, each with ``--record``::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S-S17, 919 s)
      figures: setup_slack_ns=0.007082 hold_slack_ns=0.008274 cell_area_um2=3169.7 power_mw=25.48 die_area_um2=16528
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record            (S-T17, 2,861 s)
      figures: setup_slack_ns=0.018244 hold_slack_ns=0.004569 cell_area_um2=2899.3 power_mw=214.56 die_area_um2=166720

So the flow of 9dc3405 (the ECO's setup rounds, the tap order, the stray-leaf move and the boundary margins) signs off both levels. The own checks of the same layouts (O-9)::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 4.97% (1,196 of 24,049), top 0.94% (206 of 22,022)
   check-clock-slew    PASS  slice 52.3 ps at SS (46.7 FF, 47.7 TT); top 55.2 ps at SS (54.7 FF, 53.8 TT); both modes
   check-clock-layers  FAIL  slice 15 nets, 172.51 um below M5; top 19 nets, 310.25 um below M6
   check-clock-tree    FAIL  SS insertion 569.8 ps, skew 112.7 ps, from slice 6's SRAM 2 (457.1 ps) to the crossbar
                             register g_slice[0].data_q[34] (569.8 ps); FF skew 62.0 ps and TT 80.0 ps pass
   check-flat-timing   FAIL  func SS setup -30.2 ps (TNS -53.8 ps) from the top's reset register into slice 7's
                             result-queue gate enable; func FF hold -7.4 ps (TNS -328.4 ps, worst from req_data[131]),
                             func SS -3.6 ps and func TT -3.7 ps, into the top's request queues; shift passes at
                             every corner (hold +1.0 ps at FF)
   check-scan-shift    PASS  slice 2 chains, 1,741 flops; top 20 chains, 16,372 flops
   sim-reset4          PASS
   own-checks-bad      all 8 cases caught (each check fails on its planted fault)

So the slice's clock slew, which failed in R-3 (61.3 ps), passes in a whole run. The flat classes got worse than R-3's (skew 110.3 ps, setup -3.8 ps, hold -1.3 ps); the next two sections give the causes found.

Why the top's registers are late (X-T5)
---------------------------------------

The own flat clock tree check ran by hand on R-6's slice and the top's routed layout before the ECO (``5_3_fillcell.odb`` in place of the final one, in a folder of its own): skew 105.5 ps at SS, from slice 1's SRAM 2 (451.6 ps) to the crossbar register g_slice[0].data_q[34] (557.0 ps). A session of its own split the sinks::

   slice SRAM clock pins      32 sinks    451.6 to 507.8 ps, mean 470.5
   slice registers        13,928 sinks    493.0 to 537.8 ps, mean 518.6
   top's registers         2,406 sinks    528.9 to 557.0 ps, mean 545.8

So the top's registers sat 27.2 ps after the slices' registers. The clock balance aims them at the slices' pins plus the slice's own mean insertion (278.8 ps from the slice's final report), on the placement estimate. Timing the same top at the end of its clock tree stage (``4_cts.odb``, placement estimate) and after routing (extracted SPEF of the ECO's first step)::

                              slices' pins   top's registers (mean)
   placement estimate            286.6 ps        563.4 ps
   extracted, routed             244.8 ps        545.8 ps
   estimate minus extracted       41.8 ps         17.6 ps

The trunk to the slices runs over five long wires, each ending at a buffer whose input slew the estimate reads at 55 to 60 ps where extraction gives 41 to 47 ps, so each of those buffers is slower in the estimate. The register branch is mostly buffers side by side, which the estimate reads within 0.1 ps. Together with the 5.2 ps between the slice's own mean insertion and the flat one (273.6 ps), the balance aimed the registers 29 ps too late, which commit 591f56d takes off. No single clock wire value brings both ends of the estimate onto extraction: resistance 8.0e-3 and capacitance 0.14 put the pins at 244.6 ps but the registers at 526.1 ps.

The same late registers cost the flat setup path: the top's reset register launches at 548.1 ps, and the slices' result-queue gates, early in the slice's tree, capture at about 354 ps, about 109 ps after their pins.

After the ECO, the final layout reads the slices' pins at 249.2 to 255.0 ps and the latest top register at 569.8 ps, against 243.6 to 246.2 ps and 557.0 ps before it. The ECO takes every signal wire away and routes the layout again (``flow/eco.tcl``), clock nets included, and its route is slower on the clock than the first: the top's trunk layer figure grew from 244.36 um (R-3) to 310.25 um on 19 nets. The ECO's route of the clock was not read further.

Why the flat setup path misses (X-S26)
--------------------------------------

The top reads the reset path into slice 7 at +18.2 ps on the slice's view (library setup time of ``rst_n`` 204.1 ps, SS view), and flat timing reads it at -30.2 ps. An OpenSTA session on R-6's exported slice alone, with the func constraints and ``rst_n`` at an input delay of 0, read the worst setup path from ``rst_n`` into the result-queue gate enable at a slack of 833.7 ps with the grade's derates, which is a setup requirement of 244.3 ps at the pin, and at 873.9 ps with every derate set to 1.0, which is 204.1 ps, the view's figure to the tenth. So ``write_timing_model`` writes the slice's views without the grade's derates, and every setup and hold requirement at a slice input is read at the top without them. On ``rst_n``, whose path inside the slice is 341 ps long, that is 40 ps, twice the flow's 20 ps input margin, and the margin does not reach it anyway, since it tightens the slice's own paths and the view then shrinks with them. The clock-to-output arcs are cell arcs of the slice instances, which the top's grade derates, so by reasoning the outputs are not short in the same way; that was not timed. No fix is in the flow yet: the views could be written with the derates folded in, or the top's flow could derate the slice instances' checks.

R-8: the top again from its clock tree, with the new balance
------------------------------------------------------------

R-8 is ``make signoff NUM_CORES=6`` in a clean clone of 591f56d whose ``build`` folder started as a copy of R-6's (``cp -a``, at 02:30, while R-6's top ECO was running). The stage hashes of the slice and of the top's synthesis, floorplan and placement matched, so make redid the top from its clock tree stage on, on the slice of R-6: the slice's final database, GDS, views and SPEF in R-8 are byte-identical to R-6's (sha256 compared). So R-8 is not a clean-checkout run. When the top's final stage was done (05:59), make was stopped in the slice's sign-off, and both sign-off runs (``signoff run signoff/sf_slice.toml -j 4 --record`` and ``signoff run signoff/sf_top.toml -j 7 --record``) and ``make -k -j 2 CHECK_THREADS=2 own-checks sim-reset4`` ran side by side in the clone, with the recipe's commands, to fit the pass. The bad-input runs were not run on R-8; they ran on R-6 (below).

The clock tree stage (C-T10) took six delay buffers where R-6 took seven::

   Top clock: 8 tap buffers, 6 delay buffers, registers at 566.9 ps against 567.5 ps
              (slice pins 317.7 ps plus 278.8 ps less 29.0 ps)
   Clock repair: flops from 142.2 to 552.2 ps, mean 532.4 ps     (R-6: to 577.1 ps, mean 556.9 ps)

The taps, their sizes and matching buffers came out as R-6's did at 8 threads. Global route (G-T10): setup +59.9 ps, hold -17.4 ps (TNS -2,428.5 ps), no overflow. Detailed route (D-T9): 0 markers in 1 hour 20 minutes at 6 threads. The ECO (E-T6, 71.45 minutes)::

   ECO before at slow: setup WNS 22.5 ps, hold WNS -4.4 ps       (extracted)
   ECO before at fast: hold WNS -8.7 ps, TNS -21.8 ps
   ECO after hold repair at fast: hold WNS 10.0 ps; at slow: setup WNS 14.7 ps
   ECO on the new global route at slow: setup WNS -9.1 ps, TNS -46.3 ps
   ECO: repair rounds 1 to 3 on the new global route: 41, 1 and 0 cells   setup WNS 10.0 ps
   ECO after at slow: setup WNS 10.5 ps; at fast: hold WNS 7.9 ps  (extracted)
   Swap: 7 drivers of slow transitions swapped to SLVT

The final layout F-T11: 21,867 cells (2,888.5 um2), setup +10.5 ps, hold +7.5 ps, worst clock slew 55.5 ps, registers 125.7 to 539.9 ps at SS, mean 523.7 ps (R-6: to 569.8 ps, mean 550.0 ps). ``runs/sf_top_route.png`` is this layout, drawn by ``flow/layout_image.py`` in the final stage.

Sign-off and own checks of R-8::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S-S18)
      figures: setup_slack_ns=0.007082 hold_slack_ns=0.008274 ir_drop_pct=0.208 power_mw=25.48
   SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt,
                faults, record                                                                           (S-T18, drc 3,571 s)
      figures: setup_slack_ns=0.012213 hold_slack_ns=0.006354 power_mw=10.702 ir_drop_pct=0.635
      levels: sf_slice: no run of its own has judged this GDS

The top's sign-off failed on levels because it ran side by side with the slice's: ``signoff help levels`` says to run a hardened block whole, then the top, and the check looks for the block's own run with a PASS on the same GDS, which was not there yet when the top's run began. For the same reason the top's power check counted the slices without their own run's power, 10.7 mW in place of about 214 mW, and its IR drop (0.64%) is not a figure of the block. Every other check passed, with setup +12.2 ps and hold +6.4 ps. This was an error in how the runs were started, not a fault of the layout. ``make signoff`` runs the two in order. The top's sign-off ran again after the slice's had passed (S-T19, ``signoff run signoff/sf_top.toml -j 13 --record --out build/signoff-top-2``, from 07:00)::

   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record              (S-T19, drc 2,166 s)
      figures: setup_slack_ns=0.012213 hold_slack_ns=0.006354 power_mw=214.54 ir_drop_pct=1.324

So R-8's layouts are signed off at both levels (S-S18, S-T19). ``runs/signoff.csv`` is the one that their ``--record`` wrote.

The own checks (O-10)::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 4.97%, top 0.38%
   check-clock-slew    PASS  slice 52.3 ps at SS; top 55.5 ps at SS (54.9 FF); both modes
   check-clock-layers  FAIL  slice 15 nets, 172.51 um below M5; top 18 nets, 326.46 um below M6
   check-clock-tree    PASS  SS insertion 549.0 ps, skew 89.7 ps, from slice 6's SRAM 2 (459.3 ps) to a register of
                             slice 3's PUB (549.0 ps); FF 53.8 ps, TT 66.7 ps; slice part 291.6 ps at SS
   check-flat-timing   FAIL  func SS setup -26.5 ps (TNS -2,586.1 ps), hold +16.5 ps; func FF setup +192.7 ps,
                             hold +7.6 ps; func TT hold +11.2 ps; shift passes at every corner (hold +6.1 ps at FF)
   check-scan-shift    PASS  slice 2 chains, 1,741 flops; top 20 chains, 16,372 flops
   sim-reset4          PASS

So the balance takes the flat skew from 112.7 to 89.7 ps at SS, and the latest sink is now inside a slice, not at the top. Flat hold passes at every corner (R-6: -7.4 ps at FF from ``req_data`` into the top's queues), since the top's registers now capture nearer the ports' launch at the flat mean arrival. Flat setup fails on a new class, from the ``res_ready`` ports into the slices' result-queue registers. Along ``res_ready[5]`` the top's layout has four hold buffers and its input buffer in R-8 against two and the input buffer in R-6, about 45 ps more at SS. The port budgets stand at the top's mean register arrival, which moved 26.9 ps earlier with the registers (528.95 ps against 555.81 ps at SS, read on the exports of O-9 and O-10), while the slices' pins stayed, so the top's hold repair saw less hold slack on each port path into a slice, by that shift at SS and less at FF. Flat timing launches the ports at the flat mean (528.7 ps), where the same delay is a setup miss inside the slice. The slice alone reads the worst setup requirement of ``res_ready`` at 102.7 ps with the derates and 66.6 ps without them, the view's figure, so X-S26's missing derates cost 36 ps here too. Flat timing also puts that register's capture clock 179.0 ps after slice 5's pin as timed late (255.4 ps), where the slice alone has 219.3 ps after its clock port. By arithmetic, not timed: the capture clock is timed early, and with the grade's cell derates (0.95 early, 1.11 late) the top's trunk reads about 37 ps shorter early than late, which is most of that difference. This is the derate over the top's part of the tree that X-S24 (``seventh_pass.rst``) named as the likely cause of its 37.4 ps between the slice alone and flat timing.

What was not done
-----------------

- No ``make signoff`` from an empty folder has run on 591f56d. R-8 rebuilt only the top, from its clock tree stage, in a folder copied from R-6, and its sign-off and own checks ran by hand in the clone.
- The bad-input runs (``make own-checks-bad``) ran on R-6's layouts (all eight cases caught) and not on R-8's. The trunk layer case is caught on a slice that already fails the check, so on these layouts it shows only that the check still fails with more wire planted.
- ``signoff run --release`` and ``make views`` were not run in this pass.
- The two flat timing causes have no fix in the flow. Folding the derates into the slice's views changes the slice's abstract stage and every top stage after it. Derating the slice instances' checks in the top's flow changes ``flow/stage_setup.tcl``, which every stage of both levels hashes.
- The ECO's new route of the clock nets (the top's slices' pins 5 to 10 ps later, and more trunk wire below M6) was seen but not read further.
- Whether the top's hold repair needs the extra delay on the ``res_ready`` paths in its own view was read on one port only (``res_ready[5]``: two hold buffers in R-6, four in R-8).

What the next pass needs
------------------------

- A ``make signoff`` from an empty folder on the head, to confirm R-8's flat skew and to give the README's figures a clean run again.
- A fix for the flat setup class at the slice boundary: views that carry the grade's derates, or the top's flow derating the slice instances' timing checks, so that the top reads the slices' input requirements as flat timing does.
