Seventh pass: sign-off passes at both levels, and the gaps between the views and flat timing
===========================================================================================

This record covers the runs after the sixth pass (``sixth_pass.rst``). Run R-2 (``make signoff NUM_CORES=6`` on a clean clone of commit 3cab0ef) had built both levels when the sixth pass stopped; its sign-off runs were cut off. The runs named X ran on copies or read the databases of R-2 in folders of their own. Figures are at SS with the grade's derates for setup and at FF for hold.

What changed
------------

- Commit 54c3992 takes the pending rows of both levels' transitions and of the top's levels out of ``signoff/pending``, since R-2's layouts meet every transition (S-S12, S-T13).
- Commit 1acc69c: the clock repair moves a stray-register leaf part of the way towards its feed when no feed keeps its input within 45 ps (X-S23), and the slice's flow repairs its inputs against 20 ps more input delay.
- Commit 0fa15db: the slice's flow repairs ``res_ready``'s paths against 40 ps more input delay (the other inputs stay at 20 ps), and the top's flow gives the eight slice instances' cell arcs an early derate of 0.91 in place of the grade's 0.95 (X-S24). Sign-off, the views and the own checks read the budgets and the grade unchanged: the margins are set only in the flow's reading of the SDC (``sdc_mode`` flow) and in ``flow/stage_setup.tcl``, and ``flow/abstract.tcl`` sets ``::sdc_port_margin`` to 0.
- Commit 8448ca4: the views' read-back in ``shift`` sets the false path from ``scan_en`` that the flat check sets (X-T4).
- Commit 558f734 takes the flow back to the flow of 54c3992 (R-3), since R-5, which carried the changes of 1acc69c and 0fa15db, ended its slice at -40.0 ps of setup (below). The head of the repository therefore builds R-3's flow, and the three changes are trials.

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

The clean-checkout run (R-3)
----------------------------

``make signoff NUM_CORES=6`` ran on a clean clone of commit 54c3992, with ``build`` linked to an empty folder, from 15:31. Commit 54c3992 has R-2's flow; only its pending list differs. R-4 and R-5 ran beside it at 8 threads. The slice was built from synthesis to its views by 16:52 and the top on those views by 18:23, and sign-off of both levels ended at 19:14. The stage figures::

   slice  3_place  Setup at slow: WNS -31.7 ps    Hold at fast: WNS 1.4 ps
          4_cts    Setup at slow: WNS 0.2 ps     Hold at fast: WNS -18.0 ps    Clock pins 2118, worst slew 61.2 ps
          5_1_grt  Setup at slow: WNS 8.9 ps     Hold at fast: WNS -6.9 ps     no overflow
          ECO      transition repair on its own route: round 1 127 buffers, round 2 5, round 3 none; 0 markers in
                   29.7 minutes; 162 cells and 14 slow drivers swapped to SLVT
          6_final  Setup at slow: WNS 8.1 ps     Hold at fast: WNS 8.0 ps      23,851 cells, 3,135.5 um2
   top    3_place  Setup at slow: WNS -11.4 ps    Hold at fast: WNS 7.1 ps
          4_cts    Setup at slow: WNS 1.0 ps     Hold at fast: WNS -2.0 ps
          5_1_grt  Setup at slow: WNS 5.0 ps     Hold at fast: WNS -13.9 ps    no overflow
          ECO      transition repair on its own route: round 1 30 cells, round 2 1, round 3 none; 0 markers in
                   38.4 minutes; 2 slow drivers swapped to SLVT
          6_final  Setup at slow: WNS 15.7 ps    Hold at fast: WNS -2.1 ps     22,407 cells, 2,937.2 um2

The slice came out identical to R-2's (the same final netlist, byte for byte, and the same figures at every stage), as the flow repeats exactly at one thread count. The top did not: its final netlist differs from R-2's, with the same figures up to placement and different ones from the clock tree on (worst clock slew at the final stage 53.9 ps against R-2's 60.8 ps; hold at FF -2.1 ps against -0.8 ps in the flow's own view). Why the top does not repeat was not found.

Sign-off, ``--record`` (S-S14, S-T15)::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      figures: setup_slack_ns=0.008129 hold_slack_ns=0.008145 power_mw=25.443 die_area_um2=16528
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
      figures: setup_slack_ns=0.000322 hold_slack_ns=0.004125 power_mw=214.4 die_area_um2=1.6672e+05

So ``make signoff`` on a clean checkout signs off both levels. Drop: slice 0.266% (1.86 mV), top 1.322% (9.25 mV). ``runs/signoff.csv`` is the one that R-3's ``--record`` wrote.

The worst setup and hold path of each level, mode and corner in S-S14 and S-T15, read from sign-off's reports (``build/signoff/NAME/timing/MODE/CORNER/``)::

   sf_slice func  SS setup     +8.1 ps  u_compare_stage.stage_ptag[7]$_DFF_P_ -> u_pub.inject_armed$_SDFF_PN0_
   sf_slice func  SS hold     +24.4 ps  u_result_queue.occupied[2]$_SDFF_PN0_ -> u_pub.g_slot[0].slot_word[144]$_DFF_P_
   sf_slice func  TT setup   +146.5 ps  res_ready -> u_result_queue.g_entry[1].entry_data[37]$_DFF_P_
   sf_slice func  TT hold     +13.5 ps  u_clear.clear_address[0]$_SDFFE_PN0N_ -> u_pub.g_slot[2].slot_set[5]$_DFF_P_
   sf_slice func  FF setup   +200.5 ps  res_ready -> u_result_queue.g_entry[1].entry_data[37]$_DFF_P_
   sf_slice func  FF hold      +8.1 ps  u_pub.g_slot[3].slot_word[12]$_DFF_P_ -> u_pub.g_slot[2].slot_word[4]$_DFF_P_
   sf_slice shift SS setup  +5433.6 ps  rst_n -> u_result_queue.g_entry[1].u_entry_gate.u_icg
   sf_slice shift SS hold     +24.4 ps  u_result_queue.occupied[2]$_SDFF_PN0_ -> u_pub.g_slot[0].slot_word[144]$_DFF_P_
   sf_slice shift TT setup  +5586.9 ps  rst_n -> u_result_queue.g_entry[1].u_entry_gate.u_icg
   sf_slice shift TT hold     +13.5 ps  u_clear.clear_address[0]$_SDFFE_PN0N_ -> u_pub.g_slot[2].slot_set[5]$_DFF_P_
   sf_slice shift FF setup  +5668.3 ps  rst_n -> u_result_queue.g_entry[1].u_entry_gate.u_icg
   sf_slice shift FF hold      +8.1 ps  u_pub.g_slot[3].slot_word[12]$_DFF_P_ -> u_pub.g_slot[2].slot_word[4]$_DFF_P_
   sf_top   func  SS setup     +0.3 ps  req_valid[4] -> g_core[4].u_queue.head_target[1]$_SDFF_PN0_
   sf_top   func  SS hold     +13.7 ps  g_slice[5].u_slice -> u_regfile.slice_value[85]$_DFF_P_
   sf_top   func  TT setup   +158.6 ps  req_valid[0] -> g_core[0].u_queue.head_data[10]$_DFFE_PP_
   sf_top   func  TT hold      +9.3 ps  g_slice[5].u_slice -> u_regfile.slice_value[80]$_DFF_P_
   sf_top   func  FF setup   +228.1 ps  res_ready[6] -> g_slice[6].u_slice
   sf_top   func  FF hold      +4.1 ps  g_slice[5].u_slice -> u_regfile.slice_value[85]$_DFF_P_
   sf_top   shift SS setup   +604.3 ps  u_regfile.port_rdata[7]$_DFFE_PP_ -> u_cfg_port.cfg_rdata[7]$_DFFE_PP_
   sf_top   shift SS hold     +13.7 ps  g_slice[5].u_slice -> u_regfile.slice_value[85]$_DFF_P_
   sf_top   shift TT setup   +717.1 ps  u_regfile.port_rdata[7]$_DFFE_PP_ -> u_cfg_port.cfg_rdata[7]$_DFFE_PP_
   sf_top   shift TT hold      +9.3 ps  g_slice[5].u_slice -> u_regfile.slice_value[80]$_DFF_P_
   sf_top   shift FF setup   +779.5 ps  u_regfile.port_rdata[7]$_DFFE_PP_ -> u_cfg_port.cfg_rdata[7]$_DFFE_PP_
   sf_top   shift FF hold      +4.1 ps  g_slice[5].u_slice -> u_regfile.slice_value[85]$_DFF_P_

The top's worst hold at every corner is a slice's status output into the register file, the boundary that flat timing misses (below).

The own checks of R-3 (O-8)::

   check-utilization   PASS  slice 53.86% at floorplan; SLVT slice 3.22% (767 of 23,851), top 0.31% (70 of 22,407)
   check-clock-slew    FAIL  slice 61.3 ps at SS, clock_stray_buffer_0/A, as in R-2; top within 60 ps at every
                             corner, 53.9 ps at most (clk_trunk_odd_north/A)
   check-clock-layers  FAIL  slice 18 nets, 184.97 um below M5; top 14 nets, 244.36 um below M6
   check-clock-tree    FAIL  SS insertion 570.6 ps, skew 110.3 ps; FF 353.2 and 57.7 ps; TT 432.1 and 76.3 ps;
                             slice part 290.0 ps at SS against its 280 ps budget
   check-flat-timing   FAIL  func SS setup -3.8 ps (TNS -19.2 ps), hold +4.8 ps; func and shift FF hold -1.3 ps;
                             func TT setup +134.7, hold +2.7 ps; shift SS and TT pass
   check-scan-shift    PASS  slice 2 chains (870, 871); top 20 chains, 16,372 flops
   sim-reset4          PASS

The flat setup miss is R-2's: ``res_ready[0]`` into the enable of slice 0's result-queue clock gate ``g_entry[1]`` (-3.8 ps), and slices 6, 1 and 2 by 3.2 to 3.7 ps. The flat hold miss runs from the slices' ``stat_count`` outputs into the register file's ``slice_value`` registers (-1.3 ps on ``slice_value[64]``, -0.48 and -0.25 ps on two more), the path on which the top on the slice's views reads its worst hold (+4.1 ps at FF in S-T15). The flat skew runs from SRAM 2 of slice 6 (460.3 ps) to the top's crossbar register ``u_crossbar.g_slice[7].data_q[4]`` (570.6 ps), whose clock pin also reads the top's highest register clock slew (52.0 ps). ``make own-checks-bad`` caught all eight planted faults.

``make signoff`` ended after 15,110 s (4 hours 12 minutes) with exit 2, since own checks failed. So R-3 is the first clean-checkout run whose sign-off passes at both levels, and four own checks (clock slew in the slice, trunk layers, flat skew, flat timing) keep the block from its targets.

R-4 and R-5: the flow margins and the stray leaf in whole runs
--------------------------------------------------------------

R-4 was ``make signoff NUM_CORES=8`` on a clean clone of commit 1acc69c (the stray-leaf move and a 20 ps margin on every slice input), from 15:43. Its clock tree stage read the stray leaf's input at 40.6 ps and the worst clock slew at 46.4 ps (61.2 ps in R-3), and its slice routed with no marker. It was stopped at 16:48 in the slice's ECO, once X-S24 had shown that ``res_ready`` needs about 37 ps, and R-5 replaced it.

R-5 was ``make signoff NUM_CORES=8`` on a clean clone of commit 0fa15db (the stray-leaf move, 40 ps on ``res_ready`` and 20 ps on the other slice inputs, and the early derate of 0.91 on the slices' arcs at the top), from 16:49. The slice's stages::

   3_place  Setup at slow: WNS -156.8 ps   Hold at fast: WNS 1.3 ps
   4_cts    Setup at slow: WNS -26.4 ps    Hold at fast: WNS -10.8 ps    stray leaf 42.0 ps at its input
   5_1_grt  Setup at slow: WNS 42.7 ps     Hold at fast: WNS -2.4 ps     no overflow
   ECO      after setup repair on the first route's extraction: setup +10.2 ps;
            after transition repair on its own route (189, 7 and 2 buffers in three rounds): setup -105.2 ps,
            TNS -1,507.0 ps; 0 markers in 26.4 minutes; 788 cells swapped to SLVT, setup -40.0 ps
   6_final  Setup at slow: WNS -40.0 ps    Hold at fast: WNS 3.9 ps      worst clock slew 50.8 ps

Sign-off of that slice (S-S15) fails on slack only::

   fail setup/func/SS: -0.039965 ns (at least 0), u_sram_2.u_macro/rd_out[226] to u_status.extra_seen$_SDFF_PN0_/D;
        1 of 4557 endpoints miss, by 0.03997 ns in all

The failing path is inside the slice, from SRAM 2's read data through a chain of long-wire buffers (``wire18978`` and ``wire18977``, 63.3 ps for one stage) to a status register, so no budget margin is involved. The cause is the ECO's transition repair on its own global route, which buffers long nets for transition without timing them, and after which no setup repair runs: in R-3 the same step took setup from +10.2 to -27.5 ps, which the swap recovered, and here to -105.2 ps. R-5's top (S-T16) then fails on its slice's verdict (levels) and on setup, -7.0 ps from ``req_valid[4]`` into the request queue of core 4, the path class on which R-3's top had +0.3 ps. Since R-5's flow gives a slice that fails sign-off, commit 558f734 takes the flow back to R-3's, and the three changes stay trials until the ECO repairs setup after its transition rounds.

``make views NUM_CORES=4`` ran on R-3's databases after its clone moved to commit 5f28c24, which changes only records, the pending list and the views' read-back script (the flow files equal 54c3992's). It took 2 minutes 27 seconds and passed: both GDS files read in KLayout, the eight merged slices equal the slice's GDS on 13 layers, and the manifest lists 17 files, each from commit 5f28c24, the newest commit whose files match every stage's recorded inputs. The mean ``clk`` arrival at the top's registers is 493.6, 372.0 and 302.8 ps at SS, TT and FF, ``cfg_clk``'s 106.3, 81.2 and 66.7 ps, and the slice's 248.9 ps at SS. The read-back of the top in ``shift`` at SS now reads setup +604.3 ps, with the false path of commit 8448ca4. The views of release 1.0 remain R-1's; these are R-3's, in R-3's build folder, and were not handed off.

What the next pass needs
------------------------

- Setup repair after the ECO's transition rounds on its own global route, which took setup from +10.2 to -105.2 ps in R-5 (and to -27.5 ps in R-3, which the swap recovered). Then the changes of 1acc69c and 0fa15db again, in a whole run.
- The top's clock: why it does not repeat at one thread count (R-2 and R-3 differ from the clock tree on), why the global router puts the odd root net on M5 (X-T3), and the crossbar register leaf that sets the flat skew (110.3 ps) with 52.0 ps of clock slew.
- The setup margin of the top's request inputs: ``req_valid[4]`` into core 4's request queue read +0.3 ps in R-3 and -7.0 ps in R-5.
- R-5's own checks, which were still running when this record was written: they show whether the margins take the flat misses away.
