Seventeenth pass: port paths as sign-off reads them, and the top trunk's runs outside the slices
================================================================================================

R-13 missed sign-off of the top on hold at one request port (S-T23, -1.1 ps) and the top's own clock slew check at four trunk buffers (O-18, 64.1 ps at SS). This pass mends both causes in the flow (commit d886b4d) and starts R-14, a whole ``make signoff`` on a clean clone of that commit. The probes ran on copies of R-13's databases in ``/var/cache/gerfalcon-s17``, with the committed scripts.

Port paths (X-T15)
------------------

The flow's stages load every corner in one session and keep, through the SDC that each stage writes, the port budgets' reference pin that the clock tree stage chose (``g_core[1].u_queue.entry[66]`` in every stage of R-13 from ``4_cts.sdc`` to ``6_final.sdc``). Sign-off picks the pin nearest the mean arrival at each corner alone, on the final layout. The ECO's last step now does the same: ``flow/port_repair.tcl`` extracts the routed layout and runs ``flow/port_check.tcl`` six times side by side, once for each corner and mode, with that corner's libraries alone and the sign-off SDC of that mode. Where a port path reads under 1 ps, the session of that corner and mode swaps threshold voltages on the path's cells (one flavour slower for hold, faster for setup, cells with one load and nearest the endpoint first) until the path reads 3 ps, writes the layout, and the six checks run again.

On a copy of R-13's routed top (8 threads), the check read exactly what sign-off read::

   Port check 0 at fast in func: clk counts from g_core[4].u_queue.entry[185]$_DFFE_PP_/CLK
   Port check 0: hold miss at fast in func, -1.07 ps, req_valid[2] to g_core[2].u_queue.valid[3]$_SDFF_PN0_/D
   Port check 0: hold miss at fast in shift, -1.07 ps, req_valid[2] to g_core[2].u_queue.valid[3]$_SDFF_PN0_/D
   Port repair at fast in func: hold at g_core[2].u_queue.valid[3]$_SDFF_PN0_/D from -1.07 to 5.05 ps, 3 swaps:
     _25277_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_R, hold27496 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R,
     _25263_ OA22x2_ASAP7_75t_L to OA22x2_ASAP7_75t_R
   Port check 1 at fast in func: worst port setup 258.84 ps, hold 3.30 ps
   Port check 1 at slow in func: worst port setup 51.55 ps, hold 21.77 ps
   Port repair: every port path meets at every corner and mode after 1 rounds, 3.7333333333333334 minutes

The final stage then ran on the repaired layout, and ``signoff run signoff/sf_top.toml --only slack -j 8`` passed: ``PASS slack 30 of 30 items passed``, setup +13.6 ps, hold +3.3 ps (``figures: setup_slack_ns=0.013641 hold_slack_ns=0.003301``). R-13's layout is also the check's bad input: it reads the miss there.

A first version repaired the endpoint with a hold buffer and routed the changed nets beside the fixed wires, as the transition repair does. In the flow's three-corner session with the budgets counted from the fast and slow picks, the endpoint read +1.66 ps where sign-off reads -1.07 ps, and the route of 2 nets reached 10% of its first pass over the whole top after 4 minutes 44 seconds, at 8 threads. It was stopped; swaps need no route.

Not done: the ECO's own repairs before its route still count the budgets from the clock tree stage's pin. The check and the swaps only run on the routed layout. A miss that swaps cannot mend (no slower or faster flavour left on the path) is left to sign-off, and the log says so.

Top clock trunk (X-T16)
-----------------------

In R-13 the roots' nets ran about 108 um from the west edge to their pairs of half buffers, over ground where the route may use any layer. Their extraction carried 17.8 fF against 10.5 fF on the 104 um half nets that cross the slices on M7, and read 64.1 and 60.5 ps at the pairs. ``flow/sf_top/clock.tcl`` now cuts every run outside the slices to at most 62 um: each root drives a lead buffer half a pitch along the column to its middle channel (48.5 um), the lead drives the pair 61.5 um east along the channel, and the register spine's 82 um runs get a repeater each.

The clock tree stage on R-13's placed top (4 threads) and its global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - R-13
     - X-T16
   * - slice clock pins (placement estimate)
     - 317.7 ps
     - 339.8 ps
   * - register delay buffers added by the balance step
     - 5
     - 4
   * - setup WNS after repair at global route
     - +0.57 ps
     - +0.31 ps
   * - hold buffers at global route
     - 56
     - 102
   * - global route overflow
     - 0
     - 0

The placement estimate of the trunk at SS, with every clock wire on one layer (the platform's resistance times 1.3, the ratio that R-13's extraction showed on M6 and M7, and at least 0.165 fF/um), worst load pin of each net:

.. list-table::
   :header-rows: 1

   * - Net
     - M7
     - M5
     - M4
     - M3
   * - R-13 roots
     - 66.6
     - 98.0
     - 109.4
     - 172.1
   * - R-13 spine (``clk_registers_south_2``)
     - 52.6
     - 67.3
     - 74.7
     - 100.1
   * - leads (new)
     - 33.6
     - 44.7
     - 48.8
     - 74.3
   * - roots (new)
     - 22.7
     - 28.2
     - 30.6
     - 41.3
   * - spine spans (new, worst)
     - 37.7
     - 47.6
     - 52.3
     - 70.3

The estimate matches R-13's extraction on the west column's nets (roots 66.6 against 64.1 ps, spine 52.6 against 53.7 ps) and overstates the nets over the slices, whose extracted capacitance is about 0.10 fF/um (feeds 71.2 against 41.1 ps). The new runs therefore meet 60 ps on M4 to M7. Laid wholly on M3 or M2 they would not, so the clock transition check on R-14's routed top decides. The slice pins arrive about 22 ps later in the estimate, which adds to the top's part of the insertion (R-13: 549.1 ps flat at SS, limit 595 ps).

Release run R-14
----------------

``make signoff NUM_CORES=14`` on a clean clone of d886b4d (``/work/release14``, build folder ``/var/cache/gerfalcon-release14``), started at 04:21. The recipe now signs off the top on all 14 cores once the flow ends, since its DRC windows run one to a core (8,200 s at three jobs in R-13), and the own checks follow. CI on d886b4d ran beside it.
