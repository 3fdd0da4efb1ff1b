Seventh pass: sign-off passes at both levels, and the gaps between the views and flat timing
===========================================================================================

This record covers the runs after the sixth pass (``sixth_pass.rst``). Run R-2 (``make signoff NUM_CORES=6`` on a clean clone of commit 3cab0ef) had built both levels when the sixth pass stopped; its sign-off runs were cut off. The runs named X ran on copies or read the databases of R-2 in folders of their own. Figures are at SS with the grade's derates for setup and at FF for hold.

What changed
------------

- Commit 54c3992 takes the pending rows of both levels' transitions and of the top's levels out of ``signoff/pending``, since R-2's layouts meet every transition (S-S12, S-T13).
- Commit 1acc69c: the clock repair moves a stray-register leaf part of the way towards its feed when no feed keeps its input within 45 ps (X-S23), and the slice's flow repairs its inputs against 20 ps more input delay.
- Commit 0fa15db: the slice's flow repairs ``res_ready``'s paths against 40 ps more input delay (the other inputs stay at 20 ps), and the top's flow gives the eight slice instances' cell arcs an early derate of 0.91 in place of the grade's 0.95 (X-S24). Sign-off, the views and the own checks read the budgets and the grade unchanged: the margins are set only in the flow's reading of the SDC (``sdc_mode`` flow) and in ``flow/stage_setup.tcl``, and ``flow/abstract.tcl`` sets ``::sdc_port_margin`` to 0.

R-2's whole sign-off (S-S13, S-T14) and own checks (O-7)
--------------------------------------------------------

The clone of R-2 was moved to commit 54c3992, which changes only ``signoff/pending`` and records, and ``make signoff NUM_CORES=6`` ran again in its build folder from 15:33. No flow stage was redone (the stage hashes matched), so the run went straight to sign-off with ``--record``, the own checks, the four-state reset run and the bad-input runs. This is not a clean-checkout run: the flow ran from a clean clone of 3cab0ef, and sign-off from the same folder after the checkout moved::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      figures: setup_slack_ns=0.008129 hold_slack_ns=0.008145 clock_slew_ps=40.727 utilisation_pct=58.99
               ir_drop_pct=0.266 die_area_um2=16528
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: setup_slack_ns=0.003714 hold_slack_ns=0.007189 clock_slew_ps=36.995 ir_drop_pct=1.322
               die_area_um2=166719

This is the first time that sign-off passes at both levels. The own checks of the same layouts (O-7)::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 3.22% (767 of 23,851), top 0.33%
   check-clock-slew    FAIL  slice 61.3 ps at SS, clock_stray_buffer_0/A (as in R-1); top 60.8 ps at SS on
                             clk_trunk_odd_north/A and 60.5 ps on clk_trunk_odd_south/A, 60.2 ps at FF
   check-clock-layers  FAIL  slice 18 nets, 184.97 um below M5; top 12 nets, 244.51 um below M6
   check-clock-tree    FAIL  SS insertion 556.3 ps, skew 101.2 ps (limit 100); FF and TT pass (skew 68.3 ps at TT)
   check-flat-timing   FAIL  func SS setup -5.1 ps (TNS -16.0 ps); func FF hold -0.06 ps; shift FF hold -0.06 ps;
                             func TT and shift SS, TT pass
   check-scan-shift    PASS  slice 2 chains (870, 871); top 20 chains, 16,372 flops

The top's clock slew and the flat skew, which passed in R-1 (53.6 ps, 99.5 ps), fail here: the top's layout is a new one on R-2's slice views, built by the same top flow.

Why the top's odd trunk is slow (X-T3)
--------------------------------------

The route guides of R-2's top global route (``5_1_grt.odb``) were summed by layer for the two root nets. The even root's net ``clk_trunk_root_even_out`` has guides on M6 and M7 only (about 61 and 47 um). The odd root's ``clk_trunk_root_odd_out`` has 38 um on M5, below the top's clock range M6 to M7, and the routed net keeps 49.0 um on M5 (O-7's trunk layer report). So the global router itself put the odd root on M5, as X-S20 found for four gated-clock nets of the slice, and the same net then reads the clock slew miss at the two odd half-trunk buffers it drives and the later arrival of the odd slices (top part 250.9 to 253.5 ps against 244.9 to 246.1 ps for the even slices at SS). The cause inside the global router was not found.

The views against flat timing (X-S24)
-------------------------------------

OpenSTA sessions at SS and FF read R-2's top on the slice's timing views (the exported netlist and parasitics of O-7, the func constraints), the slice alone with its func constraints, and compared the paths of O-7's flat misses::

   path                                           slice alone   top on the views   flat
   res_ready[0] to slice 0's result-queue gate     +32.3 ps        +16.3 ps        -5.1 ps   (setup, SS)
   slice 4 stat_count[0] to the register file        -              +7.2 ps        -0.06 ps  (hold, FF)

On the hold path the view's clock-to-output arc reads 200.8 ps, where flat timing has 193.5 ps from the slice's clock pin to the same output, so the view is 7.3 ps late there. The same session with ``set_timing_derate -early -cell_delay 0.90`` on the slice instances read the arc at 190.2 ps. On the setup path, ``res_ready`` comes from a top port, whose launch shares no clock path with the capture at the gate; the likely cause of the 37.4 ps between the slice alone and flat timing is the derates over the top's part of the tree, which the slice alone does not see, but this was not separated further. Commit 0fa15db takes both figures into the flow as margins (40 ps on ``res_ready`` in the slice, 0.91 on the slice instances' early arcs at the top).

The stray clock leaf (X-S23)
----------------------------

The clock repair of commit 1acc69c ran on a copy of R-2's slice placement (``make slice-cts NUM_CORES=4``, only the clock tree stage redone). For the four result-queue registers at the slice's east edge, the best feed is still the trunk net ``clknet_1_1_0_clk_regs``, whose BUFx16f driver stands at x 46.7 um, 100 um from the registers. Moving the new leaf towards the feed's nearest pin::

   Clock repair: new leaf 0.25 of the way to its feed reads 52.8 ps at its input, 52.8 ps worst
   Clock repair: new leaf 0.40 of the way to its feed reads 46.2 ps at its input, 46.2 ps worst
   Clock repair: new leaf 0.50 of the way to its feed reads 42.4 ps at its input, 42.4 ps worst
   Clock repair: new leaf 0.60 of the way to its feed reads 38.5 ps at its input, 38.5 ps worst

against 66.7 ps at the registers' centre in R-2. The registers' arrivals did not change (253.7 to 291.7 ps, mean 269.3 ps). The trial ran only to the clock tree, so the routed figure comes from a whole run.

Two weaknesses read
-------------------

The flat timing check loads 1,121 drivers without parasitics ("Found 1121 unannotated drivers"). An OpenSTA session with the check's own loading of R-2's layouts (O-7's export, func at SS) listed them with ``report_parasitic_annotation -report_unannotated`` and sorted them by cell and load: 1,098 are the clock tree builder's dummy loads (``clkload*``, inverters and buffers whose output drives no pin), 1,072 of them in the slices and 26 at the top, and 23 are top input ports with no load (for example ``cfg_wdata[10]``). None drives a load, so none changes a flat figure.

The read-back of the top's views in ``shift`` at SS read setup -207.0 ps on R-1's views. The full path, read with the read-back's own set-up, starts at the ``scan_en`` port (4,000 ps of input delay) and runs through the top's chain output gate (``_14115_``, AND2x4) to ``scan_out[14]``. The read-back frees ``scan_en`` so that the clock gates pass the clock, and had not also set the false path from it that the flat check sets, for the same reason: sign-off holds ``scan_en`` at 1 in shift, so it starts no path there. Commit 8448ca4 adds that false path to ``flow/views_timing.tcl``; on R-1's views the same read-back then reads +604.6 ps (X-T4).
