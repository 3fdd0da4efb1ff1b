Third pass: closure by class of violation
=========================================

This record covers the runs after the second pass (``second_pass.rst``). The slice and the top ran through ``make`` at 8 threads. The trial runs named X ran the platform's flow with settings given on the command line, in folders of their own, at 3 or 4 threads. Figures are at SS with the grade's derates for setup and at FF for hold.

Data transitions after routing
------------------------------

The 441 pins of the final slice of S-S1 that read over 120 ps at SS were sorted by their driver (an OpenSTA session on the final database with the exported parasitics). 294 sat behind repair buffers on long nets (250 behind ``place*`` buffers up to 199 ps, 44 behind ``wire*`` buffers up to 269 ps) and 147 behind logic (up to 180 ps). No macro output and no clock gate was among them. Repair at global route had fixed them against the guides' parasitics, and the routed wires took the rest. Repair now keeps a fifth of the transition and capacitance limits in hand (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 at both levels).

Slice placement (X-S1 to X-S3, P-S9)
------------------------------------

At a density of 0.62 the standard cells fill about a quarter of the space beside the macros (``GPL-0019 Utilization: 26.163 %``), and the timing-driven placer raised the target to 0.65. The cells were packed into the lower strip and the channel mouths, and D-S2's last markers stood there. Three trials placed the same netlist and ran the clock tree and global route, each with SLVT allowed from the clock tree on and the tree built without the doubled-spacing rule (``-apply_ndr none``):

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Wire at global route (um)
     - Buffers for slew
     - Hold buffers
   * - X-S1
     - density 0.62
     - 375,735
     - 909
     - 138
   * - X-S2
     - density 0.45
     - 390,570
     - 928
     - 181
   * - X-S3
     - density 0.50, one site of padding
     - 385,428
     - 896
     - 78

Each had no overflow and met setup after repair. X-S3 spread the cells over most of the strip and needed the fewest hold buffers, so the slice now places that way (``PLACE_DENSITY = 0.50``, ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``). The first attempt at the stray-register step (below) treated data buffers as clock leaves and moved register data pins, which the trials showed as flops arriving at up to 1,143 ps. It was corrected to take only clock nets and ``CLK`` pins, and the three trials were run again from placement.

Slice clock tree and global route (C-S3, G-S4)
----------------------------------------------

The four result-queue flops that the tree builder had left on a leaf 96 um away now get a leaf buffer of their own beside them::

   Clock repair: 4 registers of clkbuf_3_5__f_clk_regs on a new leaf fed from clknet_1_1_0_clk_regs
   Clock repair at slow: setup WNS 0.9 ps, TNS 0.0 ps, hold WNS -16.9 ps

Global route had no overflow. Its stage report::

   Cells 22196, without buffers 15568, taps 1560, fill 0
   Setup at slow: WNS 38.2 ps, TNS 0.0 ps
   Hold at fast: WNS -22.8 ps, TNS -842.1 ps
   Register insertion at slow: 214.2 to 274.6 ps, mean 244.3 ps

Repair swapped 238 cells to SLVT (1.07% of the cells).

Slice detailed route (D-S4)
---------------------------

Without a pass cap, the detailed route ended with no marker after 17 passes in 26 minutes 47 seconds at 8 threads (D-S2 took over three and a half hours and stopped at 3)::

   [INFO DRT-0199]   Number of violations = 22635.
   [INFO DRT-0199]   Number of violations = 9978.
   [INFO DRT-0199]   Number of violations = 9137.
   [INFO DRT-0199]   Number of violations = 1940.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The first passes read about what D-S2's did, and the markers of pass 5 stood in the middle of both channels (x 40 to 50 um and 120 to 135 um, y 20 to 40 um), not at the mouth of channel B. The later passes, which took up to 25 minutes each in D-S2, now had little left to do.

Post-route ECO (E-S1, E-S2)
---------------------------

Two faults explain the 304,836 markers of the second pass's ECO on the routed top. ``extract_parasitics`` in the router's own session rewrites every routed wire: on the unchanged top, with the wires of 22 nets destroyed, the first pass read 35 markers without a prior extraction and 315,321 with one. And the routed database keeps guides on every net, which the router takes as nets to route on top of their wires. The ECO now extracts in a session of its own (``flow/eco_extract.tcl``) and reads the SPEF for each corner, and only the nets to reroute keep guides. The same in-session extraction in the stage report made the routed stage read 54.1 ps of setup slack on the slice, where the SPEF gives -67.5 ps.

On the routed slice, repair then met every corner (E-S2, hold margin 5 ps)::

   ECO before at slow: setup WNS -67.5 ps, TNS -1319.7 ps, hold WNS 13.9 ps
   ECO before at fast: setup WNS 212.5 ps, TNS 0.0 ps, hold WNS -9.4 ps, TNS -41.3 ps
   ECO after repair at slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 17.7 ps
   ECO after repair at fast: setup WNS 197.3 ps, TNS 0.0 ps, hold WNS 5.0 ps
   ECO after repair at typ: setup WNS 129.4 ps, TNS 0.0 ps, hold WNS 9.1 ps
   ECO: 198 cells swapped to another threshold voltage in place
   ECO: 179 cells new, moved or resized, 145 neighbours, 708 nets changed or beside a change

The incremental detailed route did not end. Its markers fell from 7,738 to 27 in 23 passes, rose to 124 in the router's later passes, and the run was stopped at pass 27 after about 25 minutes of routing. E-S1, with a 10 ps hold margin and every resized cell rerouted, put in 591 hold buffers, rerouted 3,192 nets and stood at 54 to 57 markers from pass 12 to 21, when it was stopped. On the top the same recipe stopped with ``DRT-1231`` (a pin without an access point) in its third pass. The cause of the stalled markers was not found: the router's reports name no marker before it ends. The ECO is therefore off by default (``FLOW_ECO``), and both levels go to their final stages with the hold and setup that routing left.

Slice final (F-S2)
------------------

::

   Cells 22196, without buffers 15568, taps 1560, fill 40800
   Setup at slow: WNS -67.5 ps, TNS -1319.7 ps
   Hold at fast: WNS -12.5 ps, TNS -81.9 ps
   Clock pins 2117, worst slew 88.9 ps, 5 over 60 ps
   Register insertion at slow: 259.9 to 327.5 ps, mean 291.8 ps
   Detailed route: 0 markers left

The clock slew misses are new. The step that hangs the SRAM clock pins on the tree chose ``clknet_0_clk_regs`` for macros 2 and 3, 56.7 and 79.4 um away, because its cost counts a picosecond of arrival against a micrometre of wire, and the new stray leaf hangs on ``clknet_1_1_0_clk_regs``. Those long branches load trunk nets that have only a few pins::

   88.9 ps  buffer   BUFx12_ASAP7_75t_L     sram_clock_buffer_3/A
   88.4 ps  buffer   BUFx12_ASAP7_75t_L     sram_clock_buffer_2/A
   82.4 ps  buffer   BUFx12_ASAP7_75t_L     clock_stray_buffer_0/A
   73.6 ps  buffer   BUFx12_ASAP7_75t_L     clkbuf_1_0_0_clk_regs/A
   72.9 ps  buffer   BUFx16f_ASAP7_75t_L    clkbuf_1_1_0_clk_regs/A

The fix, not yet run, is to hang such a buffer only on a net whose driver is within the clustering diameter, or to drive it from a buffer of its own at the trunk.

Slice sign-off (S-S2)
---------------------

``signoff run signoff/sf_slice.toml -j 4 --record`` on F-S2::

   SIGNOFF OPEN sf_slice (not signed off): 25 passed; open: drc, slack, electrical

Routing, lvs and clocks now pass (S-S1 had them open). The static drop is 0.293% (2.05 mV) against 0.4%, and the block draws 25.4 mW. The open items:

- slack: setup -67.5 ps at SS on 48 endpoints, from a PUB slot's entry through its forwarded check to the result queue, and hold -8.1 ps at FF on ``res_ready`` into the result queue;
- electrical: 292 pins over 120 ps at SS (worst 238.9 ps at ``wire13618/A``), down from 507, so the margin at global route took only part of the misses;
- drc: 28 V1.S.3 markers (corner spacing of two V1 cuts) in 38 of the deck's 190 windows, which the router's own check does not see.

A first run on the same layout read FAIL only because the pending rows of routing, lvs and clocks no longer had anything to cover. They were removed and the run repeated.

The project's own checks on F-S2: the scan shift passes through both chains (870 and 871 flops), and the trunk layer check fails with 164.5 um of trunk wire below M5 on 16 nets outside the stubs (S-S1: 117.9 um on 15).

Top, first build on the final slice views (P-T8 to S-T2)
--------------------------------------------------------

The top ran from synthesis to GDS at 8 threads, on the slice's final views, with the new grid and routing layers. Global route named M8 with no capacity and had no overflow, and detailed routing ran on M2 to M7 (``Route layers: signals M2-M7, clock trunk M6-M7``) and ended with no marker after 7 passes. The final stage read::

   Setup at slow: WNS -77.3 ps, TNS -262.3 ps
        -77.3 ps  u_reset.reset_n$_DFF_P_/QN -> u_regfile.ctl_clear_log[6]$_SDFF_PN0_/D
   Hold at fast: WNS -8.0 ps, TNS -23.7 ps
   Clock pins 2724, worst slew 54.2 ps, 0 over 60 ps

With the access enable free of the reset (case P8), the reset register's longest paths now end at the register file's control registers, whose own synchronous reset still comes down the column. A registered copy of the reset beside the register file is the next step.

The sign-off run on this layout was stopped after 330 s, because its gate-level simulation failed in 11 of 22 runs, every one with random initial values::

   BENCH FAIL: cycle 27: req_ready 10111011 during rst_n
   BENCH FAIL: cycle 29: cfg_ack high during cfg_rst_n

The same runs pass on the synthesized netlist, and passed on S-T1's layout. The new stray-register step had put top registers on six new leaf buffers, among them ``cfg_ack`` and 11 other ``cfg_clk`` registers on ``clock_stray_buffer_4``, fed from ``clknet_0_cfg_clk`` two buffers above their neighbours. To test whether that caused the failure, the step was held to the slice and the top was built again from its clock tree (runs C-T3 to S-T3). The failure stayed (below), so the step is not its cause. The run also showed that the top's synthesized database still held the slice abstract that synthesis had read, which sign-off's macro check compares (obstructions on 10 layers differ, SLVT implant layers among them). The floorplan now writes that database again from the netlist, which the runs below did not yet have.

Top, clock tree onward without the stray-register step (C-T3 to S-T3)
---------------------------------------------------------------------

The top was built again from its clock tree at 12 threads (``make -o`` held the slice's clock-tree and global-route stamps, whose inputs the edit of ``flow/clock_repair.tcl`` touches without changing the slice's result). Without the step, 20 ``cfg_clk`` registers stayed on leaves far from them::

   Clock pins 2718, worst slew 96.7 ps, 16 over 60 ps          (global route)
   Detailed route: 0 markers left                              (7 passes)
   Setup at slow: WNS -63.0 ps, TNS -252.4 ps                  (final)
   Hold at fast: WNS -8.1 ps, TNS -22.5 ps

Sign-off run S-T3 (``-j 11 --record``) read::

   SIGNOFF FAIL sf_top (not signed off): 19 passed; failed: gatesim, routing, ir, lvs, clocks;
   open: macros, drc, slack, electrical, levels

Routing, ir and lvs failed only because their pending rows had nothing left to cover: the top now routes within M7, its drop is within 1.6%, and no top wire shorts into a slice. The deck's markers fell to one rule, 343 V1.S.3 (corner spacing of two V1 cuts) in 352 of 1,760 windows, mostly in the column. Clocks failed on the 20 ``cfg_clk`` registers (103.8 ps at TT). The gate-level simulation failed again at cycle 27 with random initial values, so the stray-register step was not its cause.

Testbench fix for the gate-level simulation
-------------------------------------------

Tracing ``req_ready[0]`` through the flattened final netlist gave ``req_ready = ready_held & reset_n``, with every register on ``clk`` and the scan multiplexer of each flop selected by ``scan_en``. The testbench randomizes its inputs for 16 cycles before each run's first reset, ``scan_en`` among them, and sets it to 0 only at the next ``clk`` edge after the reset phase begins. While ``scan_en`` is still 1 at an edge that samples ``rst_n`` low, the reset register takes its scan input instead of the reset, and ``req_ready`` can stay high past the edges that the testbench allows. The same holds for ``cfg_ack`` on the ``cfg_clk`` side. The RTL and the synthesized netlist have no scan multiplexer, so they pass, and the slice's chains were not in the path. The interface holds ``scan_en`` at 0 in functional operation, so the testbench now keeps it at 0 in its random phase too (scan inputs stay random). With that change and nothing else, sign-off's gate-level simulation of F-T3 passed 22 of 22 runs (``signoff run signoff/sf_top.toml --only gatesim``). Both levels were then signed off again whole with the corrected testbench (S-S3, S-T5).

Own checks on the final layouts (O-3)
-------------------------------------

``make -k own-checks sim-reset4`` on F-S2 and F-T3::

   check-utilization:  PASS (slice 53.86% at floorplan, SLVT 1.07% in the slice and 0.25% at the top)
   check-clock-slew:   sf_slice FAIL: 5 clock pins over 60.0 ps (88.9 ps at SS)
                       sf_top   FAIL: 22 clock pins over 60.0 ps at SS and FF, 20 at TT (106.6 ps at SS)
   check-clock-layers: sf_slice FAIL: 16 trunk nets leave M5-M6, 164.48 um of wire below it outside stubs
                       sf_top   FAIL: 16 trunk nets leave M6-M7, 232.07 um of wire below it outside stubs
   check-clock-tree:   PASS at slow, fast and typ (insertion 579.5, 379.4, 452.3 ps; skew 76.9, 64.5, 68.7 ps)
   check-flat-timing:  func SS setup -77.8 ps, func FF hold -20.6 ps (FAIL)
   check-scan-shift:   PASS, all 20 chains of sf_top shift 16371 flops, both chains of sf_slice 1741
   sim-reset4:         BENCH PASS

The slice's own insertion reads 322.4 ps at SS against its 280 ps budget, and the flat total stays within 595 ps. The flat setup miss runs from the top's reset register into a slice's result-queue clock gate, the flat hold miss from ``res_ready`` into a slice's result queue. ``make own-checks-bad`` was not run again in this pass, so each check's failure on a bad input rests on the second pass's run.

Slice sign-off with the corrected testbench (S-S3)
--------------------------------------------------

::

   SIGNOFF OPEN sf_slice (not signed off): 25 passed; open: drc, slack, electrical

The figures are those of S-S2, and bench, coverage, mutants and the gate-level simulation pass with the corrected testbench. Worst paths by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func SS
     - -0.0675, ``u_pub.g_slot[1].slot_entry[7]$_DFF_P_`` to ``u_result_queue.g_entry[1].entry_data[2]$_DFF_P_``
     - 0.0139, ``u_pub.g_slot[0].slot_word[197]$_DFF_P_`` to ``u_pub.g_slot[3].slot_word[197]$_DFF_P_``
   * - func TT
     - 0.1491, ``res_ready`` to ``u_result_queue.res_data[3]$_DFF_P_``
     - 0.0047, ``u_pub.g_slot[0].slot_word[197]$_DFF_P_`` to ``u_pub.g_slot[3].slot_word[197]$_DFF_P_``
   * - func FF
     - 0.2108, ``res_ready`` to ``u_result_queue.res_data[17]$_DFF_P_``
     - -0.0081, ``res_ready`` to ``u_result_queue.occupied[0]$_SDFF_PN0_``
   * - shift SS
     - 5.4257, ``rst_n`` to ``u_result_queue.g_entry[1].u_entry_gate.u_icg``
     - 0.0139, ``u_pub.g_slot[0].slot_word[197]$_DFF_P_`` to ``u_pub.g_slot[3].slot_word[197]$_DFF_P_``
   * - shift TT
     - 5.5807, ``rst_n`` to ``u_result_queue.g_entry[1].u_entry_gate.u_icg``
     - 0.0047, ``u_pub.g_slot[0].slot_word[197]$_DFF_P_`` to ``u_pub.g_slot[3].slot_word[197]$_DFF_P_``
   * - shift FF
     - 5.6625, ``rst_n`` to ``u_result_queue.g_entry[1].u_entry_gate.u_icg``
     - -0.0081, ``res_ready`` to ``u_result_queue.occupied[0]$_SDFF_PN0_``

Departures from make
--------------------

- The slice's global-route stamp was held with ``make -o`` from the slice's ECO trials on, because ``flow/route_layers.tcl`` changed after the slice's global route ran. The change gives the top its M8 set-up only where no routes exist and sets the range back before detailed routing. The slice's branch, its layer range and its derating are unchanged, and the slice's global route log reads the same ``Route layers: signals M2-M6, clock trunk M5-M6``. From C-T3 on, the slice's clock-tree stamp was held the same way, because ``flow/clock_repair.tcl`` changed in its top-only branch and in a grouping that, read from the code and not shown by a run, gives the slice's single clock the same leaves.
- The first slice ECO (E-S1) ran a version of ``flow/eco.tcl`` that was being edited at the time and is not kept. E-S2 ran the committed file.
- The top's first build (P-T8 to S-T2) ran at 8 threads, its rebuild from the clock tree (C-T3 to F-T3) at 12.
- The testbench was corrected after both final layouts were built. The layouts do not depend on it.
- ``make signoff`` was not run on a clean checkout, and the floorplan's rewrite of the top's synthesized database has not been through a run.

What the next pass needs
------------------------

- Find why the ECO's incremental detailed route stalls at a few tens of markers, or route the ECO's nets in a session of their own with the rest of the layout held, as ``signoff help closing`` describes from a DEF.
- Register a copy of the reset beside the register file and beside each slice's result queue, to end the top's and the flat setup misses.
- Hang each SRAM clock buffer and each new stray leaf only on a net whose driver lies within the clustering diameter, and run the stray-register step at the top again, since it did not cause the gate-level failure and without it 20 ``cfg_clk`` registers break the clock slew limit.
- Route the clock trunk nets before the signals, so that their wires stay on the trunk layers.
- Keep the V1 corner spacing (V1.S.3) in the detailed route, which reports no marker where the deck finds 28 in the slice and 343 at the top.
- Repair data transitions after routing, which the ECO did in its repair (125 slew violations mended) but which no final layout has yet.

Top sign-off with the corrected testbench (S-T4, S-T5)
------------------------------------------------------

S-T4 ran while S-S3 was rewriting the slice's own sign-off folder, so its power and drop checks found no slice record and counted the slices at their Liberty power only (``note: the power of sf_slice is only what Liberty and power.macro_mw state``, 10.7 mW in all). Its other figures equal S-T3's, and its gate-level simulation passed 22 of 22 runs. S-T5 repeated the whole run once S-S3 had ended, and counts each slice at its own 25.35 mW::

   SIGNOFF OPEN sf_top (not signed off): 23 passed; open: macros, drc, slack, clocks, electrical, levels

Routing, lvs, ir, gatesim and power pass. The static drop is 1.317% (9.2 mV) against 1.6%, at 213.5 mW for the block. The open items: setup -63.0 ps at SS on 7 endpoints (the reset register into the register file's control registers), hold -6.6 ps at FF and -2.9 ps at TT, 40 pins of data slew over 120 ps at SS (worst 141.4 ps), 20 ``cfg_clk`` register pins at up to 103.8 ps of clock slew at TT, 343 V1.S.3 deck markers, the macro view check, and levels, which waits for the slice.

Worst paths of the top by mode and corner (the slices timed by their final views):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func SS
     - -0.0630, ``u_reset.reset_n$_DFF_P_`` to ``u_regfile.ctl_clear_log[6]$_SDFF_PN0_``
     - 0.0014, ``req_data[64]`` to ``g_core[1].u_queue.entry[112]$_DFFE_PP_``
   * - func TT
     - 0.1469, ``req_valid[0]`` to ``g_core[0].u_queue.head_data[18]$_DFFE_PP_``
     - -0.0029, ``req_data[64]`` to ``g_core[1].u_queue.entry[112]$_DFFE_PP_``
   * - func FF
     - 0.2154, ``req_valid[0]`` to ``g_core[0].u_queue.head_data[18]$_DFFE_PP_``
     - -0.0066, ``g_core[4].u_queue.entry[53]$_DFFE_PP_`` to ``g_core[4].u_queue.entry[60]$_DFFE_PP_``
   * - shift SS
     - 0.4268, ``u_regfile.port_rdata[4]$_DFFE_PP_`` to ``u_cfg_port.cfg_rdata[4]$_DFFE_PP_``
     - 0.0014, ``req_data[64]`` to ``g_core[1].u_queue.entry[112]$_DFFE_PP_``
   * - shift TT
     - 0.5924, ``u_regfile.port_rdata[4]$_DFFE_PP_`` to ``u_cfg_port.cfg_rdata[4]$_DFFE_PP_``
     - -0.0029, ``req_data[64]`` to ``g_core[1].u_queue.entry[112]$_DFFE_PP_``
   * - shift FF
     - 0.6824, ``u_regfile.port_rdata[4]$_DFFE_PP_`` to ``u_cfg_port.cfg_rdata[4]$_DFFE_PP_``
     - -0.0066, ``g_core[4].u_queue.entry[53]$_DFFE_PP_`` to ``g_core[4].u_queue.entry[60]$_DFFE_PP_``
