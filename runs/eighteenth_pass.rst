Eighteenth pass: R-14's end and the release run R-15
=====================================================

This record covers the runs after the seventeenth pass (``seventeenth_pass.rst``).

R-14 has no end
---------------

R-14, ``make signoff NUM_CORES=14`` on a clean clone of d886b4d, started at 04:21 on 2026-12-30. Its slice had finished the route stage at 05:26, the last time the run was read. The working session then ended, and with it the run. This pass is on a new machine, on which neither R-14's clone nor its build folder exists, so it could not be taken up. No figure of R-14 past the slice's route was read, and none is recorded.

Release run R-15
----------------

``make signoff NUM_CORES=14`` on a clean clone of dc1b52d (``/work/release15``, build folder ``/var/cache/gerfalcon-release15``, empty at the start), started at 00:36 on 2026-12-31. Commit dc1b52d changes only records against d886b4d, so R-15 runs d886b4d's flow: the port check and repair as the ECO's last step at both levels, and the top trunk with lead buffers and spine repeaters.

The slice (E-S11, F-S15, S-S24)
-------------------------------

The slice's stages ended at 03:21 (synthesis 00:38, placement 00:52, clock tree 01:07, global route 01:27, route 02:03, ECO 03:18). Its ECO took 61.6 minutes to the end of its route and gave the same lines as R-13's (E-S10): 241 cells added on the new global route, 3 markers after 24 passes and three power via stacks taken away, 0 markers left, setup -22.2 ps at SS on the routed extraction, +2.1 ps after 165 cells swapped to SLVT, and the transition repair of ``wire15945/A`` (120.8 ps) and ``wire19155/A`` (121.9 ps) on 6 nets routed again with 0 markers, setup +2.4 ps. The port check, new in this run, read every port path met at every corner and mode and left the layout as routed::

   Port check 0 at fast in func: worst port setup 222.21 ps, hold 9.39 ps
   Port check 0 at fast in shift: worst port setup 5704.56 ps, hold 12.37 ps
   Port check 0 at slow in func: worst port setup 66.04 ps, hold 31.28 ps
   Port repair: every port path meets at every corner and mode, the layout stays as routed

The final layout has 24,055 cells without fill, taps and macros, and 3,168.2 um2 of cell area; its picture, drawn by the final stage, is byte for byte that of R-13 (``runs/sf_slice_route_r13.png``). The sign-off run that the recipe starts beside the top's flow gave ``SIGNOFF PASS sf_slice: 28 passed`` (S-S24), setup +2.4 ps, hold +6.2 ps, 25.478 mW, as in S-S23.

The top (E-T11, F-T16)
----------------------

Synthesis 03:22, placement 03:33, clock tree 03:43, global route 03:48, route 04:28, ECO 05:18, final stage 05:23. The clock tree stage printed what X-T16 read on R-13's placement: slice pins at 339.8 ps in the estimate, 4 register delay buffers; global route inserted 102 hold buffers.

The ECO (44.8 minutes to the end of its route, 14 threads): hold -8.8 ps at FF on the routed extraction before repair, 466 cells new, moved or resized and 86 more on the new global route, 0 markers after 24 passes, then setup +35.7 ps at SS and hold +4.4 ps at FF on the new extraction. Five drivers of slow transitions went to SLVT, and the transition repair found no data pin over 114 ps. The port check, at each corner and mode alone with the sign-off constraints, found every port path met and changed nothing::

   Port check 0 at fast in func: clk counts from g_core[6].u_queue.head_data[28]$_DFFE_PP_/CLK
   Port check 0 at fast in func: worst port setup 231.82 ps, hold 6.84 ps
   Port check 0 at fast in shift: worst port setup 5245.23 ps, hold 6.84 ps
   Port check 0 at typ in func: worst port setup 167.44 ps, hold 14.69 ps
   Port check 0 at slow in func: worst port setup 35.80 ps, hold 31.24 ps
   Port repair: every port path meets at every corner and mode, the layout stays as routed

So no threshold voltage swap of the port repair ran in R-15; the repair itself has been exercised only on R-13's layout (X-T15).

The final stage read setup +35.7 ps at SS and hold +3.3 ps at FF. The final layout has 23,791 cells without fill, taps and macros (``runs/sf_top_route_r15.png``, drawn by the final stage).

Sign-off (S-S24, S-T24)
-----------------------

The slice's sign-off ran beside the top's flow and the top's after it, each with ``--record``; ``runs/signoff.csv`` is the file that R-15's clone wrote::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (sf_top): cell_area_um2=3096.4 power_mw=215.06 setup_slack_ns=0.035714 hold_slack_ns=0.006844

The top's slack check passed 30 of 30 items, with setup +35.7 ps at SS and hold +6.8 ps; its drc took 2,086 s at 14 jobs. Static IR drop read 1.32% (9.27 mV) at the top and 0.24% (1.67 mV) in the slice.

Own checks (O-19)
-----------------

Run by the same command after the top's sign-off, three at a time:

- floorplan at both levels, utilization 53.86% at floorplan, SLVT 5.01% of the slice's cells and 1.08% of the top's: pass;
- clock transition: every one of the slice's 2,498 clock pins and the top's 2,969 at or below 60 ps at every corner and mode, at most 52.4 ps in the slice and 48.4 ps at the top at SS (44.8 ps at FF, 45.2 ps at TT): pass;
- flat clock tree: skew 92.2 ps at SS, 48.4 ps at FF, 63.0 ps at TT; insertion 572.6, 355.4 and 433.3 ps; the slice's part 287.5 ps at SS against its 280 ps budget, the top's part 272.5 to 278.1 ps: pass; the check prints that the slice's part is over its 280 ps budget and passes on the 595 ps and 100 ps limits;
- flat timing: setup +2.4 ps at SS and hold +6.2 ps at FF in func, hold +6.2 ps at FF in shift: pass;
- scan shift (2 chains of 1,741 flops in the slice, 20 chains of 16,373 at the top) and sim-reset4: pass;
- clock trunk layers: fail, slice 9.41 um below M5 on 3 nets, top 135.75 um below M6 on 12 nets (R-13: 167.93 um);
- bad inputs: 9 of 9 caught.

The make command ended at 06:24 with exit status 2, from the clock trunk layers check alone, after 5 hours 48 minutes.

What R-15 shows
---------------

- Hold at the request ports: met. The check on the routed top read every port path met (hold 6.84 ps at FF in both modes), and sign-off read +6.8 ps. The swaps were not needed on this layout.
- Clock transition at the top: met. The trunk buffers that read up to 64.1 ps in R-13 are fed through the lead buffers of d886b4d, and no top clock pin reads over 48.4 ps at SS. The routed lengths of the runs outside the slices were not measured. The insertion grew from 549.1 to 572.6 ps at SS and the skew from 83.0 to 92.2 ps, both within their limits.
- Still open: the clock trunk layers at both levels (``signoff/pending``).
