Fourth pass: post-route ECO, clock taps and the V1 corner rule
=============================================================

This record covers the runs after the third pass (``third_pass.rst``). The machine had been replaced, so both levels were built again from an empty build folder with ``make`` on committed files: the slice with ``make slice-abstract NUM_CORES=8`` at commit 7f479de (the final stage and abstract again at e9e7cf9), and the top with ``make top-route NUM_CORES=12`` and the later stages as listed below. The trial runs named X ran in folders of their own. Figures are at SS with the grade's derates for setup and at FF for hold.

Slice through detailed routing (P-S10 to D-S5)
----------------------------------------------

Placement, the clock tree and global routing ran in 11 minutes, with no overflow. The stage reports::

   3_place  Setup at slow: WNS 11.6 ps    Hold at fast: WNS 1.3 ps
   4_cts    Setup at slow: WNS 0.9 ps     Hold at fast: WNS -25.6 ps, TNS -257.4 ps
            Clock pins 2119, worst slew 76.0 ps, 1 over 60 ps
   5_1_grt  Setup at slow: WNS 15.2 ps    Hold at fast: WNS -13.4 ps, TNS -150.0 ps

The clock repair now keeps every SRAM clock buffer within the clustering diameter (25 um) of the net that feeds it, and puts a tap buffer at that net's nearest pin where no free-tree net comes closer::

   Clock repair: u_sram_0.u_macro clk from clknet_1_0_0_clk_regs, 22.1 um away, 6.9 ps from the flops' mean
   Clock repair: u_sram_1.u_macro clk from clknet_1_0_0_clk_regs, 20.4 um away, 9.5 ps from the flops' mean
   Clock repair: u_sram_2.u_macro clk from clknet_0_clk_regs, 56.7 um away through a tap, 4.8 ps from the flops' mean
   Clock repair: u_sram_3.u_macro clk from clknet_leaf_3_clk, 68.5 um away through a tap, 5.6 ps from the flops' mean
   Clock repair: flops from 260.5 to 304.8 ps, mean 283.9 ps, macros from 277.8 to 296.2 ps

The detailed route ended with no marker after 40 passes in 33 minutes 24 seconds at 8 threads (D-S5).

Post-route ECO on the slice (E-S3)
----------------------------------

The ECO now repairs to a 10 ps margin for setup and hold and then routes every signal net again in detail from the global routes, since the incremental route of the changed nets had stalled (E-S2) and stopped with ``DRT-1231`` on the top. Its own lines::

   ECO before at slow: setup WNS -69.9 ps, TNS -1498.5 ps, hold WNS 14.7 ps, TNS 0.0 ps
   ECO before at fast: setup WNS 214.2 ps, TNS 0.0 ps, hold WNS -4.3 ps, TNS -16.0 ps
   [INFO RSZ-0034] Found 461 slew violations.
   [INFO RSZ-0038] Inserted 426 buffers in 439 nets.
   [INFO RSZ-0032] Inserted 558 hold buffers.
   ECO after repair at slow: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 20.1 ps, TNS 0.0 ps
   ECO after repair at fast: setup WNS 207.3 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   ECO after repair at typ: setup WNS 141.7 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   ECO: 1070 cells new, moved or resized, 179 swapped to another threshold voltage in place, 1942 nets with new pins
   ECO after at slow: setup WNS -83.1 ps, TNS -1242.8 ps, hold WNS 18.0 ps, TNS 0.0 ps
   ECO after at fast: setup WNS 194.4 ps, TNS 0.0 ps, hold WNS -1.5 ps, TNS -1.5 ps
   ECO: 0 markers left, 126.68333333333334 minutes

The route ended clean, but it took 48 passes and 2 hours, against 33 minutes for the first route of the same layout. Its markers fell as the first route's did to about 100 by pass 16 (27,780, 14,999, 13,401, 4,816 and on), and each later pass took 4 to 10 minutes with few threads busy. Of the hold endpoints that the repair log prints, 58 of 62 are scan inputs (``slot_word`` and result-queue ``SI`` pins), which the 10 ps margin brought in. The log does not print every endpoint, so the share among all 558 buffers was not counted.

Repair met setup and hold against the SPEF of the first route, and the second route took setup back to -83.1 ps. The whole layout changed, so the gain did not hold. To find why routed timing lies so far from the estimates that repair works with, the global route's own parasitics (``estimate_parasitics -global_routing``, written as SPEF) were compared with an extraction of the first route (X-S6, 21,574 nets):

.. list-table::
   :header-rows: 1

   * - Nets
     - Extracted capacitance over estimate
     - Extracted resistance over estimate
   * - all 21,574
     - 1.134
     - 0.965
   * - 1,926 with over 10 fF extracted
     - 1.235
     - 1.062

The long nets carry 24% more capacitance once routed than the estimate that placement, clock-tree and global-route repair see, so repair leaves them slower and with larger transitions than sign-off reads. This is the most likely cause of the drop from +15.2 ps at global route to -69.9 ps after the first route, and of the data transitions that repair reports fixed and sign-off finds again.

V1 corner spacing (D-S6, X-S4, X-S5)
------------------------------------

The deck's V1.S.3 wants 30 nm corner to corner between two V1 cuts whose edges have no M2 end cap of more than 5 nm, a rule that the technology LEF does not give the router. A first attempt lengthened VIA12's M2 to 7 nm past the cut in a technology LEF written from the platform's (D-S6, a full slice build at 6 threads, stopped in its ECO). Its route ended with no marker in 47 minutes 39 seconds, but the deck's M1, M2 and V1 rules on its streamed route-stage layout (X-S4) still found 40 V1.S.3 markers. Each of the 40 paired the same two cuts::

   V1   VIA_via1_2_120_18_1_3_36_36   (142.587, 46.971) to (142.605, 46.989)   outer cut of a rail via stack
   V1   SDFHx1_ASAP7_75t_L            (142.614, 47.016) to (142.632, 47.034)   inside the scan flop
   M2   VIA_via1_2_120_18_1_3_36_36   (142.513, 46.971) to (142.607, 46.989)

The grid joins each M1 rail to the M5 straps through a via stack whose M2 runs 2 nm past its outer V1 cut (5 nm with the V2 array's pad), and the scan flop's own V1 sits on the row above, 28.5 nm away corner to corner. The stock grid runs M2 rails over the M1 rails, which cap every rail cut, and this block's grid has none. The longer VIA12 was therefore dropped.

``flow/pdn_caps.tcl`` adds an M2 patch on each V1 array of the grid that runs 7 nm past its outer cuts (16,164 arrays in the slice), so that the pair falls under V1.S.4 (27 nm), which stock blocks break too. Added to the streamed layout of X-S4 (X-S5), it cleared the 40 markers, and the deck's M1, M2 and V1 rules found only M1.S.2, M1.S.4-5 and M1.S.6, all three broken by stock blocks. Commit e9e7cf9 adds the patches in the final stage of both levels.

Slice final and sign-off (F-S3, S-S4, S-S5)
-------------------------------------------

::

   Cells 23114, without buffers 15568, taps 1560, fill 40742
   Setup at slow: WNS -83.3 ps, TNS -1255.8 ps
   Hold at fast: WNS -2.3 ps, TNS -2.3 ps
   Clock pins 2119, worst slew 77.0 ps, 1 over 60 ps
   Register insertion at slow: 261.2 to 322.7 ps, mean 290.7 ps
   Grid caps: 16164 V1 arrays capped on M2
   Detailed route: 0 markers left

``signoff run signoff/sf_slice.toml -j 3 --out build/signoff-try/sf_slice`` (S-S4) read::

   SIGNOFF FAIL sf_slice (not signed off): 24 passed; failed: routing, drc, record; open: slack, electrical

The deck now passes: drc failed only because its pending row had nothing left to cover (``nothing fails under the pending row sf_slice:drc``). Routing fails on the caps::

   fail rules/Lef58EolKeepOut/M2: 7899 ... VDD and _00033_ at 4.588 66.141 um, ...

The patches reach 2 nm past the M2 that the router saw, so its end-of-line keep-out (``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031``) now takes in signal wires at 2,633 places on 2,144 nets, which the router had routed up to the old line end. The caps must therefore go in with the grid, so that the router keeps to them. That version (``POST_PDN_TCL``) is run X-S7 below.

The open items of S-S4: setup -83.3 ps at SS on 49 endpoints, from SRAM 2's read data to the status registers, hold -1.5 ps at FF on one scan link, and 265 pins over 120 ps of data transition at SS (worst 273.8 ps). Clocks, bench, coverage, mutants, ir, lvs and power pass. The pending rows were brought up to date and the run repeated with ``--record`` (S-S5)::

   SIGNOFF OPEN sf_slice (not signed off): 25 passed; open: routing, slack, electrical

The setup path starts at SRAM 2, whose clock now arrives through its tap buffer at 296 ps while the capturing status register is clocked at 244 ps, so the tap's 52 ps of late clock lands on a read path. The clock repair aims each macro at the flops' mean, and a macro whose read paths bind should aim earlier.

The project's own checks on F-S3: the clock slew check reads one pin over 60 ps, ``clock_stray_buffer_0/A`` at 77.0 ps at SS, whose feed is a trunk net with five loads that it joins 0.6 um from their nearest pin (F-S2 had five pins up to 88.9 ps, the SRAM clock buffers among them, which now read at most 29.9 ps at their macros). The trunk layer check fails with 183.22 um below M5 on 17 nets outside 206 stubs, and the tap's feed ``sram_clock_feed_2`` is one of them.

Clock trunk layers (X-S8)
-------------------------

A trial in a folder of its own, on a copy of D-S5's global route at 3 threads, routed the trunk nets alone before the signals, with their low guides lifted onto M5 and M6. The trunk wires then kept their place through the main route (nets without guides keep their wires), and the main route ended with no marker in 60 minutes. The router still left 123.52 um below M5 on 17 nets, since it follows the guides' layers only loosely even on an empty layout (D-S5's route: 175.05 um on 18 nets). Blocking M2 to M4 outside a 0.5 um window round each trunk pin during the trunk route left 15.46 um on 5 nets, where a clock gate's input and output pins sit side by side and the windows of two trunk nets meet. That version had no full route yet, so it is not in the flow.

Rail via caps with the grid (X-S7)
----------------------------------

The same script then ran as ``POST_PDN_TCL`` of both levels, on a slice built again from synthesis in a folder of its own at 6 threads (part of it paused while the top's ECO ran), and taken to its final stage without the ECO (``make slice-final FLOW_ECO=``). The grid stage capped the same 16,164 arrays, and the detailed route ended with no marker after 33 passes in 1 hour 2 minutes. ``signoff run signoff/sf_slice.toml --only routing,drc`` on it::

   PASS  routing      6 of 6 items passed, 114 s
   FAIL  drc          3 of 4 items passed, 357 s
           fail pending/*: nothing fails under the pending row sf_slice:drc: remove the row
           note: 27221 markers lie in 13 rules that stock blocks break too, and are not judged

So the router keeps to the caps, and the deck finds no marker beyond the stock rules (drc failed only on the row that this folder's pending list still held). The layout was not signed off further: without the ECO it reads setup -72.2 ps and hold -7.5 ps in its final report, and one clock pin at 85.2 ps. Commit be96e1d moves the caps to the grid stage, so the next build of both levels carries them this way.

Top through detailed routing (P-T9 to D-T4)
-------------------------------------------

``make top-route NUM_CORES=12`` built the top from synthesis on the final slice views in 33 minutes, with no overflow at global route and no marker after 8 detailed-route passes in 19 minutes 50 seconds. The stray-register step now runs at the top as well (it was shown in the third pass not to cause the gate-level failure), and the clock tree's pins stay within 60 ps up to global route::

   4_cts    Clock pins 2715, worst slew 60.4 ps, 4 over 60 ps
   5_1_grt  Setup at slow: WNS 10.7 ps    Hold at fast: WNS -29.7 ps, TNS -5357.9 ps
            Clock pins 2715, worst slew 51.3 ps, 0 over 60 ps

Post-route ECO on the top (E-T2, F-T5)
--------------------------------------

``make top-final NUM_CORES=12`` ran the ECO and the final stage. The ECO's detailed route ended with no marker in 22.5 minutes in all, against 2 hours in the slice, and met hold at every corner. Setup repair stopped at -17.2 ps, and the full route took it to -70.0 ps::

   ECO before at slow: setup WNS -32.9 ps, TNS -177.6 ps, hold WNS -0.5 ps, TNS -0.5 ps
   ECO before at fast: setup WNS 220.3 ps, TNS 0.0 ps, hold WNS -5.1 ps, TNS -33.6 ps
   ECO after repair at slow: setup WNS -17.2 ps, TNS -118.8 ps, hold WNS 18.2 ps, TNS 0.0 ps
   ECO after repair at fast: setup WNS 220.4 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   ECO: 676 cells new, moved or resized, 6 swapped to another threshold voltage in place, 1256 nets with new pins
   ECO after at slow: setup WNS -70.0 ps, TNS -229.2 ps, hold WNS 19.0 ps, TNS 0.0 ps
   ECO after at fast: setup WNS 220.2 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
   ECO after at typ: setup WNS 140.8 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps
   ECO: 0 markers left, 22.483333333333334 minutes

To compare, a copy of D-T4 went to its final stage without the ECO (``make top-final FLOW_ECO= NUM_CORES=3`` in a folder of its own, F-T4), and sign-off read it without recording (S-T6): setup -33.0 ps at SS on 10 endpoints (the reset register into slice 7's ``rst_n``), hold -5.1 ps at FF on 5 endpoints, and 41 pins over 120 ps at SS, worst 235.1 ps at ``wire20516/A`` and 226.4 ps at a slice's ``rst_n``. The ECO traded 37 ps of setup for hold at every corner and 30 fewer transition misses, so F-T5, which the default flow builds, stands as the top's final layout.

Top sign-off (S-T7, S-T8)
-------------------------

``signoff run signoff/sf_top.toml -j 6 --out build/signoff-try/sf_top`` on F-T5 (S-T7) read::

   SIGNOFF FAIL sf_top (not signed off): 23 passed; failed: macros, routing, drc, clocks; open: slack, electrical, levels

Macros, drc and clocks failed only on their stale pending rows: the top's database now holds the final slice abstract, the deck's 343 V1.S.3 markers are gone (``328133 markers lie in 17 rules that stock blocks break too``), and the clock check passes. Routing fails with 2,241 M2 end-of-line markers at 747 places, the same fault of the caps as in the slice. Lvs, ir (1.320%, 9.24 mV at 213.9 mW), gatesim (22 of 22), bench, coverage and mutants pass. The deck alone took 31 minutes at 6 jobs. The rows were brought up to date and the run repeated with ``--record`` (S-T8)::

   SIGNOFF OPEN sf_top (not signed off): 25 passed; open: routing, slack, electrical, levels

Levels stays open because the slice's own run is OPEN.

Own checks on the final layouts (O-4)
-------------------------------------

``make -k own-checks CHECK_THREADS=4`` on F-S3 and F-T5, then ``make sim-reset4`` and ``make own-checks-bad``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization and SLVT
     - pass: slice 53.86% at floorplan, SLVT 3.14% of the slice's cells and 1.67% of the top's
   * - clock slew
     - fail: slice 77.0 ps at SS on ``clock_stray_buffer_0/A``, top 65.6 ps at SS on ``clk_trunk_odd_north/A`` and ``clk_trunk_odd_south/A``
   * - trunk layers
     - fail: slice 183.22 um below M5 on 17 nets, top 319.93 um below M6 on 15 nets
   * - clock tree, flat
     - pass: insertion 590.5 ps (SS), 445.6 ps (TT), 367.0 ps (FF), skew 86.2, 60.8 and 50.8 ps; the slice's own part 317.5 ps at SS against its 280 ps budget
   * - flat timing
     - fail: func setup -83.3 ps at SS (the slices' SRAM 2 read path), func hold -8.2 ps at SS, -5.8 ps at TT and -3.2 ps at FF into the top's request queues (``g_core[1].u_queue``), shift setup -232.7 ps at SS on ``scan_out[14]`` and ``scan_out[15]``, shift hold -1.5 ps at FF
   * - scan shift
     - pass: the slice's 2 chains (870, 871 flops) and the top's 20 chains (16,371 flops)
   * - four-state reset
     - pass (``make sim-reset4``)
   * - bad inputs
     - pass: ``make own-checks-bad`` saw each check fail on its planted fault

The shift-mode setup miss runs from the ``scan_en`` port up the column to slice 7's scan-out gate and back down to the ``scan_out`` pins, 2.2 ns of buffers between a 4 ns input and a 4 ns output budget. The check holds ``scan_en`` at 1 on the scan flops but leaves the port free so that clocks pass the clock gates, and so times this path, which sign-off, with ``scan_en`` held at 1, does not see. The top's two trunk buffers over 60 ps sit on the net that the trunk layer check lists with the most wire on M4.

Worst paths
-----------

Worst slack of each level by mode and corner, from S-S5 and S-T7 (S-T8 read the same layout), in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - slice, func
     - -83.3
     - 122.7
     - 191.1
     - 18.2
     - 8.6
     - -1.5
   * - slice, shift
     - 5,397.6
     - 5,558.4
     - 5,644.1
     - 18.2
     - 8.6
     - -1.5
   * - top, func
     - -70.2
     - 138.1
     - 218.1
     - 22.2
     - 12.9
     - 6.3
   * - top, shift
     - 501.6
     - 634.2
     - 709.1
     - 22.2
     - 12.9
     - 6.3

The failing paths: slice setup from ``u_sram_2.u_macro/rd_out[228]`` to ``u_status.extra_seen``, slice hold from ``u_pub.g_slot[0].slot_word[103]`` to the scan input of ``u_status.stat_count[11]``, and top setup from ``u_reset.reset_n`` to ``u_regfile.ctl_clear_count[7]``. The routed pictures are ``sf_slice_route.png`` and ``sf_top_route.png``.

Departures from make
--------------------

- The stages of ``make signoff`` ran as separate targets (``make slice-abstract``, ``make top-route``, ``make top-final``), and the sign-off runs and own checks were started by their own command lines, so that the slice's sign-off could run beside the top's build. Every stage ran in its recipe on committed files.
- The first ``make slice-abstract`` (commit 7f479de) was stopped once the ECO stamp was written, and run again at e9e7cf9, which changed only the final stage's inputs. Its final stage and abstract ran there, and the top was built on those views.
- The slice ran at 8 threads and the top at 12. The trials ran at 3 to 6 threads, and D-S6 and X-S7 were paused for part of their route while the top's ECO ran.
- Each sign-off run was first made without ``--record`` (S-S4, S-T7) to bring the pending rows up to date, and then repeated with it (S-S5, S-T8).
- F-T4 and its sign-off S-T6 ran in a copy of the build folder with ``FLOW_ECO=`` on the command line, only to compare.

What the next pass needs
------------------------

- Build both levels with the grid's caps (commit be96e1d) and sign off again. The deck and the router's check should then both pass, which X-S7 showed on the slice.
- Raise the signal wire capacitance that placement, clock-tree and global-route repair use by the 24% that routing adds to long nets (X-S6), so that setup and data transitions close before routing and the ECO has little to do. Its full detailed route moved setup by 94 ps in the slice and 53 ps at the top.
- Keep the ECO's hold margin for the flat misses (up to 8.2 ps at the top's queues) but not for scan links, which made up most of the hold endpoints that the slice's repair log printed, and whose buffers crowded the ECO's 2-hour route.
- Aim each SRAM clock at the flops' mean less the skew that its read paths need, since SRAM 2's tap clocks it 52 ps after the status register that its worst read path reaches.
- Feed a stray leaf from a net whose timed slew at the joint is low, not only one that passes near.
- Route the trunk with the lower layers blocked round it (X-S8 version), and take the result through a whole route.
- Registered copies of the reset near the register file and the slices, with the design review that the requirements ask for, for the top's setup path.
- Constrain the flat check's shift mode as sign-off does, or state the ``scan_en`` to ``scan_out`` path as an exception with its reason.
