Sixteenth pass: R-13 to its end, and the top's hold miss at a port
===================================================================

This record covers the runs after the fifteenth pass (``fifteenth_pass.rst``). R-13's clone (``/work/release13``, at 4360062) and its build folder (``/var/cache/gerfalcon-release13``) were still on the machine.

Run R-13, taken up again
------------------------

At 21:03 the same command, ``make signoff NUM_CORES=14``, was started again in R-13's clone. Make found every finished stage's inputs unchanged and redid only the stage that the end of the last pass had cut off, the top's ECO, and the stages after it. The sign-off run of the slice, which the recipe starts beside the top's flow, ran again too. R-13 therefore ran in three parts in one folder: on c66483f up to the slice's ECO, on 4360062 from the slice's ECO to the top's ECO, and on 4360062 from the top's ECO to its end. Every stage that it kept was made from inputs that 4360062 holds unchanged (the stage hashes say so), and the commits after 4360062 change only records, pictures, ``runs/signoff.csv``, ``signoff/pending`` and the README. It is still not an uninterrupted run from a clean checkout.

The top (E-T10, F-T15):

- ECO (49.4 minutes at 14 threads): setup +27.7 ps at SS and hold -0.5 ps at FF on the routed extraction (the flow's constraints, with the 40 ps ``res_ready`` hold margin); +18.1 and +10.0 ps after the first repair; +12.6 and +10.9 ps after three rounds on the new global route (75 cells added); the full detailed route ended at 0 markers after 24 passes (40.9 minutes), so no power via stack was taken away; on the new extraction setup +13.6 ps at SS and hold +3.4 ps at FF. The threshold voltage swap changed no cell for timing and swapped 2 drivers of slow transitions to SLVT.
- Transition repair: ``Slew repair: no data pin over 114.0 ps at SS, the layout stays as routed``. The guard of 4360062 therefore had nothing to judge on this layout.
- Final layout: 23,333 cells (12,725 without buffers), 3,058.1 um2 of cell area, setup +13.6 ps at SS (``runs/sf_top_route_r13.png``, drawn by the flow's final stage).

Sign-off of the slice, second run (S-S23): ``SIGNOFF PASS sf_slice: 28 passed``, with the same figures as S-S22 (setup +2.4 ps, hold +6.2 ps, 25.48 mW).

Sign-off of the top (S-T23), run by the recipe with ``--record`` from 22:03 to 00:19 (drc took 8,200 s of it)::

   SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   fail hold/func/FF: -0.001065 ns (at least 0), req_valid[2] to g_core[2].u_queue.valid[3]$_SDFF_PN0_/D; 1 of 5368 endpoints miss
   fail hold/shift/FF: -0.001065 ns (at least 0), req_valid[2] to g_core[2].u_queue.valid[3]$_SDFF_PN0_/D; 1 of 5368 endpoints miss

Electrical passed (13 of 13 items), so no data pin is over 120 ps at either level in R-13. Setup +13.6 ps at SS; IR drop 1.32% on VSS (9.27 mV) and 0.90% on VDD at 214.9 mW; drc, routing, LVS, equivalence, gatesim, mutants and the rest passed. ``runs/signoff.csv`` holds the rows that both sign-off runs wrote. The make command ended with exit status 2 (``make: *** [Makefile:47: signoff] Error 1``), from the top's sign-off and the own checks that fail below.

Own checks and bad inputs in the same command (O-18)
----------------------------------------------------

Each ran once inside the make command on R-13's final layouts. Figures, from ``build/ownchecks``:

- floorplan and scan targets: PASS at both levels (on the placed layouts);
- utilization: 53.86% at floorplan; SLVT share 5.01% in the slice and 1.50% at the top: PASS;
- clock transition: slice PASS (52.4 ps at SS); top FAIL, 4 pins over 60 ps at SS (``clk_trunk_odd_north/A`` 64.1 ps, ``clk_trunk_odd_south/A`` 63.8 ps, ``clk_trunk_even_north/A`` 60.5 ps, ``clk_trunk_even_south/A`` 60.4 ps) and 2 at FF and TT (62.3 and 61.9 ps at the odd pair);
- clock trunk layers: FAIL, slice 9.41 um below M5 on 3 nets (as in R-12), top 167.93 um below M6 on 12 nets;
- flat clock tree: PASS, skew 83.0 ps at SS, 50.3 ps at FF, 60.4 ps at TT; insertion 549.1, 347.4 and 421.2 ps; the slice's part of the insertion is 287.5 ps at SS against its 280 ps budget, which the check reports and does not judge;
- flat timing: PASS in func and shift at every corner; setup +2.4 ps at SS, hold +6.2 ps at FF in func and +1.3 ps at FF in shift;
- scan shift: PASS, 2 chains of 1,741 flops in the slice, 20 chains of 16,373 flops at the top;
- four-state reset run: PASS;
- bad inputs: 9 of 9 caught (``make own-checks-bad``), each failing on its planted fault.

Flat timing reads +6.2 ps of hold at FF, where sign-off's top reads the hold miss at a port below. How flat timing budgets the request ports against sign-off's choice of reference pin was not read in this pass, so the two figures are not compared here.

The top's hold miss at a request port (X-T13)
---------------------------------------------

Sign-off's slack check of the top read one endpoint short of hold in func and in shift at FF: ``req_valid[2]`` to ``g_core[2].u_queue.valid[3]$_SDFF_PN0_/D``, -1.1 ps (-0.001065 ns). The flow's ECO had read hold +3.4 ps at FF after its route on the same extraction (sign-off's ``parasitics/FF.spef`` and the flow's ``6_final.spef`` differ only in their date line).

The constraints give each port its budget from the mean clock arrival (``at_mean_arrival`` in sign-off's ``sdc.tcl``, which ``constraints/sf_top.sdc`` sources): the input delay is counted from the clock pin of the register whose arrival lies nearest the mean, at every corner loaded. The flow reads the constraints with its three corners in one session and so takes the pin that is nearest the mean over all three, ``g_core[1].u_queue.entry[66]$_DFFE_PP_/CLK``; sign-off times each corner in a session of its own and at FF takes ``g_core[4].u_queue.entry[185]$_DFFE_PP_/CLK``, whose arrival is about 4.4 ps earlier at FF. The request inputs therefore arrive 4.4 ps earlier in sign-off's hold check than in the flow's, and the ECO, which repairs hold to 10 ps before its route and only swaps threshold voltages after it, left this path at +3.4 ps in its own view.

X-T13 is a probe on R-13's final top in the flow's own session (``6_final.odb``, ``6_final.spef`` for each corner, 1 thread, about a minute). With each corner taken alone, the rule picks ``g_core[0].u_queue.head_data[18]$_DFFE_PP_/CLK`` at SS (3.5 ps earlier than the flow's pin), ``g_core[4].u_queue.entry[185]$_DFFE_PP_/CLK`` at FF (4.7 ps earlier, on the rising arrival that the rule reads) and ``g_core[4].u_queue.head_target[3]$_SDFF_PN0_/CLK`` at TT (4.5 ps earlier). With the request ports' minimum input delay counted from the FF pick, the flow's timer reads the same -1.07 ps on the same endpoint as sign-off, and the next two endpoints at +1.02 and +1.06 ps.

So the flow times the port budgets of all three corners from one compromise pin, while sign-off times each corner from its own.

X-T14 tried the obvious mend on a copy of R-13's build (``/var/cache/gerfalcon-xt14``, 8 threads, not committed): the top's ECO, run again from R-13's routed top with a probe script sourced after it reads the routed extraction, counted the request and ``res_ready`` ports' minimum input delays from the pin that the rule picks at FF alone (``g_core[1].u_queue.entry[170]$_DFFE_PP_/CLK`` on that layout) and their maximum delays from the SS pick. The ECO ran 67.2 minutes to 0 markers (setup +4.4 ps at SS, hold +5.3 ps at FF in its own view), no data pin was over 114 ps, and the final stage ran. ``signoff run signoff/sf_top.toml --only slack`` on it still read hold -1.6 ps at FF on the same endpoint (setup +13.9 ps). Sign-off's FF pick on the new layout was ``g_core[5].u_queue.valid[3]$_SDFF_PN0_/CLK``, whose clock arrives at 261.7 ps in its report. The pin nearest the mean therefore moves as the ECO changes the layout, and the arrival that the rule measures is not the early arrival that the hold check reads at that pin (287.6 ps against 262.4 ps for the same pin at FF in X-T13), so a pin picked before the ECO's route does not stand for sign-off's. The mend is not found: the next step is to read the spread of early arrivals among the pins that the rule could pick and repair the port paths to a hold margin that covers it. R-10's top passed hold at sign-off under the same rule (+4.5 ps, S-T21), so the miss depends on where the registers' arrivals fall; it is listed in ``signoff/pending`` (row ``port_hold``).
