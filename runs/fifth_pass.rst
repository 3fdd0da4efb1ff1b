Fifth pass: routed loads in repair, a reset copy for the register file
======================================================================

This record covers the runs after the fourth pass (``fourth_pass.rst``). Both levels were built again from synthesis in the build folder with ``make`` on the committed flow: the slice with ``make slice-grt NUM_CORES=8`` and ``make slice-abstract NUM_CORES=8``, the top with ``make top-synth NUM_CORES=2`` while the slice routed and ``make flow-all NUM_CORES=11`` once the slice's views were written. The final layouts F-S5 and F-T6 were built from the files of commit cc85cdb, whose stage hashes match the build folder's. The trial runs named X ran on copies in folders of their own. Figures are at SS with the grade's derates for setup and at FF for hold.

What changed
------------

- Repair before routing now sees the routed loads. ``flow/stage_setup.tcl`` raises the capacitance of M2 to M7 and of the signal wire estimate by a fifth, from the comparison of extracted and estimated nets in X-S6 (1.235 on nets over 10 fF, 1.134 on all). The clock keeps the platform's values, since the tree's balancing was tuned against them.
- The post-route ECO estimates the nets that it changes. Placement estimates are set first and the SPEF read over them, so unchanged nets keep their extracted parasitics (X-S9, X-S10, below). The layout is then routed globally from scratch and in detail again.
- Hold is repaired to 12 ps before routing at both levels (5 ps before), above the ECO's 10 ps, so that short scan links get their delay cells while routing is cheap.
- Each SRAM's clock is aimed at the flops' mean plus half the difference between its read slack and its input slack, within 50 ps. From the second slice build on, a macro's tap feed is kept within 70 um and a feed whose estimated slew at the macro's buffer exceeds 45 ps is taken only where no other serves, and a stray leaf's feed is chosen among the best six by its estimated input slew.
- From the second slice build on, the ECO ends with threshold voltage swaps on the routed layout (``flow/vt_swap.tcl``, below).
- The top's register file takes its reset from a second register, loaded from ``rst_n`` in the same cycle as ``reset_n`` and held active high so that synthesis keeps both (``rtl/sf_reset.sv``). The first register stays at the pin at mid-height, and the copy is placed beside the register file's decode at the column's foot. Reset behaviour at every port is unchanged, so the architecture is not changed and no review entry was added. ``make test`` passed on the change (11 bench runs and the four-state reset simulation).
- The flat timing check no longer times paths from ``scan_en`` in shift, since sign-off holds it at 1 there.

ECO parasitics (X-S9, X-S10, X-S11)
-----------------------------------

These trials ran the ECO script on a copy of the fourth pass's routed slice (its ``5_3_fillcell.odb`` and the ECO's first extraction) at 4 threads.

X-S9 set placement estimates as the source before reading the SPEF. The unchanged layout read as before (``ECO before at slow: setup WNS -69.9 ps``), so the SPEF stands over the estimates. Setup repair then stopped inside the incremental global route::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_est.tcl, 97 GRT-0703

X-S10 dropped the incremental global route, repaired on the SPEF and estimates, legalized, and routed the whole layout globally again. It ended with no overflow::

   ECO after repair at slow: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 20.3 ps, TNS 0.0 ps
   ECO after repair at fast: setup WNS 208.6 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   ECO: 1144 cells new, moved or resized, 200 swapped to another threshold voltage in place, 2049 nets with new pins

X-S11 repeated X-S10 and also timed the repaired layout on its new global routes (``estimate_parasitics -global_routing``, with the raised capacitance on every net)::

   ECO global route estimate at slow: setup WNS -107.5 ps, TNS -2565.6 ps, hold WNS 20.6 ps, TNS 0.0 ps

The estimate on every net reads 108 ps below the SPEF view of the same layout, so it cannot tell how much of the repair a second route keeps. The worst path of the unrepaired layout (-65.2 ps into ``u_status.extra_seen``) was launched at 317.1 ps of clock and captured at 246.7 ps, so 70 ps of its miss is clock skew between the PUB slots and the status register.

The four SRAM paths of the fourth pass's final slice, with the clock aimed at the mean (a trial on its ``6_final.odb`` and SPEF)::

   u_sram_0  clk 306.7 ps  read setup  65.7 ps  input setup -42.2 ps  input hold 76.6 ps
   u_sram_1  clk 304.2 ps  read setup -19.4 ps  input setup   9.2 ps  input hold 77.4 ps
   u_sram_2  clk 296.0 ps  read setup -83.3 ps  input setup  38.7 ps  input hold 74.0 ps
   u_sram_3  clk 294.8 ps  read setup  63.0 ps  input setup   8.6 ps  input hold 76.3 ps

The slowest data transitions there were on nets that the fourth pass's ECO had made (``wire15941`` and on), each a BUFx2 driving 60 to 90 um of wire, up to 273.8 ps at ``_29473_/B2``. That ECO set no parasitics source, so the most likely cause is that its repair saw these new nets with their pin loads only. This was not shown on a single net.

A last trial checked the wire that the old ECO gave a new net (X-S13, on the same copy with the SPEF read and no source set). A BUFx2 put at the driver of ``net9954`` (68.5 um to its load) left::

   Net netcap_net15680   Wire capacitance: 0.00      (the new net, 68.5 um long)
   Net net9954           Wire capacitance: 26.40     (the old net, now 1 um long)

First slice build (P-S11 to S-S6)
---------------------------------

``make slice-grt NUM_CORES=8`` and ``make slice-abstract NUM_CORES=8`` ran placement, the clock tree and global routing in 11 minutes and the detailed route in 21 minutes 29 seconds to no marker (D-S7, 8 passes). The stage reports::

   3_place  Setup at slow: WNS -31.7 ps    Hold at fast: WNS 1.4 ps
   4_cts    Setup at slow: WNS 0.1 ps     Hold at fast: WNS -17.9 ps
            Clock pins 2118, worst slew 77.4 ps, 2 over 60 ps
   5_1_grt  Setup at slow: WNS 11.5 ps    Hold at fast: WNS -6.4 ps, TNS -26.0 ps
            Global route: 0 overflow

The clock repair aimed the macros as follows. Its slacks are read before repair, and they point the other way from the routed ones of the fourth pass for SRAM 0::

   Clock repair: u_sram_0.u_macro clk from clknet_0_clk_regs, 21.7 um away, aimed -42.2 ps from the flops' mean (read slack 43.8 ps, input slack 128.2 ps), +9.1 ps off the aim
   Clock repair: u_sram_1.u_macro clk from clk_regs, 33.7 um away through a tap, aimed -50.0 ps from the flops' mean (read slack 16.6 ps, input slack 135.7 ps), +4.8 ps off the aim
   Clock repair: u_sram_2.u_macro clk from delaynet_5_clk, 64.5 um away through a tap, aimed -50.0 ps from the flops' mean (read slack -1.8 ps, input slack 139.1 ps), -8.5 ps off the aim
   Clock repair: u_sram_3.u_macro clk from clknet_leaf_3_clk, 129.3 um away through a tap, aimed +11.1 ps from the flops' mean (read slack 105.0 ps, input slack 82.8 ps), -0.1 ps off the aim

The ECO (E-S4) had far less to do than in the fourth pass (390 cells against 1,070, 158 hold buffers against 558), and its route took 21 minutes against 2 hours::

   ECO before at slow: setup WNS -21.2 ps, TNS -130.8 ps, hold WNS 21.0 ps, TNS 0.0 ps
   ECO before at fast: setup WNS 211.1 ps, TNS 0.0 ps, hold WNS -9.6 ps, TNS -81.7 ps
   [INFO RSZ-0038] Inserted 220 buffers in 198 nets.
   [INFO RSZ-0032] Inserted 158 hold buffers.
   ECO after repair at slow: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 21.0 ps, TNS 0.0 ps
   ECO: 390 cells new, moved or resized, 85 swapped to another threshold voltage in place, 723 nets with new pins
   ECO after at slow: setup WNS -31.4 ps, TNS -332.3 ps, hold WNS 18.9 ps, TNS 0.0 ps
   ECO after at fast: setup WNS 198.2 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
   ECO: 0 markers left, 21.116666666666667 minutes

The final layout (F-S4) met hold at every corner and missed setup by 31.4 ps. ``signoff run signoff/sf_slice.toml -j 4 --out build/signoff-try/sf_slice`` (S-S6, not recorded) passed the routing rules and the deck with the caps in the grid; routing failed only because its pending row had nothing left to cover. It left slack and electrical open::

   fail setup/func/SS: -0.031444 ns (at least 0), u_compare_stage.stage_ptag[12]$_DFF_P_/QN to u_result_queue.g_entry[1].entry_data[1]$_DFF_P_/D; 15 of 4557 endpoints miss, by 0.3323 ns in all
   fail slew/func/SS: 80 pins over; worst wire15916/A 0.3739 ns (at most 0.12), place12036/A 0.2992 ns (at most 0.12)

The slowest transitions are now on nets that the second route laid out at about three times their pin span (``report_wire_length -detailed_route`` on F-S4)::

   wire15916/A  373.9 ps  net11965, BUFx5 place11966, 69.9 um between pins, 217.1 um routed, 47.0 fF
   place12036/A 299.2 ps  net17886, BUFx6f wire17887, 70.6 um, 188.5 um routed, 42.0 fF
   wire15787/A  263.8 ps  net11939, BUFx5 place11940, 72.8 um, 208.7 um routed, 41.3 fF

The ECO repairs transitions on the first route's extraction, and the second route lays out nets that it did not touch along other paths. Where the detours run, and whether the first route had them, was not looked at. A clock pin also broke the limit: SRAM 3's tap sat 129.3 um from the macro's buffer, whose input read 134.8 ps (the stray leaf's buffer read 72.2 ps).

Threshold voltage swaps (X-S12, X-S14, X-S15)
---------------------------------------------

``repair_timing -setup -sequence vt_swap`` on the routed F-S4 layout, loaded in a session of its own, stopped at its first swap (X-S12)::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

``replace_cell`` served in the same set-up (X-S14, one AND5x2 to SLVT: -31.4 to -28.6 ps). ``flow/vt_swap.tcl`` swaps cell by cell along the failing paths, keeps a swap only where setup improves and hold at FF and TT stays above 5 ps, and writes the routed layout back. On a copy of F-S4 at 4 threads (X-S15)::

   Swap pass 1: 88 cells swapped, setup WNS 7.3 ps
   Swap: 88 cells swapped to SLVT, 2 tried and put back, 36 s
   Swap after at slow: setup WNS 7.3 ps, TNS 0.0 ps, hold WNS 18.9 ps
   Swap after at fast: setup WNS 198.2 ps, TNS 0.0 ps, hold WNS 6.3 ps

The ECO now runs it in a session of its own after its extraction.

Top on the slice's global-route views (X-T1, X-T2)
--------------------------------------------------

To see the top's setup with the reset copy before the slice was routed, a copy of the flow ran the top with ``TOP_SLICE_VIEWS=grt`` at 5 threads in a folder of its own (X-T1, on the first slice build's global route), and again through its ECO at 6 threads on the second build's global route (X-T2). The register file's reset path no longer appeared among the worst paths::

   X-T1  4_cts    Setup at slow: WNS 2.0 ps      req_valid[0] -> g_core[0].u_queue.head_target[7]$_SDFF_PN0_/D
         5_1_grt  Setup at slow: WNS 19.6 ps     res_ready[0] -> g_slice[0].u_slice/res_ready
                  Hold at fast: WNS -12.5 ps, TNS -663.2 ps    Global route: 0 overflow
   X-T2  5_1_grt  Setup at slow: WNS 25.8 ps     Hold at fast: WNS -13.4 ps, TNS -1436.8 ps
                  Clock pins 2697, worst slew 42.3 ps, 0 over 60 ps

In X-T1 the stray-register step hung four ``cfg_clk`` leaves on the clock's root net (``clknet_0_cfg_clk``), and the clock tree stage's report read 86.2 ps at its worst clock pin, which was not identified. With the slew-timed feed of the second build, X-T2 added one leaf, fed at 34.1 ps.

Second slice build (C-S6 to S-S8)
---------------------------------

The tap and stray-leaf changes and the swap stage changed the clock tree's and the ECO's inputs, so ``make slice-abstract NUM_CORES=8`` built the slice again from its clock tree. SRAM 3's tap now sits 36.6 um from its buffer. The stray leaf's six candidate feeds all read over 45 ps, so it took the best, at 66.7 ps::

   Clock repair: u_sram_3.u_macro clk from clknet_leaf_0_clk, 36.6 um away through a tap, aimed +11.1 ps from the flops' mean (read slack 105.0 ps, input slack 82.8 ps), -18.9 ps off the aim
   Clock repair: 4 registers of clkbuf_3_7__f_clk_regs on a new leaf fed from clknet_1_1_0_clk_regs, 0.6 um away, 66.7 ps at its input
   4_cts    Setup at slow: WNS 0.2 ps     Hold at fast: WNS -18.0 ps, TNS -86.7 ps
            Clock pins 2118, worst slew 61.2 ps, 1 over 60 ps
   5_1_grt  Setup at slow: WNS 8.9 ps     Hold at fast: WNS -6.9 ps, TNS -28.7 ps
            Global route: 0 overflow

The detailed route ended with no marker after 7 passes in 22 minutes 49 seconds (D-S8). The ECO and its swaps (E-S5)::

   ECO before at slow: setup WNS -37.3 ps, TNS -304.3 ps, hold WNS 15.9 ps, TNS 0.0 ps
   ECO before at fast: setup WNS 205.5 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
   [INFO RSZ-0038] Inserted 190 buffers in 193 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   ECO: 233 cells new, moved or resized, 147 swapped to another threshold voltage in place, 409 nets with new pins
   ECO after at slow: setup WNS -14.2 ps, TNS -116.8 ps, hold WNS 25.9 ps, TNS 0.0 ps
   ECO after at fast: setup WNS 206.5 ps, TNS 0.0 ps, hold WNS 7.8 ps, TNS 0.0 ps
   ECO: 0 markers left, 21.65 minutes
   Swap pass 1: 85 cells swapped, setup WNS 4.4 ps
   Swap: 85 cells swapped to SLVT, 1 tried and put back, 44 s
   Swap after at slow: setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 25.9 ps
   Swap after at fast: setup WNS 206.5 ps, TNS 0.0 ps, hold WNS 7.8 ps

The final layout (F-S5)::

   Cells 23719, without buffers 15563, taps 1560, fill 41257
   Setup at slow: WNS 4.4 ps, TNS 0.0 ps
   Hold at fast: WNS 7.3 ps, TNS 0.0 ps
   Clock pins 2118, worst slew 60.8 ps, 1 over 60 ps
   Detailed route: 0 markers left

``signoff run signoff/sf_slice.toml -j 3 --out build/signoff-try/sf_slice`` (S-S7) then passed slack in every mode and corner and the routing rules, and failed those two only on their pending rows, which had nothing left to cover. Electrical stayed open::

   fail slew/func/SS: 54 pins over; worst place11517/A 0.2999 ns (at most 0.12), place12092/A 0.2882 ns (at most 0.12)

Both worst nets are routed at about two and a half times their pin span (``net17974``: 181.3 um of wire for 75.3 um, ``net12092``: 173.5 um for 73.7 um). The two rows were removed, the electrical row was written for these figures, and the run was repeated with ``--record`` at 2 threads (S-S8).

A transition ECO without a full route (X-S16, X-S17)
----------------------------------------------------

To take the last transitions without routing the layout again, a trial on a copy of F-S5 at 3 threads loaded the routed layout with the ECO's extraction, and was to repair transitions, legalize the new buffers and route only the changed nets. ``repair_design`` stopped at once on the ECO's routed layout, on the final layout with its own SPEF, and with every guide cleared::

   [ERROR EST-0104] inconsistent parasitics state

The same set-up serves inside the ECO's own session on the first route's layout. The cause was not found.

Without the placement estimates (X-S17, same copy, 4 threads) ``repair_design`` ran (``Found 135 slew violations``, ``Inserted 127 buffers in 134 nets``) and left setup and hold as they were. New nets then carry no wire, as X-S13 showed, so its sizing is optimistic. The 253 changed nets were stripped of their wires, the layout routed globally again, and the detailed router run with the other nets' wires in place (the step that was to clear the other nets' guides found none in the database). Its markers fell from 4,728 to 295, 150, 54 and 49, and stayed at 28 to 29 from the seventh pass to the fourteenth, about 22 minutes in, where the trial was stopped. This is the stall of E-S2 again, so an incremental route needs another way to settle its last markers, such as the closing notes' advice to take the wires of the nets round each marker as well.

Top on the final slice (P-T10 to S-T10)
---------------------------------------

``make flow-all NUM_CORES=11`` built the top on F-S5's views, from the synthesis that ``make top-synth`` had run on the reset copy. The stage reports::

   3_place  Setup at slow: WNS -108.7 ps, TNS -214.1 ps    Hold at fast: WNS 6.6 ps
   4_cts    Setup at slow: WNS 1.0 ps      Hold at fast: WNS 1.9 ps
            Clock pins 2697, worst slew 60.4 ps, 4 over 60 ps
   5_1_grt  Setup at slow: WNS 44.2 ps     Hold at fast: WNS -9.4 ps, TNS -833.0 ps
            Global route: 0 overflow

The detailed route ended with no marker after 4 passes in 22 minutes 17 seconds at 11 threads (D-T5). Its extraction already met setup, where the fourth pass's first route had missed by 32.9 ps on the reset path. The ECO and its swaps (E-T3)::

   ECO before at slow: setup WNS 6.7 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps
   ECO before at fast: setup WNS 225.8 ps, TNS 0.0 ps, hold WNS -4.6 ps, TNS -16.7 ps
   [INFO RSZ-0038] Inserted 153 buffers in 109 nets.
   ECO after design repair at slow: setup WNS -37.6 ps, TNS -67.5 ps, hold WNS 7.2 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 146 hold buffers.
   ECO after repair at slow: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 21.0 ps, TNS 0.0 ps
   ECO: 300 cells new, moved or resized, 3 swapped to another threshold voltage in place, 554 nets with new pins
   ECO after at slow: setup WNS -26.8 ps, TNS -26.8 ps, hold WNS 13.1 ps, TNS 0.0 ps
   ECO after at fast: setup WNS 236.8 ps, TNS 0.0 ps, hold WNS -0.1 ps, TNS -0.1 ps
   ECO: 0 markers left, 20.65 minutes
   Swap: 5 cells swapped to SLVT, 0 tried and put back, 19 s
   Swap after at slow: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS 13.1 ps

``signoff run signoff/sf_top.toml -j 8 --only`` on every check but drc, bench, coverage, mutants and gatesim (S-T9, not recorded) passed slack in every mode and corner (setup +0.4 ps, hold +3.0 ps) and the routing rules, so the two rows were removed. With the electrical row written for its figures, ``signoff run signoff/sf_top.toml -j 8 --record`` (S-T10)::

   SIGNOFF OPEN sf_top (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 14 pins over; worst _23937_/A 0.1431 ns (at most 0.12), _22627_/A 0.143 ns (at most 0.12)

Both worst pins are loads of ``net21229``, a BUFx5 repair buffer with four loads over 81.4 um, routed in 112.6 um. Levels stays open only because the slice's run is OPEN. The deck passed at the top, with the slices' GDS merged in.

Worst paths of S-S8 and S-T10
-----------------------------

The worst path of each level, mode and corner in the sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Hold
   * - slice func SS
     - 4.4 ps, ``u_pub.head_pointer[1]`` to SRAM 0
     - 25.9 ps, ``u_result_queue.occupied[2]`` to ``u_pub.g_slot[0].slot_word[144]``
   * - slice func TT
     - 150.1 ps, ``res_ready`` to ``u_result_queue.g_entry[1].entry_data[37]``
     - 16.2 ps, as at SS
   * - slice func FF
     - 205.1 ps, as at TT
     - 7.8 ps, ``u_pub.g_slot[3].slot_word[12]`` to ``u_pub.g_slot[2].slot_word[4]``
   * - slice shift SS, TT, FF
     - 5,435.3, 5,588.7 and 5,671.2 ps, ``rst_n`` to a result-queue clock gate
     - as in func
   * - top func SS
     - 0.4 ps, ``req_valid[5]`` to ``g_core[5].u_queue.head_target[0]``
     - 15.6 ps, slice 5 to ``u_regfile.slice_value[93]``
   * - top func TT
     - 160.1 ps, ``req_valid[0]`` to ``g_core[0].u_queue.head_data[32]``
     - 7.7 ps, slice 4 to ``u_regfile.slice_value[73]``
   * - top func FF
     - 228.4 ps, as at TT
     - 3.0 ps, as at TT
   * - top shift SS, TT, FF
     - 616.6, 720.9 and 779.7 ps, ``u_regfile.port_rdata[5]`` to ``u_cfg_port.cfg_rdata[5]``
     - as in func

The project's own checks (O-5)
------------------------------

``make -k own-checks CHECK_THREADS=4`` on F-S5 and F-T6:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - pass: slice 53.86% at floorplan, SLVT slice 2.80%, top 0.46%
   * - clock slew
     - fail: slice 60.8 ps at SS on ``clock_stray_buffer_0/A`` (77.0 ps in O-4), passes at FF and TT; top 65.4 ps at SS and 64.5 ps at FF on ``clk_trunk_odd_north/A`` and ``clk_trunk_odd_south/A``
   * - clock trunk layers
     - fail: slice 179.56 um below M5 on 17 nets; top 198.82 um below M6 (319.93 um in O-4), and ``clk_registers_tap_6_out`` has no routing
   * - clock tree, flat
     - fail at SS: skew 101.8 ps, insertion 561.3 ps, slice part 287.6 ps against 280 ps; FF 52.7 ps and 347.7 ps, TT 70.1 ps and 425.2 ps pass
   * - flat timing
     - fail: func setup -8.1 ps at SS, func hold -3.6 ps at FF and -0.8 ps at TT, shift hold -2.2 ps at FF and -0.8 ps at TT; shift at SS passes
   * - scan shift
     - pass: 2 slice chains of 870 and 871 flops, 20 top chains with 16,372 flops
   * - four-state reset
     - pass (``make sim-reset4``)

Three of these failures come from this pass's own changes:

- ``clk_registers_tap_6`` drove one register directly, so the stray-register step took it for a leaf, moved that register more than 40 um away onto a new leaf fed from tap 7, and left the tap buffer without a load (``Clock repair: 1 registers of clk_registers_tap_6 on a new leaf fed from clknet_0_clk_registers_tap_7_out``). The layer check stops on such a net. The step must leave a register tap alone, or take the empty buffer out.
- The flat skew runs from SRAM 2 of slice 6 (459.5 ps), whose clock the slice now aims 50 ps before its flops' mean, to ``u_regfile.select_log[7]`` (561.3 ps). The aim must stay within what the top's skew allows.
- The flat setup miss is the clock-gating check of slice 7's result-queue gate (``g_slice[7].u_slice/u_result_queue.g_entry[1].u_entry_gate.u_icg/ENA``), 8.05 ps short, which the slice's own run met.

The shift mode's path from ``scan_en`` to ``scan_out`` is gone from the flat check (-232.7 ps in O-4).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (S-S5, S-T8, O-4)
     - Fifth pass (S-S8, S-T10, O-5)
   * - slice setup at SS
     - -83.3 ps
     - +4.4 ps
   * - slice hold
     - -1.5 ps at FF
     - +7.8 ps
   * - top setup at SS
     - -70.2 ps
     - +0.4 ps
   * - top hold
     - met
     - +3.0 ps
   * - data transition over 120 ps at SS
     - slice 265 pins (273.8 ps), top 11 (134.2 ps)
     - slice 54 pins (299.9 ps), top 14 (143.1 ps)
   * - router markers
     - slice 7,899, top 2,241 (caps added after routing)
     - none
   * - slice ECO
     - 1,070 cells, 558 hold buffers, 2 hours
     - 233 cells, 21 hold buffers, 22 minutes
   * - clock slew, own check
     - slice 77.0 ps, top 65.6 ps
     - slice 60.8 ps, top 65.4 ps
   * - trunk wire below its layers
     - slice 183.22 um, top 319.93 um
     - slice 179.56 um, top 198.82 um and one tap net without a load
   * - flat clock tree at SS
     - skew 86.2 ps, insertion 590.5 ps, slice part 317.5 ps
     - skew 101.8 ps, insertion 561.3 ps, slice part 287.6 ps
   * - flat timing
     - func setup -83.3 ps, hold -8.2 ps; shift setup -232.7 ps
     - func setup -8.1 ps, hold -3.6 ps; shift hold -2.2 ps

What was not done
-----------------

``make signoff`` was not run whole on a clean checkout: the stages ran as separate ``make`` targets in the build folder of the earlier passes, which held the fourth pass's results, and the sign-off runs and own checks were started by their own command lines. ``make views`` built and read back every view from F-S5 and F-T6 (PASS, 2 minutes 8 seconds): mean ``clk`` arrival at the top's registers 494.9, 373.4 and 304.5 ps at SS, TT and FF, the slice's 247.1 ps at SS. ``make own-checks-bad CHECK_THREADS=6`` caught all eight planted faults. Since the good layouts now fail clock slew, trunk layers, the flat clock tree at SS and flat timing themselves, only the figures show that the plant took effect there (20 clock pins over against 1, 199.56 um of low trunk against 179.56, skew 302.5 ps against 101.8). The flat timing plant failed at TT, where the good layout also misses hold by 0.8 ps, so that run does not show the plant's own effect, a weakness of the bad-input run on this layout. No slew repair after the second route exists yet, so the release bar of no transition violation is not met and release 1.0 is not declared.

What the next pass needs
------------------------

- Take the last data transitions without a second full route: find why ``repair_design`` stops with EST-0104 once placement estimates are set on a loaded routed layout (X-S16), and settle the incremental route's last 28 markers (X-S17), for example by taking the wires of the nets round each marker too.
- Leave a register tap alone in the stray-register step, or take out a buffer that the step leaves without a load (``clk_registers_tap_6``).
- Bound the SRAM clock aim by the flat skew: 50 ps early put the flat skew at 101.8 ps at SS.
- Hold a margin for the clock-gate enables and result-queue flags that flat timing reads a few picoseconds worse than the slice's own run (setup -8.1 ps, hold -3.6 ps).
- The stray leaf's feeds all read over 45 ps at placement; a feed from a lower level of the tree, or a second buffer, would bring its input under 60 ps.
- Route the trunk with the lower layers blocked round it (X-S8), taken through a whole route.
