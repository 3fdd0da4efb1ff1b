Second pass to GDS
==================

This record covers the runs after the first pass (``first_pass.rst``). The slice ran through ``make`` at 8 threads, the top at 4. Figures are at SS with the grade's derates for setup and at FF for hold, as in the run table.

Lookup split after global route (P5, P-S8)
------------------------------------------

The first pass lost about 400 ps at the slice's global route (G-S2). Reading the worst path and the route guides showed the cause. Every lookup merged all four 256-bit PUB words into its macro's word before the compare, so 1,024 PUB nets ran from the middle of the strip to both channels. Over the macro row, M6 is the only horizontal layer, and it was full (five to six of about six free tracks in each 0.57 um cell at the slice's middle). The router then took nets round the row: one net from channel A to channel B ran about 265 um through the strip and past macro 3, behind four long-wire buffers of 50 to 60 ps each.

The RTL now checks each macro's read word in its own channel and each PUB word beside the PUB (``sf_entry_check``), and a macro's forward selects pick the checks of one PUB word, or its read select those of the read (review case P5). Each channel also selects the requester's read word before it leaves for the PUB. The function is unchanged: the testbench's eleven runs pass, and sign-off's coverage reads 100% of lines and branches at both levels (209 and 72 points in the slice, 353 and 124 at the top). The slice's mutant score is 93.3% (control 90.0%), the top's 96.7% (control 85.0%).

Slice placement (P-S8)
~~~~~~~~~~~~~~~~~~~~~~

Synthesis gave 16,994 cells, and the floorplan came to 178.4 by 89.4 um with 22.7 um channels. After placement::

   Cells 19629, without buffers 15457, taps 1560, fill 0
   Setup at slow: WNS -32.6 ps, TNS -32.6 ps
        -32.6 ps  u_pub.g_slot[1].slot_insert$_DFF_P_/QN -> u_status.extra_seen$_SDFF_PN0_/D
   Hold at fast: WNS 1.9 ps, TNS 0.0 ps

The worst path now runs from a slot's insert bit through the entry insert, the slot's check and the result to the status counter's event flag.

Slice clock tree (C-S2)
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are now hooked on by trying the twelve nearest free-tree nets and keeping the one whose timed arrival comes nearest the flops' mean, and clock buffers whose loads read over 48 ps move up a size::

   Clock repair: u_sram_0.u_macro clk from clknet_1_0_0_clk_regs, 29.1 um away, 3.0 ps from the flops' mean
   Clock repair: u_sram_1.u_macro clk from clknet_1_1_0_clk_regs, 25.6 um away, 4.7 ps from the flops' mean
   Clock repair: u_sram_2.u_macro clk from clknet_leaf_1_clk, 63.8 um away, 16.0 ps from the flops' mean
   Clock repair: u_sram_3.u_macro clk from clknet_leaf_1_clk, 41.1 um away, 15.2 ps from the flops' mean
   Clock repair: flops from 274.1 to 303.4 ps, mean 287.2 ps, macros from 264.1 to 292.1 ps
   Clock repair at slow: setup WNS -12.8 ps, TNS -49.6 ps, hold WNS -10.1 ps
   Clock repair at fast: setup WNS 209.9 ps, TNS 0.0 ps, hold WNS -20.6 ps

The macros now sit within 16 ps of the flops' mean (the first pass spread them over 191 to 314 ps). With placement estimates, four result-queue flops read 83.7 ps of clock slew: the tree builder left them on a leaf buffer 96 um away. Hold repair stopped at -20.4 ps on the same flops' scan inputs.

Slice global route (G-S3)
~~~~~~~~~~~~~~~~~~~~~~~~~

With the same layer adjustment as G-S2 (0.10), the route had no overflow and the repair at global route ended at -15.3 ps (G-S2: -401.8 ps)::

   [INFO GRT-0018] Total wirelength: 373111 um
   [INFO RSZ-0034] Found 449 slew violations.
   [INFO RSZ-0038] Inserted 847 buffers in 449 nets.
   [INFO RSZ-0032] Inserted 105 hold buffers.
   [INFO FLW-0009] Clock clk slack -15.274

The stage report, with parasitics from the route guides, reads::

   Setup at slow: WNS 18.3 ps, TNS 0.0 ps
   Hold at fast: WNS -15.6 ps, TNS -193.9 ps
   Clock pins 2116, worst slew 47.7 ps, 0 over 60 ps
   Register insertion at slow: 214.2 to 261.1 ps, mean 234.8 ps

With routed wires instead of placement estimates, the four stray flops read under 48 ps and the insertion fell by about 50 ps, within the slice's 280 ps budget. The remaining hold misses are at the macros' data inputs, which need 50 ps of hold, and are left to the ECO stage after detailed routing.

Slice detailed route (D-S2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The markers fell with each pass (8 threads)::

   [INFO DRT-0199]   Number of violations = 23572.
   [INFO DRT-0199]   Number of violations = 10347.
   [INFO DRT-0199]   Number of violations = 9049.
   [INFO DRT-0199]   Number of violations = 2129.
   [INFO DRT-0199]   Number of violations = 1032.
   [INFO DRT-0199]   Number of violations = 549.
   [INFO DRT-0199]   Number of violations = 309.

The markers then fell to 47, 8, 6, 4 and 3 by pass 33, and stayed at 3 through pass 51, where the run was stopped after about three and a half hours. The later passes (the router's stubborn-tile and guide-tile passes) took up to 25 minutes each, and the platform allows 64. The last report (pass 15) put the remaining markers in one spot at the mouth of channel B above macro 2 (x 131 to 135 um, y 49 to 51 um), where the doubled-spacing clock nets of two PUB slots' gates cross the supply rails::

   violation type: Metal Spacing
        srcs: net:net13823 net:clknet_0_u_pub.g_slot\[1\].u_slot_gate.gated_clk_copy_2
        bbox = (133.3200, 50.5330) - (133.3440, 50.6170) on Layer M5
   violation type: Short
        srcs: net:VSS net:net11805
        bbox = (131.7080, 49.6800) - (131.8120, 49.6920) on Layer M4

No database is written before the router ends, so the run left nothing to finish.

Slice detailed route, bounded (D-S3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To reach a GDS in the session, the slice's detailed route now stops after six passes (``DETAILED_ROUTE_END_ITERATION = 5`` in the slice's layout settings). The router's passes are the same at any thread count (pass 0 gave 23,572 markers at 6 and at 8 threads), so this run repeats D-S2's first six passes at 14 threads. It took 29 minutes and left the same markers as D-S2 had after its sixth pass::

   [INFO DRT-0199]   Number of violations = 23572.
   [INFO DRT-0199]   Number of violations = 10347.
   [INFO DRT-0199]   Number of violations = 9049.
   [INFO DRT-0199]   Number of violations = 2129.
   [INFO DRT-0199]   Number of violations = 1032.
   [INFO DRT-0199]   Number of violations = 549.

These 549 markers stand in the slice's GDS and in sign-off's routing and drc checks.

Top on the slice's global-route views (P-T7 to D-T2)
----------------------------------------------------

The top was run with ``TOP_SLICE_VIEWS=grt``, on slice views written from the slice's global route (G-S3), so that it could start while the slice was in detailed routing. Its ECO and final stages read the slice's final views.

Placement (P-T7)
~~~~~~~~~~~~~~~~

The top's own ``clk`` chains are now ANDed with ``scan_en`` at their ports, and the flow's constraints give every ``clk`` chain output the shift period (case P7). Scan pins of the top's own chains come first on the south edge::

   Cells 18875, without buffers 12582, taps 12064, fill 0
   Setup at slow: WNS 5.8 ps, TNS 0.0 ps

Clock tree (C-T2)
~~~~~~~~~~~~~~~~~

The trunk is rebuilt (case P6): two roots at the column's west edge halfway up the stack, buffers in the channels, the last one on each slice's clock pin, and the top's registers on a balanced spine of eight taps::

   Top clock: 8 slice pins on the trunk, 2405 registers on eight taps from 50.8 to 722.2 um
   Top clock: 9 tap buffers, 5 delay buffers, registers at 557.7 ps against 552.8 ps (slice pins 318.0 ps plus 234.8 ps)
   Clock repair at slow: setup WNS -156.9 ps, TNS -5945.7 ps, hold WNS -40.9 ps
   Clock repair at fast: setup WNS 101.9 ps, TNS 0.0 ps, hold WNS -34.4 ps

The -156.9 ps paths run from ``scan_en`` to the ``cfg_clk`` registers' scan enables under the flow's 1 ns crossing bound. They exist only in the flow's constraints, where ``scan_en`` is free: both sign-off modes hold ``scan_en`` constant. The worst ``clk`` path was -15.3 ps, from the reset register to the register file.

Global and detailed route (G-T2, D-T2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 is now open over the slices (case P6). Global route had no overflow and 348,902 um of wire. Detailed routing took 45 minutes at 4 threads and left no marker::

   Setup at slow: WNS 0.8 ps, TNS 0.0 ps
       37.6 ps  res_ready[0] -> g_slice[0].u_slice/res_ready
   Hold at fast: WNS -20.6 ps, TNS -5794.1 ps
   Clock pins 2691, worst slew 22.6 ps, 0 over 60 ps
   Register insertion at slow: 85.6 to 396.2 ps, mean 378.1 ps

The 0.8 ps paths are again ``scan_en`` into the ``cfg_clk`` registers. Hold misses are mostly at request inputs, whose budgets count from the mean clock arrival, so registers clocked later than the mean see the difference. They are left to the ECO stage.

Top hold ECO (E-T1)
~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` reads the routed top, extracts it, repairs hold with a 10 ps margin, legalizes only new and resized cells, rips up the nets whose pins or cells changed and reroutes them. Hold repair needed no buffer::

   ECO before at fast: setup WNS 206.9 ps, TNS 0.0 ps, hold WNS -20.6 ps, TNS -5794.1 ps
   [INFO RSZ-0046] Found 1095 endpoints with hold violations.
       final |     255 |       0 |            0 |    +0.0% |   7.529 |   0.000 | u_cfg_port.port_addr[6]$_DFFE_PP_/D
   ECO: 11 cells new, moved or resized, 22 nets rerouted

The first attempt stopped at the incremental global route with GRT-0116 (congestion), because the ECO had not applied the routing-layer set-up of ``flow/route_layers.tcl``. With it, the detailed route of the second attempt read 304,836 markers at a tenth of its first pass, against none before the ECO, so it was stopped and no database was kept. The cause was not found in the session. The ECO stage is therefore off by default (``FLOW_ECO``), and the top and slice go to their final stages with the hold misses that routing left.

Final layouts (F-S1, F-T1)
--------------------------

The slice went through fill, the final report, GDS and its three timing views (one corner a session, from the final database and its extracted parasitics). The top took its GDS with the slice's GDS merged in. Both pictures are in this folder: ``sf_slice_route.png`` and ``sf_top_route.png``. The flow's final reports, with one set of extraction rules for both corners, read::

   sf_slice: Setup at slow: WNS -63.8 ps, TNS -1786.3 ps
   sf_slice: Hold at fast: WNS -8.6 ps, TNS -32.7 ps
   sf_slice: Clock pins 2116, worst slew 73.5 ps, 4 over 60 ps
   sf_slice: Register insertion at slow: 265.8 to 310.0 ps, mean 284.4 ps
   sf_top:   Setup at slow: WNS -141.7 ps, TNS -5617.3 ps
   sf_top:   Hold at fast: WNS -5.0 ps, TNS -19.7 ps
   sf_top:   Clock pins 2691, worst slew 66.1 ps, 1 over 60 ps

The top's -141.7 ps paths run from ``scan_en`` into the ``cfg_clk`` registers under the flow's crossing bound, which only the flow's constraints time (see C-T2). Its worst ``clk`` path is -64.6 ps, from the reset register to the register file's read data. These steps ran by hand in the order of the ``slice-final``, ``slice-abstract`` and ``top-final`` recipes, with the stamps touched afterwards. The top's final stage used the database finished at 14:19, before the slice's final views existed, and only its GDS, report and picture were made after them.

Sign-off, whole runs (S-S1, S-T1)
---------------------------------

Each level ran whole in both modes (``signoff run signoff/NAME.toml --record``), after its pending rows were brought up to date. The slice::

   SIGNOFF OPEN sf_slice (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical

Worst paths of the slice by mode and corner (sign-off's timing, extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func SS
     - -0.0638, ``u_pub.g_slot[2].slot_insert`` to ``u_result_queue.res_data[2]``
     - 0.0136, ``u_input.skid_request[9]`` to ``u_pub.g_slot[2].slot_set[3]`` (SI)
   * - func TT
     - 0.1468, ``res_ready`` to ``u_result_queue.g_entry[2].entry_data[14]``
     - 0.0013, ``u_result_queue.g_entry[1].entry_data[17]`` to ``u_result_queue.occupied[0]`` (SI)
   * - func FF
     - 0.2088, ``res_ready`` to ``u_result_queue.g_entry[2].entry_data[14]``
     - -0.0074, ``u_result_queue.g_entry[1].entry_data[17]`` to ``u_result_queue.occupied[0]`` (SI)
   * - shift SS
     - 5.4609, ``ctl_clear_count`` to ``u_status.stat_count[14]``
     - 0.0136, as func SS
   * - shift TT
     - 5.6085, ``rst_n`` to ``u_result_queue.g_entry[1].u_entry_gate.u_icg/ENA``
     - 0.0013, as func TT
   * - shift FF
     - 5.6855, ``rst_n`` to ``u_result_queue.g_entry[1].u_entry_gate.u_icg/ENA``
     - -0.0074, as func FF

The slice's static drop is 0.244% (1.7 mV, limit 0.4%) at 25.3 mW, of which the four macros take 22.4 mW. Register clock arrival at SS is 259 ps, with 41 ps of skew. Router markers left are 542, and the deck reports 92 markers in rules that stock blocks keep.

Own checks on the final layouts (O-2)
-------------------------------------

``make own-checks sim-reset4`` on both final databases::

   check-utilization: utilization   PASS: slice utilization and SLVT shares within their targets (53.86%, SLVT 0.00% at both levels)
   check-clock-slew:  sf_slice      FAIL: 4 clock pins over 60.0 ps (73.5 ps at SS, in both modes)
                      sf_top        FAIL: 1 clock pins over 60.0 ps at SS (66.1 ps); PASS at FF and TT
   check-clock-layers: sf_slice     FAIL: 15 trunk nets leave M5-M6, 117.92 um of wire below it outside stubs
                       sf_top       FAIL: 19 trunk nets leave M6-M7, 89.66 um of wire below it outside stubs
   check-clock-tree:  slow, fast, typ  PASS (insertion 550.8, 350.9, 423.7 ps; skew 62.7, 52.6, 56.2 ps)
   check-flat-timing: func SS setup -86.5 ps; func FF hold -7.3 ps; func TT PASS; shift SS PASS; shift FF and TT hold -7.3 ps
   check-scan-shift:  sf_slice      PASS: all 2 chains of sf_slice shift 1741 flops
                      sf_top        PASS: all 20 chains of sf_top shift 16371 flops
   sim-reset4:        BENCH PASS

The slice's own insertion from its clock pin reaches 304.8 ps at SS, over its 280 ps budget, while the total from the top's ``clk`` port stays within 595 ps. The layer check counts the nets from each level's root to the level above the leaf buffers, and the wire below the trunk layers lies mostly in short jogs near buffers that the router took down to M4 and below.

The bad-input runs (``make own-checks-bad``) on the same final databases caught every check::

   caught  check-utilization  slice core widened by a quarter                FAIL: 1 utilization checks missed
   caught  check-utilization  slice LVT cells swapped to SLVT                FAIL: 1 utilization checks missed
   caught  check-clock-slew   slice clock buffer swapped for HB1xp67         FAIL: 23 clock pins over 60.0 ps, 0 without a slew
   caught  check-clock-layers slice clock trunk with 20 um on M3             FAIL: 16 trunk nets leave M5-M6, 137.92 um of wire below it outside stubs
   caught  check-clock-tree   24 buffers before a slice clock pin            FAIL: insertion 605.5 ps over 595 ps, skew 307.2 ps over 100 ps
   caught  check-flat-timing  100 buffers before a slice register            FAIL: negative slack in func at typ
   caught  check-scan-shift   slice chain 0 with two links swapped           FAIL: the chains hold 1736 flops, but the netlist has 1741
   caught  sim-reset4         result queue valid without reset               FAIL: 495 errors

The clock slew and trunk layer checks already fail on the good layouts, so for those two the bad input shows only that the counts rise (4 to 23 pins, 117.9 to 137.9 um), not a change of verdict. Each case plants one fault at one level, mode and corner.

The top::

   SIGNOFF OPEN sf_top (not signed off): 21 passed; open: macros, routing, ir, drc, lvs, slack, electrical, levels

Worst paths of the top by mode and corner (the slices timed by their final views):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func SS
     - -0.0646, ``u_reset.reset_n`` to ``u_regfile.port_rdata[1]``
     - 0.0056, ``req_data[73]`` to ``g_core[1].u_queue.entry[169]``
   * - func TT
     - 0.1531, ``res_ready[0]`` to ``g_slice[0].u_slice/res_ready``
     - -0.0022, ``req_data[73]`` to ``g_core[1].u_queue.entry[169]``
   * - func FF
     - 0.2321, ``res_ready[0]`` to ``g_slice[0].u_slice/res_ready``
     - -0.0053, ``u_regfile.slice_value[90]`` to ``u_regfile.slice_value[91]`` (SI)
   * - shift SS
     - 0.4832, ``u_regfile.port_rdata[5]`` to ``u_cfg_port.cfg_rdata[5]``
     - 0.0056, ``req_data[73]`` to ``g_core[1].u_queue.entry[169]``
   * - shift TT
     - 0.6181, ``u_regfile.port_rdata[5]`` to ``u_cfg_port.cfg_rdata[5]``
     - -0.0022, ``req_data[73]`` to ``g_core[1].u_queue.entry[169]``
   * - shift FF
     - 0.6967, ``u_regfile.port_rdata[5]`` to ``u_cfg_port.cfg_rdata[5]``
     - -0.0053, ``u_regfile.slice_value[90]`` to ``u_regfile.slice_value[91]`` (SI)

At the top's workload the block draws 212.6 mW, 202.3 mW of it in the eight slices. The static drop reaches 37.1% on VDD (260 mV at ``clk_trunk_feed_3``) and 18.9% on VSS, against 1.6%, at the trunk buffers in the channels. The likely cause, not yet confirmed, is that the channels' M1 rails meet the upper grid only where the M5 straps can land, at the column. The router left no marker; the deck reports 466 markers in rules that stock blocks keep (401 of them V1 corner spacing in the column). The macro check finds that the top was laid out on the slice's global-route abstract, whose obstructions differ from the final abstract's on 8 layers, and the trace finds 3 top wires shorted into slices where those obstructions moved. 23 clock nets reach M8 (case P6). The levels check stays open because the slice's own run is OPEN.

What the next pass needs
------------------------

- Let the slice's detailed route converge, or clear its last markers in the ECO, and find why the ECO's detailed route misreads the routed top.
- Repair hold and data transitions after routing at both levels.
- Build the top on the slice's final views, and keep M7 open over the slices without naming M8 as a routing layer.
- Join the channels' rails to the upper grid at the top.
- Move the four stray result-queue flops of the slice to a near leaf (a step that does this was tried on the clock-tree database of C-S2 but is not in the flow), and keep the trunks' jogs on their layers.
