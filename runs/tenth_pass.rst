Tenth pass: a whole clean run of the signed-off flow, and the slice boundary's setup class traced to the views and the top's hold buffers
=========================================================================================================================================

This record covers the runs after the ninth pass (``ninth_pass.rst``). The build folders of R-6, R-7 and R-8 were still on the machine. Figures are at SS with the grade's derates for setup and at FF for hold. Runs named X ran by hand on copies or on the exports of a run, in folders of their own.

What changed
------------

- Commit f541c72 (with 069a486, which names it in the integration notes): the slice's abstract stage folds the grade's derates into each timing view's input checks (X-S27, X-T6 below).
- Commit f5faa0c: the slice's flow gives ``res_ready`` a 40 ps hold margin, so that the slice pads its short paths and the top no longer pads the shared net ahead of the pin (X-T7 to X-T9 below).
- Neither change has been through a whole run. R-9 ran the flow before them (8c74a83).

R-9: make signoff from an empty folder, in one pass
---------------------------------------------------

R-9 is ``make signoff NUM_CORES=12`` on a clean clone of 8c74a83 (the ninth pass's head) with ``build`` linked to an empty folder, started at 08:00 and run from end to end in this pass, with nothing run by hand in its folder. Stage times at 12 threads: the slice's detailed route 29.9 minutes and its ECO 39.4 minutes (slice done at 09:45), the top's detailed route 46.7 minutes and its ECO 55.0 minutes (top's final stage done at 12:00), then the slice's sign-off, the top's (drc 2,094 s) and the own checks.

The ECOs, lines from ``logs/asap7/*/base/5_4_eco.log``::

   slice  ECO before at slow: setup WNS -15.0 ps, TNS -115.1 ps; at fast: hold WNS 7.3 ps
          ECO after at slow: setup WNS 7.1 ps; at fast: hold WNS 7.6 ps; 0 markers left, 39.37 minutes
          Swap: 0 cells swapped to SLVT; 16 drivers of slow transitions swapped to SLVT
   top    ECO before at slow: setup WNS 22.5 ps; at fast: hold WNS -8.7 ps, TNS -21.8 ps
          ECO after at slow: setup WNS 10.5 ps; at fast: hold WNS 7.9 ps; 0 markers left, 54.98 minutes
          Swap: 0 cells swapped to SLVT; 7 drivers of slow transitions swapped to SLVT

The final layouts F-S11 (24,049 cells, 3,169.7 um2) and F-T12 (21,867 cells, 2,888.5 um2) have the same netlist and DEF as R-8's F-S9 and F-T11, byte for byte (sha256 of ``6_final.v`` and ``6_final.def`` at both levels, and of the slice's slow view); the SPEF files differ only in their date line. So the flow repeats exactly across 6, 8 and 12 threads on these layouts, and the layout pictures in ``runs/`` (``sf_top_route.png``, ``sf_slice_route_r6.png``) are R-9's as well, byte for byte. Sign-off, each with ``--record``::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S-S19)
      figures: setup_slack_ns=0.007082 hold_slack_ns=0.008274 cell_area_um2=3169.7 power_mw=25.48 die_area_um2=16528
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record            (S-T20)
      figures: setup_slack_ns=0.012213 hold_slack_ns=0.006354 cell_area_um2=2888.5 power_mw=214.54 die_area_um2=1.6672e+05

IR drop: slice 0.21% on VDD and 0.20% on VSS, top 0.90% on VDD and 1.32% on VSS (``signoff/*/ir/*.log``). ``runs/signoff.csv`` came out of both ``--record`` runs unchanged from R-8's, figure for figure. The own checks of the same command (O-11)::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 4.97%, top 0.38% (84 of 21,867)
   check-clock-slew    PASS  slice 52.3 ps at SS (46.7 FF, 47.7 TT); top 55.5 ps at SS (54.9 FF, 54.0 TT); both modes
   check-clock-layers  FAIL  slice 15 nets, 172.51 um below M5; top 18 nets, 326.46 um below M6
   check-clock-tree    PASS  insertion 549.0 ps and skew 89.7 ps at SS, 347.4 and 53.8 ps at FF, 420.8 and 66.7 ps at TT
   check-flat-timing   FAIL  func SS setup -26.5 ps (TNS -2,586.1 ps), hold +16.5 ps; func FF setup +192.7 ps,
                             hold +7.6 ps; func TT setup +116.9 ps, hold +11.2 ps; shift passes at SS (hold +18.5 ps)
                             and FF (hold +6.1 ps)
   check-scan-shift    PASS  slice 2 chains, 1,741 flops; top 20 chains, 16,372 flops
   sim-reset4          PASS
   own-checks-bad      five of the eight cases had run when this record was written, and each failed on its planted
                       fault (utilization-core, utilization-slvt, clock-slew, clock-layers with 192.51 um, clock-tree
                       with insertion 601.4 ps and skew 307.7 ps); the flat-timing, scan-shift and reset cases were
                       still running, and their verdicts are not in this record

So the flow of 8c74a83 gives SIGNOFF PASS at both levels from an empty folder in one make command, with the flat skew of R-8 confirmed, and the two own-check classes of R-8 (trunk layers, flat setup at the slice boundary) are left. The clock_skew row left ``signoff/pending``. The make command was still in its bad-input runs when this pass's records were committed, so its exit status is not recorded; by the recipe it fails, since two own checks fail.


The views' missing derates, measured per input (X-S27)
------------------------------------------------------

An OpenSTA session on R-8's exported slice (which is R-6's, byte for byte) set an input delay of 0 from the clock port on every data input and timed the worst setup path (SS) and hold path (FF) from each input, once with the grade's derates and once with every derate at 1.0 (script in the trial folder, not in the repository). The difference is the requirement that the derates add and that ``write_timing_model`` leaves out::

   setup at SS    req_data 22.5 to 29.4 ps, req_core 23.3 to 25.5, req_valid 24.9, res_ready 36.1, rst_n 40.2,
                  ctl_clear_count 46.8, ctl_clear_log 36.7, ctl_enable 27.6, ctl_inject 21.3, scan_in 24.0 to 24.2
   hold at FF     15.4 to 19.0 ps on every input (res_ready 17.9, rst_n 16.6)

``rst_n`` and ``res_ready`` agree with X-S26 (40.2 and 36.1 ps). A first session that kept the SDC's input budgets read 46 to 72 ps, since those budgets start from a register's clock pin inside the slice, whose clock path the derates also move; a view's checks are relative to the clock port, so the port is the right origin.

Commit f541c72 puts this into ``flow/abstract.tcl``: after ``write_timing_model`` it times every data input from the clock port, rise and fall, setup and hold, with the grade and with every derate at 1.0, and adds each difference to the matching constraint of the view. On R-8's slice it folded 244 checks per corner; the largest additions were 77.3 ps of setup (``scan_en``, which the flow's constraints time over nine cycles) and 33.7 ps of hold at SS, 43.6 and 19.0 ps at FF. ``res_ready``'s setup at SS went from 66.3 to 98.6 ps and its hold at FF from 105.1 to 122.9 ps, which match the per-input figures above. A view check that the session did not time, or a constraint line that it cannot read, stops the stage.

X-T6: R-8's routed top (the own checks' export) timed in OpenSTA on the folded views, with the func constraints and the grade::

                                   old views     folded views    flat (O-10)
   setup at SS, worst              +13.1 ps      -23.0 ps        -26.5 ps      res_ready[5] into slice 5
   setup at SS, rst_n of slice 7   +30.4 ps       -9.7 ps
   TNS at SS                         0          -105.6 ps
   hold at FF, worst slice pin     +37.6 ps      +19.7 ps                      res_ready of slice 2

So on the folded views the top reads the boundary within 3.5 ps of flat timing, where the old views read it 39.6 ps better. The rest is by reasoning the early and late derates over the top's part of the tree (X-S24), which no view can hold.

Why the top pads res_ready (X-T7)
---------------------------------

Along ``res_ready`` of each slice, R-8's top has two hold buffers from its clock tree stage, one more from global routing and, on slices 1 and 5, one more from the ECO: 28 hold buffers on the 8 pins, and none on any other slice input (counted on ``4_cts.odb``, ``5_1_grt.odb``, ``5_3_fillcell.odb`` and ``6_final.odb``). The top's port budgets stand at its registers' mean arrival, and the top reaches the slice pin through a few buffers, so at FF the port's data reach the slice before the slice's own registers, on whose mean arrival the slice's budget for ``res_ready`` stands. Each hold buffer on the shared net ahead of the pin also delays the long path from ``res_ready`` into the result queue, which is where flat timing missed in R-8.

X-T7 copied R-8's build folder, took the fold into a clone of 8c74a83, and ran ``make top-grt NUM_CORES=3``: make redid the slice's abstract stage and the top from synthesis. The top's clock tree stage read setup -0.0 ps and hold -15.0 ps at FF (TNS -120.6 ps), all at the slices' ``res_ready`` pins, where R-8 read +0.1 and +2.1 ps on the old views: hold repair stops where a buffer would break setup, and on the folded views it met that wall. At global route (OpenSTA on ``5_1_grt.odb`` with the global route's estimate) the slices' pins read::

   setup at SS    rst_n of slice 0 +6.3 ps, res_ready +11.4 to +17.5 ps
   hold at FF     res_ready -3.4 to -12.1 ps, 23 hold buffers on the 8 pins

So the fold alone leaves a window of a few picoseconds at ``res_ready``. The top was taken on into detailed routing at 3 threads and stopped there, since its ECO would have ended after this pass; no fold-only top exists past global route.

Hold margin on the slice's inputs (X-S28, X-T8, X-S29, X-T9)
------------------------------------------------------------

If the slice's own flow repairs hold on ``res_ready`` against an earlier input, it pads the short paths inside the slice, and the view's hold requirement falls. Two trials, each a clone of 8c74a83 with the fold and an empty build folder, ran ``make top-grt TOP_SLICE_VIEWS=grt NUM_CORES=3`` (slice to global route, views from the slice's global route, top to global route):

- X-S28 and X-T8: a 40 ps hold margin (minimum input delay -40 ps in the flow's constraints) on ``req_*``, ``res_ready``, ``ctl_*`` and ``rst_n``.
- X-S29 and X-T9: the same margin on ``res_ready`` alone.

::

                                        R-9 (no margin)   X-S28/X-T8 (all inputs)   X-S29/X-T9 (res_ready)
   slice, clock tree stage, setup        -26.4 (-43.7)     -26.4 (-245.1)            -26.4 (-251.8)   ps (TNS)
   slice, clock tree stage, hold FF      -10.8             -36.4                     -10.8
   slice, global route, setup            +42.7             +13.7                     +42.7
   slice, global route, hold FF           -2.4              -5.1                      -2.5
   view res_ready hold at FF (rise)      105.1 (R-8)       78.3                      79.3
   view res_ready setup at SS (rise)      66.3 (R-8)      120.8                     121.7
   top, global route, setup              R-8: +59.9        +70.6                     +47.3
   top pins: res_ready setup at SS       X-T7: +11.4       +50.6 to +56.0            +45.8 to +48.9
   top pins: rst_n setup at SS           X-T7: +6.3        +18.5                     +14.8
   top pins: res_ready hold at FF        X-T7: -12.1       +12.5 to +16.4            +12.3 to +13.5
   top hold buffers on res_ready         X-T7: 23          16                        16

The R-8 and X-T7 view figures are from the final slice and the trials' from the slice's global route, so the view rows compare different stages. With the margin on every input, the slice's hold repair put buffers on the shared input nets ahead of the input buffers (``hold19133`` and ``hold16944`` on ``ctl_clear_count``), and the slice's worst setup at global route fell from +42.7 to +13.7 ps on ``ctl_clear_count`` into ``stat_count[15]``; its clock tree stage also left -36.4 ps of hold from ``rst_n`` and ``ctl_enable`` into their first registers. With the margin on ``res_ready`` alone, the slice's worst setup and hold at global route are those of R-9, and the top's pins keep more than 45 ps of setup and 12 ps of hold. Commit f5faa0c takes this second form into the flow. Neither trial went past global route, so the slice's ECO and final figures and flat timing with the margin are not known; the slice's setup TNS at its clock tree stage grew from -43.7 to -251.8 ps, which the global route stage repaired.

Trunk layers before and after the ECO
-------------------------------------

The own trunk layer check ran by hand on R-8's databases before the ECO (``5_3_fillcell.odb``) and at the end (``6_final.odb``)::

   slice   131.47 um below M5 on 15 nets    ->   172.51 um on 15 nets
   top     262.16 um below M6 on 17 nets    ->   326.46 um on 18 nets

So the ECO's new route adds about a quarter, but the routing stage already fails the check at both levels; keeping the clock wires through the ECO would not by itself pass it. No change to the trunk routing was made in this pass.

Not done, and weaknesses
------------------------

- Neither f541c72 nor f5faa0c has been through a whole run; their effect on the slice's ECO, on both sign-offs and on flat timing is not known. The fold makes the top's sign-off read the slices' inputs with the grade, so a top that passed on the old views may not pass on the new ones.
- X-S27's and X-T6's sessions, and the trial copies of the flow, are not in the repository.
- The trial tops were judged on OpenSTA sessions with the global route's estimate, not on extracted parasitics.

What the next pass needs
------------------------

- ``make signoff`` from an empty folder on the head, which carries the fold and the ``res_ready`` margin, then the own checks; flat setup at the slice boundary is the class that these two changes are meant to close.
- The trunk layer class (``signoff/pending``).
