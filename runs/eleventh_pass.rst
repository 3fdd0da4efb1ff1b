Eleventh pass: a whole clean run with the folded views and the res_ready margin, and flat setup closed
======================================================================================================

This record covers the runs after the tenth pass (``tenth_pass.rst``). The build folder of R-9 was still on the machine. Figures are at SS with the grade's derates for setup and at FF for hold. Runs named X or O that ran by hand used folders of their own and read the release folders only.

R-10: make signoff from an empty folder on a4fb6df
--------------------------------------------------

R-10 is ``make signoff NUM_CORES=12`` on a clean clone of a4fb6df, the tenth pass's head, which carries commits f541c72 (the grade's derates folded into the slice's timing views) and f5faa0c (a 40 ps hold margin on ``res_ready`` in the slice's flow). ``build`` was linked to an empty folder. The run started at 14:25 and its flow ended at 18:29. At 12 threads the slice's detailed route took 45.5 minutes and its ECO 40.2 minutes. The top's detailed route took 37.4 minutes and its ECO 46.9 minutes. A trial at 3 threads (X-S30 below) shared the machine during the slice's stages.

The ECOs, lines from ``logs/asap7/*/base/5_4_eco.log``::

   slice  ECO before at slow: setup WNS -20.3 ps, TNS -62.5 ps; at fast: hold WNS 5.2 ps
          ECO after at slow: setup WNS -4.9 ps, TNS -4.9 ps; at fast: hold WNS 7.0 ps; 0 markers left, 40.2 minutes
          Swap pass 1: 12 cells swapped, setup WNS 5.2 ps; 6 drivers of slow transitions swapped to SLVT
   top    ECO before at slow: setup WNS -12.7 ps, TNS -12.7 ps (g_slice[7].u_slice/rst_n); at fast: hold WNS -0.2 ps
          ECO after setup repair at slow: setup WNS 10.4 ps
          ECO after at fast: hold WNS 9.1 ps; 0 markers left, 46.9 minutes; after the swap, setup WNS 19.9 ps at slow

The final layouts are F-S12 (24,032 cells, 3,167.1 um2) and F-T13 (21,921 cells, 2,906.4 um2). Both are new layouts, since the slice's flow constraints changed. ``runs/sf_slice_route_r10.png`` and ``runs/sf_top_route.png`` are R-10's pictures, drawn by ``flow/layout_image.py`` in the final stage. Sign-off, each with ``--record``::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S-S20)
      figures: setup_slack_ns=0.005207 hold_slack_ns=0.008029 cell_area_um2=3167.1 power_mw=25.462 die_area_um2=16528
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record            (S-T21)
      figures: setup_slack_ns=0.019917 hold_slack_ns=0.004461 cell_area_um2=2906.4 power_mw=214.48 die_area_um2=1.6672e+05

IR drop: slice 0.20% on VDD and 0.24% on VSS, top 0.90% on VDD and 1.32% on VSS (``signoff/*/ir/*.log``). ``runs/signoff.csv`` is the file that both ``--record`` runs wrote.

Own checks on R-10's layouts
----------------------------

The make command runs the own checks after both sign-off runs, which would have ended after this pass's records had to be committed. So the same own checks also ran by hand (O-13) on R-10's final databases, from a clone of a4fb6df with ``make own-checks CHECK_THREADS=3 CHECK_RESULTS=<R-10's results> CHECK_DIR=<own folder>``, started when R-10's flow ended, and ``make sim-reset4`` ran in the same clone::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 4.18% (1,005 of 24,032), top 0.62% (137 of 21,921)
   check-clock-slew    PASS  slice 53.2 ps at SS (44.7 FF, 45.7 TT); top 52.7 ps at SS (52.2 FF, 51.3 TT); both modes
   check-clock-layers  FAIL  slice 10 nets, 166.88 um below M5; top 17 nets, 216.01 um below M6
   check-clock-tree    PASS  insertion 542.4 ps and skew 83.8 ps at SS, 342.1 and 48.4 ps at FF, 415.0 and 61.1 ps at TT;
                             slice part 287.3 ps at SS
   check-flat-timing   PASS  func SS setup +5.2 ps, hold +17.1 ps; func FF setup +228.2 ps, hold +8.0 ps; func TT setup
                             +166.8 ps, hold +11.8 ps; shift SS hold +13.4 ps, FF hold +5.5 ps, TT hold +7.9 ps
   check-scan-shift    PASS  slice 2 chains, 1,741 flops; top 20 chains, 16,372 flops
   sim-reset4          PASS  (BENCH PASS, 1 passed, 0 failed)

The only failing check is the trunk layer check. The make command's own run of the same checks (O-14) started at 19:21, after the top's sign-off, and had got this far when these records were committed at 20:05::

   check-utilization   PASS
   check-clock-slew    PASS  every level, mode and corner (12 runs)
   check-clock-layers  FAIL  slice 10 nets, 166.88 um below M5; top 17 nets, 216.01 um below M6
   check-clock-tree    PASS  skew 83.8 ps at SS, 48.4 ps at FF, 61.1 ps at TT
   check-flat-timing   func SS setup +5.2 ps, hold +17.1 ps; func FF setup +228.2 ps, hold +8.0 ps; func TT setup
                       +166.8 ps, hold +11.8 ps; the shift runs were still running

Each figure so far equals O-13's. The shift runs of flat timing, the scan shift, ``sim-reset4`` and the bad-input runs of the make command had not run when the records were committed, so for these the figures are O-13's (and O-12's for the bad inputs).

Flat setup at the slice boundary
--------------------------------

The tenth pass traced R-9's flat setup miss (-26.5 ps from ``res_ready`` into the slices' result queues) to two causes: views without the grade's derates, and hold buffers that the top put on the shared ``res_ready`` nets. R-10 is the first whole run with both fixes. The figures below come from R-9's and R-10's own checks, from OpenSTA on R-10's top global route at the slice pins (X-T10, the script of X-T7), and from a count of the buffers named ``hold*`` on each slice input's net chain::

                                            R-9                R-10
   flat setup at SS, worst                  -26.5 ps           +5.2 ps (inside a slice, as its own sign-off)
   flat setup TNS at SS                     -2,586.1 ps        0
   flat hold at FF                          +7.6 ps            +8.0 ps
   top hold buffers on res_ready, final     28 on 8 pins       8 on 8 pins
   top global route, res_ready setup        not measured       +55.5 to +60.5 ps
   top global route, rst_n of slice 7       not measured       +4.8 ps
   top ECO, rst_n of slice 7                                   -11.2 ps, repaired to +10.4 ps

R-10's worst flat setup path runs from ``u_compare_stage.stage_ptag[0]`` to ``u_pub.g_slot[3].slot_insert`` in slice 0, the slice's own worst path at the same slack. No path across the boundary is worse. The folded views also made the top's ECO see ``rst_n`` of slice 7 short by 11.2 ps, which the old views hid, and repair fixed it with three resized cells and one buffer. The flat_timing row leaves ``signoff/pending``.

Bad inputs on R-9's layouts (O-12)
----------------------------------

R-9's make command was stopped in its bad-input runs at the end of the tenth pass. ``make -k own-checks-bad CHECK_THREADS=3 BAD_INPUTS=<R-9's results>`` ran by hand in a clone of a4fb6df with an empty build folder (the check scripts are the same as 8c74a83's), and ended with exit status 0::

   caught  check-utilization  slice core widened by a quarter        FAIL: 1 utilization checks missed
   caught  check-utilization  slice LVT cells swapped to SLVT        FAIL: 1 utilization checks missed
   caught  check-clock-slew   slice clock buffer swapped for HB1xp67 FAIL: 20 clock pins over 60.0 ps, 0 without a slew
   caught  check-clock-layers slice clock trunk with 20 um on M3     FAIL: 16 trunk nets leave M5-M6, 192.51 um of wire below it outside stubs
   caught  check-clock-tree   24 buffers before a slice clock pin    FAIL: insertion 601.4 ps over 595 ps, skew 307.7 ps over 100 ps
   caught  check-flat-timing  100 buffers before a slice register    FAIL: negative slack in func at typ
   caught  check-scan-shift   slice chain 0 with two links swapped   FAIL: the chains hold 1736 flops, but the netlist has 1741
   caught  sim-reset4         result queue valid without reset       FAIL: 495 errors

The flat-timing case fails at TT, where R-9's good layout passes (+116.9 ps), so this run shows the plant's own effect. The trunk-layer case still runs on a slice that already fails that check, which is a weak test (its figure rises from 172.51 to 192.51 um).

Trunk nets routed again after routing (X-S30)
---------------------------------------------

The trunk layer class had three approaches before this pass (the global route's clock layer range, X-S8 and X-S22). X-S30 tried a fourth on R-9's final slice, at 3 threads, in a folder of its own. An OpenROAD session picks the 48 trunk nets by the check's own rule, takes away their wires only, gives them new guides (the net's extent on M5 and M6 and a one-gcell stack at each pin), and places obstructions on the low layers where the trunk's own low wire had been, with a 0.5 um window round each trunk pin. It then runs ``detailed_route`` on the routed layout. Because the signals are already routed, no main route follows in that session, which avoids X-S22's failure. A second round repeats this on the first round's result, with the first round's obstructions added::

                               R-9 final          round 1            round 2
   check                       15 nets, 172.51 um 18 nets, 113.33 um 19 nets, 107.40 um   (below M5, outside stubs)
   router markers, last pass   -                  0                  0
   other nets' wires changed   -                  89 of 24,949       111 of 24,949 against R-9
   time at 3 threads           -                  31.0 min           22.0 min

Several other ways stopped early. ``-bottom_routing_layer`` is refused (``DRT-0509 ... deprecated``). A signal range of M5 to M6 stopped with ``DRT-0255 Maze Route cannot find path``, because no layer joins the M1 pins to M5. Obstructions over each trunk net's whole span read 592,453 violations at 30% of the first pass. Guides on the trunk nets alone stopped with ``DRT-1231 Pin u_pub.g_slot[3].slot_word[27]$_DFF_P_/D does not have access point``, whatever the other nets were marked (FIXED, do-not-touch, guides kept or cleared), until that pin's net was routed again too. The router re-routed other nets even when they were FIXED and do-not-touch, so the note from X-S8 that nets without guides keep their wires does not hold on a routed layout. Most of the misses after round 2 are M4 segments between M4-M5 vias: the router moves low wire to other free M4 tracks instead of lifting it to M5 and M6. The method is not in the flow, and the top was not tried. The script is in the trial folder, not in the repository.

On R-10's layouts the check reads 166.88 um below M5 on 10 nets in the slice and 216.01 um below M6 on 17 nets at the top (R-9: 172.51 um on 15, 326.46 um on 18). The class has now missed four different approaches and stays in ``signoff/pending`` with R-10's figures.

Not done, and weaknesses
------------------------

- R-10's make command had not ended when this pass's records were committed. Its own checks were in the shift runs of flat timing and its bad-input runs had not started, so its exit status is not recorded. By the recipe it fails, since the trunk layer check fails.
- X-S30 compared the other nets' wires shape by shape, but did not extract or time the changed nets.
- ``signoff run --release`` and ``make views`` were not run in this pass.

What the next pass needs
------------------------

- The trunk layer class, for which a route of the trunk that keeps every other wire would need either a router mode that leaves fixed nets alone or obstructions that fill only the free low-layer tracks round the trunk.
- Hand-off views and the integration notes from R-10's layouts.
