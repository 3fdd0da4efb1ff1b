Run records
===========

Each row is one run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with the grade's derates, 33 ps of setup uncertainty and the scan flip-flops in. Placement runs use ideal clocks and wires estimated from placement, clock-tree runs estimated wires, global-route runs the route guides' parasitics, and routed and final runs extracted parasitics. The macros have a typical view only, so paths through them are estimates at every stage. Area is standard-cell area without the macros. The records name the commands and the thread counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P-S1
     - sf_slice
     - detailed placement
     - -155.0
     - -5,574.5
     - 2.1
     - not reached
     - not reached
     - 16,055
     - 2,234.6
     - slice_placement.rst
   * - P-S2
     - sf_slice
     - detailed placement
     - -214.0
     - -185,037.6
     - 2.6
     - not reached
     - not reached
     - 17,245
     - 2,365.3
     - slice_placement.rst
   * - P-S3
     - sf_slice
     - detailed placement
     - -265.8
     - -234,648.4
     - 2.5
     - not reached
     - not reached
     - 17,819
     - not kept
     - slice_placement.rst
   * - P-S4
     - sf_slice
     - detailed placement
     - -178.6
     - -7,314.1
     - 3.6
     - not reached
     - not reached
     - 20,249
     - not kept
     - slice_placement.rst
   * - P-S5
     - sf_slice
     - detailed placement
     - -15.1
     - -78.2
     - 0.9
     - not reached
     - not reached
     - 18,628
     - 2,563.6
     - slice_placement.rst
   * - P-T1
     - sf_top
     - detailed placement
     - -717.7
     - -538,634.5
     - 9.4
     - not reached
     - not reached
     - 19,249
     - 2,587.5
     - top_placement.rst
   * - P-T2
     - sf_top
     - detailed placement
     - -460.4
     - -7,213.4
     - 6.4
     - not reached
     - not reached
     - 19,127
     - 2,581.5
     - top_placement.rst
   * - P-T3
     - sf_top
     - detailed placement
     - -384.2
     - -2,874.8
     - 7.6
     - not reached
     - not reached
     - 19,253
     - 2,581.1
     - top_placement.rst
   * - P-T4
     - sf_top
     - detailed placement
     - -101.4
     - -977.0
     - 6.7
     - not reached
     - not reached
     - 19,406
     - not kept
     - top_placement.rst
   * - P-T5
     - sf_top
     - detailed placement
     - -54.1
     - -131.6
     - 14.0
     - not reached
     - not reached
     - 19,460
     - 2,605
     - top_placement.rst
   * - S-D
     - sf_slice
     - synthesis at depths 4, 6 and 8
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
     - 15,759 / 19,505 / 27,338
     - 8,161 / 8,623 / 9,549 with macros
     - slice_placement.rst
   * - P-S6
     - sf_slice
     - detailed placement at depth 6
     - -183.4
     - -6,125.3
     - 0.5
     - not reached
     - not reached
     - 23,408
     - 3,239.3
     - slice_placement.rst
   * - P-S7
     - sf_slice
     - detailed placement, commit 629b0f7
     - -51.8
     - -595.1
     - 1.3
     - not reached
     - not reached
     - 18,477
     - 2,554.7
     - slice_placement.rst
   * - P-T6
     - sf_top
     - detailed placement, commit 629b0f7
     - -110.2 (registers +41.6)
     - -432.9
     - 3.1
     - not reached
     - not reached
     - 18,901
     - 2,605.8
     - top_placement.rst
   * - C-S1
     - sf_slice
     - clock tree and repair
     - -51.2
     - -746.3
     - -17.8
     - not reached
     - not reached
     - 19,747
     - 2,694.8
     - first_pass.rst
   * - G-S1
     - sf_slice
     - global route, layer adjustment 0.25
     - not reached
     - not reached
     - not reached
     - about 1,820 channel cells one track over after 15 passes
     - not reached
     - not kept
     - not kept
     - first_pass.rst
   * - G-S2
     - sf_slice
     - global route and repair, adjustment 0.10
     - -401.9
     - -14,838
     - 5.0
     - 0
     - not reached
     - not kept
     - not kept
     - first_pass.rst
   * - D-S1
     - sf_slice
     - detailed route, running at landing
     - not reached
     - not reached
     - not reached
     - 0
     - 27,306 after the first pass, 13,912 after the second
     - not kept
     - not kept
     - first_pass.rst
   * - C-T1
     - sf_top
     - clock tree and repair on the slice's global-route view
     - -279.7
     - -12,066
     - -27.8
     - not reached
     - not reached
     - 21,292
     - 2,786.3
     - first_pass.rst
   * - D-T1
     - sf_top
     - detailed route, running at landing
     - not reached
     - not reached
     - not reached
     - 0
     - 10,358 after the first pass
     - not kept
     - not kept
     - first_pass.rst
   * - P-S8
     - sf_slice
     - detailed placement, lookup split (P5)
     - -32.6
     - -32.6
     - 1.9
     - not reached
     - not reached
     - 19,629
     - 2,612.2
     - second_pass.rst
   * - C-S2
     - sf_slice
     - clock tree and repair
     - -12.8
     - -49.6
     - -20.6
     - not reached
     - not reached
     - 20,392
     - 2,714.3
     - second_pass.rst
   * - G-S3
     - sf_slice
     - global route and repair
     - 18.3
     - 0.0
     - -15.6
     - 0
     - not reached
     - 21,424
     - 2,877.3
     - second_pass.rst
   * - P-T7
     - sf_top
     - detailed placement on the slice's global-route views
     - 5.8
     - 0.0
     - -19.1
     - not reached
     - not reached
     - 18,875
     - 2,576.7
     - second_pass.rst
   * - C-T2
     - sf_top
     - clock tree and repair
     - -156.9
     - -5,945.7
     - -34.4
     - not reached
     - not reached
     - 20,214
     - 2,706.4
     - second_pass.rst
   * - G-T2
     - sf_top
     - global route and repair
     - -20.3
     - -669.2
     - -30.6
     - 0
     - not reached
     - 20,305
     - 2,716.5
     - second_pass.rst
   * - D-T2
     - sf_top
     - detailed route and fill
     - 0.8
     - 0.0
     - -20.6
     - 0
     - 0
     - 20,305
     - 2,716.5
     - second_pass.rst
   * - D-S2
     - sf_slice
     - detailed route, stopped at pass 51
     - not reached
     - not reached
     - not reached
     - 0
     - 3 after pass 33, kept to pass 51
     - not kept
     - not kept
     - second_pass.rst
   * - D-S3
     - sf_slice
     - detailed route, six passes, and fill
     - see F-S1
     - see F-S1
     - see F-S1
     - 0
     - 549
     - see F-S1
     - see F-S1
     - second_pass.rst
   * - E-T1
     - sf_top
     - hold ECO, stopped in its detailed route
     - 0.8
     - 0.0
     - 7.5 before rerouting
     - not reached
     - 304,836 in the first tenth of pass 0
     - not kept
     - not kept
     - second_pass.rst
   * - F-S1
     - sf_slice
     - fill, final report, GDS, timing views; sign-off S-S1
     - -63.8
     - -1,786.3
     - -7.4 (sign-off, FF)
     - 0
     - 542 router markers, 92 deck markers
     - 21,424
     - 2,877.3
     - second_pass.rst
   * - F-T1
     - sf_top
     - fill, final report, GDS with the slices; sign-off S-T1
     - -64.6 (clk), -141.7 (flow only)
     - -5,617.3
     - -5.3 (sign-off, FF)
     - 0
     - 0 router markers
     - 20,305
     - 2,716.5
     - second_pass.rst
   * - S-S1
     - sf_slice
     - whole sign-off in func and shift, --record: OPEN
     - -63.8
     - -1,786
     - -7.4
     - 0
     - 542 router markers, 92 deck markers, 69 shorts
     - 21,424
     - 2,877.3
     - second_pass.rst
   * - S-T1
     - sf_top
     - whole sign-off in func and shift, --record: OPEN
     - -64.6
     - see report
     - -5.3
     - 0
     - 0 router markers, 466 deck markers, 3 shorts into slices
     - 20,305
     - 2,716.5
     - second_pass.rst
   * - X-S1
     - sf_slice
     - global route, density 0.62 (trial)
     - met
     - 0
     - not repaired
     - 0
     - not reached
     - n/a
     - n/a
     - third_pass.rst
   * - X-S2
     - sf_slice
     - global route, density 0.45 (trial)
     - met
     - 0
     - not repaired
     - 0
     - not reached
     - n/a
     - n/a
     - third_pass.rst
   * - X-S3
     - sf_slice
     - global route, density 0.50 and one site of padding (trial)
     - met
     - 0
     - not repaired
     - 0
     - not reached
     - n/a
     - n/a
     - third_pass.rst
   * - P-S9
     - sf_slice
     - detailed placement
     - 11.6
     - 0.0
     - 1.3
     - not reached
     - not reached
     - 20,356
     - 2,698.6
     - third_pass.rst
   * - C-S3
     - sf_slice
     - clock tree and repair
     - 0.9
     - 0.0
     - -28.0
     - not reached
     - not reached
     - 21,111
     - 2,795.8
     - third_pass.rst
   * - G-S4
     - sf_slice
     - global route and repair
     - 38.2
     - 0.0
     - -22.8
     - 0
     - not reached
     - 22,196
     - 2,940.0
     - third_pass.rst
   * - D-S4
     - sf_slice
     - detailed route, no pass cap, 26.8 minutes
     - 54.1 (stage report, not extracted)
     - 0.0
     - -14.0
     - 0
     - 0 router markers
     - 22,196
     - 2,940.0
     - third_pass.rst
   * - E-S1
     - sf_slice
     - ECO, 10 ps hold margin, stopped in detailed route
     - 0.3 after repair
     - 0.0
     - 10.0 after repair
     - 0
     - 54 router markers at pass 21
     - n/a
     - n/a
     - third_pass.rst
   * - E-S2
     - sf_slice
     - ECO, 5 ps hold margin, stopped in detailed route
     - 0.5 after repair
     - 0.0
     - 5.0 after repair
     - 0
     - 27 to 124 router markers, pass 27
     - n/a
     - n/a
     - third_pass.rst
   * - F-S2
     - sf_slice
     - final layout with GDS, from D-S4
     - -67.5
     - -1,319.7
     - -12.5
     - 0
     - 0 router markers
     - 22,196
     - 2,940.0
     - third_pass.rst
   * - S-S2
     - sf_slice
     - whole sign-off in func and shift, --record: OPEN
     - -67.5
     - -1,320
     - -8.1
     - 0
     - 0 router markers, 28 deck markers
     - 22,196
     - 2,940.0
     - third_pass.rst
   * - P-T8
     - sf_top
     - detailed placement, on the final slice views
     - -33.7
     - -33.7
     - -24.9
     - not reached
     - not reached
     - 19,179
     - 2,621.7
     - third_pass.rst
   * - F-T2
     - sf_top
     - final layout with GDS, with the stray-register step at the top
     - -77.3
     - -262.3
     - -8.0
     - 0
     - 0 router markers
     - 20,911
     - 2,794.4
     - third_pass.rst
   * - S-T2
     - sf_top
     - whole sign-off, stopped at 330 s on a failing gate-level simulation
     - -77.3
     - see report
     - -6.7
     - 0
     - not reached
     - 20,911
     - 2,794.4
     - third_pass.rst
   * - C-T3
     - sf_top
     - clock tree and repair, stray-register step in the slice only
     - 0.4
     - 0.0
     - -37.4
     - not reached
     - not reached
     - 20,724
     - 2,768.7
     - third_pass.rst
   * - G-T3
     - sf_top
     - global route and repair
     - 33.2
     - 0.0
     - -23.4
     - 0
     - not reached
     - 20,922
     - 2,794.5
     - third_pass.rst
   * - D-T3
     - sf_top
     - detailed route on M2 to M7, 12 threads
     - 44.6 (stage report, not extracted)
     - 0.0
     - -29.9
     - 0
     - 0 router markers
     - 20,922
     - 2,794.5
     - third_pass.rst
   * - F-T3
     - sf_top
     - final layout with GDS, from D-T3
     - -63.0
     - -252.4
     - -8.1
     - 0
     - 0 router markers
     - 20,922
     - 2,794.5
     - third_pass.rst
   * - S-T3
     - sf_top
     - whole sign-off, --record: FAIL (gate-level simulation; stale pending rows)
     - -63.0
     - see report
     - -6.6
     - 0
     - 0 router markers, 343 deck markers
     - 20,922
     - 2,794.5
     - third_pass.rst
   * - S-S3
     - sf_slice
     - whole sign-off with the corrected testbench, --record: OPEN
     - -67.5
     - -1,320
     - -8.1
     - 0
     - 0 router markers, 28 deck markers
     - 22,196
     - 2,940.0
     - third_pass.rst
   * - S-T4
     - sf_top
     - whole sign-off with the corrected testbench, slice power not found
     - -63.0
     - see report
     - -6.6
     - 0
     - 0 router markers, 343 deck markers
     - 20,922
     - 2,794.5
     - third_pass.rst
   * - S-T5
     - sf_top
     - whole sign-off with the corrected testbench, --record: OPEN
     - -63.0
     - see report
     - -6.6
     - 0
     - 0 router markers, 343 deck markers
     - 20,922
     - 2,794.5
     - third_pass.rst
   * - P-S10
     - sf_slice
     - detailed placement
     - 11.6
     - 0.0
     - 1.3
     - not reached
     - not reached
     - 20,356
     - 2,698.6
     - fourth_pass.rst
   * - C-S4
     - sf_slice
     - clock tree and repair, SRAM clock taps
     - 0.9
     - 0.0
     - -25.6
     - not reached
     - not reached
     - 21,119
     - 2,796.7
     - fourth_pass.rst
   * - G-S5
     - sf_slice
     - global route
     - 15.2
     - 0.0
     - -13.4
     - 0
     - not reached
     - 22,127
     - 2,935.3
     - fourth_pass.rst
   * - D-S5
     - sf_slice
     - detailed route, 40 passes in 33 min
     - -69.9
     - -1,498.5
     - -4.3
     - 0
     - 0 router markers
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - E-S3
     - sf_slice
     - post-route ECO with a full detailed route, 48 passes in 2 h
     - -83.1
     - -1,242.8
     - -1.5
     - 0
     - 0 router markers
     - 23,114
     - 3,014.0
     - fourth_pass.rst
   * - F-S3
     - sf_slice
     - final layout with GDS and rail via caps
     - -83.3
     - -1,255.8
     - -2.3
     - 0
     - 0 router markers
     - 23,114
     - 3,014.0
     - fourth_pass.rst
   * - S-S4
     - sf_slice
     - whole sign-off on F-S3: FAIL (routing; stale drc and record rows)
     - -83.3
     - see report
     - -1.5
     - 0
     - 7,899 router markers at the caps, deck clean
     - 23,114
     - 3,014.0
     - fourth_pass.rst
   * - S-S5
     - sf_slice
     - whole sign-off on F-S3, --record: OPEN
     - -83.3
     - see report
     - -1.5
     - 0
     - 7,899 router markers at the caps, deck clean
     - 23,114
     - 3,014.0
     - fourth_pass.rst
   * - D-S6
     - sf_slice
     - detailed route with a longer VIA12 end cap, stopped in its ECO
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router markers
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - X-S4
     - sf_slice
     - deck's M1, M2 and V1 rules on D-S6's streamed layout
     - not timed
     - not timed
     - not timed
     - 0
     - 40 V1.S.3
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - X-S5
     - sf_slice
     - X-S4 with the rail via caps
     - not timed
     - not timed
     - not timed
     - 0
     - V1 clean, stock M1 rules only
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - X-S6
     - sf_slice
     - global-route estimate against extraction of D-S5
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - X-S8
     - sf_slice
     - trunk routed ahead of the signals, on G-S5's copy
     - same paths as D-S5
     - not recorded
     - not recorded
     - 0
     - 0 router markers
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - P-T9
     - sf_top
     - detailed placement on the final slice views
     - 57.1
     - 0.0
     - -26.5
     - not reached
     - not reached
     - 18,877
     - 2,579.7
     - fourth_pass.rst
   * - C-T4
     - sf_top
     - clock tree and repair, stray-register step on
     - 0.4
     - 0.0
     - -41.0
     - not reached
     - not reached
     - 20,394
     - 2,723.5
     - fourth_pass.rst
   * - G-T4
     - sf_top
     - global route
     - 10.7
     - 0.0
     - -29.7
     - 0
     - not reached
     - 20,590
     - 2,749.0
     - fourth_pass.rst
   * - D-T4
     - sf_top
     - detailed route, 8 passes in 20 min at 12 threads
     - -32.9
     - -177.6
     - -5.1
     - 0
     - 0 router markers
     - 20,590
     - 2,749.0
     - fourth_pass.rst
   * - F-T4
     - sf_top
     - final layout without the ECO (FLOW_ECO empty)
     - -33.0
     - -178.1
     - -5.5
     - 0
     - 0 router markers
     - 20,590
     - 2,749.0
     - fourth_pass.rst
   * - E-T2
     - sf_top
     - post-route ECO with a full detailed route, 22.5 min
     - -70.0
     - -229.2
     - 6.3
     - 0
     - 0 router markers
     - 21,244
     - 2,798.4
     - fourth_pass.rst
   * - F-T5
     - sf_top
     - final layout with GDS and rail via caps
     - -70.2
     - see report
     - 6.3
     - 0
     - 0 router markers
     - 21,244
     - 2,798.4
     - fourth_pass.rst
   * - S-T6
     - sf_top
     - whole sign-off on F-T4, not recorded
     - -33.0
     - see report
     - -5.1
     - 0
     - 2,253 router markers at the caps
     - 20,590
     - 2,749.0
     - fourth_pass.rst
   * - S-T7
     - sf_top
     - whole sign-off on F-T5: FAIL (routing; stale macros, drc and clocks rows)
     - -70.2
     - see report
     - 6.3
     - 0
     - 2,241 router markers at the caps, deck clean
     - 21,244
     - 2,798.4
     - fourth_pass.rst
   * - S-T8
     - sf_top
     - whole sign-off on F-T5, --record: OPEN
     - -70.2
     - see report
     - 6.3
     - 0
     - 2,241 router markers at the caps, deck clean
     - 21,244
     - 2,798.4
     - fourth_pass.rst
   * - X-S7
     - sf_slice
     - rail via caps with the grid, to the final layout without the ECO
     - -72.2
     - -1,446.7
     - -7.5
     - 0
     - 0 router markers, deck clean
     - not recorded
     - not recorded
     - fourth_pass.rst
   * - X-S9
     - sf_slice
     - ECO with placement estimates under the SPEF, on a copy of the fourth pass's route: stopped in setup repair (GRT-0703)
     - -69.9
     - -1,498.5
     - -4.3
     - not reached
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-S10
     - sf_slice
     - ECO repair and a fresh global route, on the same copy
     - 0.2
     - 0.0
     - 10.0
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-S11
     - sf_slice
     - as X-S10, timed again on the new global routes
     - -107.5
     - -2,565.6
     - 0.3
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-S13
     - sf_slice
     - a buffer on a routed net with no parasitics source: the new net reads no wire
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - P-S11
     - sf_slice
     - detailed placement, signal capacitance raised by a fifth
     - -31.7
     - -241.5
     - 1.4
     - not reached
     - not reached
     - 21,048
     - 2,776.5
     - fifth_pass.rst
   * - C-S5
     - sf_slice
     - clock tree, SRAM clocks aimed by slack
     - 0.1
     - 0.0
     - -17.9
     - not reached
     - not reached
     - 22,441
     - 2,922.4
     - fifth_pass.rst
   * - G-S6
     - sf_slice
     - global route
     - 11.5
     - 0.0
     - -6.4
     - 0
     - not reached
     - 23,523
     - 3,082.4
     - fifth_pass.rst
   * - D-S7
     - sf_slice
     - detailed route, 21 min 29 s at 8 threads
     - -21.2
     - -130.8
     - -9.6
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - E-S4
     - sf_slice
     - ECO with estimated changed nets and a full route
     - -31.4
     - -332.3
     - 6.3
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - F-S4
     - sf_slice
     - final layout
     - -31.4
     - -332.3
     - 1.4
     - 0
     - 0 markers
     - 23,901
     - 3,125.8
     - fifth_pass.rst
   * - S-S6
     - sf_slice
     - whole sign-off on F-S4, not recorded: FAIL (routing on a stale row), open slack and electrical
     - -31.4
     - -332.3
     - see report
     - 0
     - deck clean
     - 23,901
     - 3,125.8
     - fifth_pass.rst
   * - X-S12
     - sf_slice
     - repair_timing with VT swaps only on F-S4's route: stopped (signal 11 in the global router)
     - -31.4
     - -332.3
     - 6.3
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-S14
     - sf_slice
     - one replace_cell to SLVT on F-S4's route
     - -28.6
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-S15
     - sf_slice
     - flow/vt_swap.tcl on a copy of F-S4's route: 88 cells to SLVT in 36 s
     - 7.3
     - 0.0
     - 6.3
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-T1
     - sf_top
     - global route on the slice's global-route views, with the register file's reset copy
     - 19.6
     - 0.0
     - -12.5
     - 0
     - not reached
     - 22,034
     - not recorded
     - fifth_pass.rst
   * - X-T2
     - sf_top
     - as X-T1 on the second slice build's views, stopped in detailed routing
     - 25.8
     - 0.0
     - -13.4
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - C-S6
     - sf_slice
     - clock tree with short tap feeds and slew-timed stray feeds
     - 0.2
     - 0.0
     - -18.0
     - not reached
     - not reached
     - 22,432
     - 2,921.6
     - fifth_pass.rst
   * - G-S7
     - sf_slice
     - global route
     - 8.9
     - 0.0
     - -6.9
     - 0
     - not reached
     - 23,508
     - 3,084.1
     - fifth_pass.rst
   * - D-S8
     - sf_slice
     - detailed route, 22 min 49 s at 8 threads
     - -37.3
     - -304.3
     - 5.2
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - E-S5
     - sf_slice
     - ECO, full route and 85 VT swaps
     - 4.4
     - 0.0
     - 7.8
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - F-S5
     - sf_slice
     - final layout
     - 4.4
     - 0.0
     - 7.3
     - 0
     - 0 markers
     - 23,719
     - 3,114.4
     - fifth_pass.rst
   * - S-S7
     - sf_slice
     - whole sign-off on F-S5, not recorded: FAIL (routing and slack on stale rows), open electrical
     - 4.4
     - 0.0
     - 7.8
     - 0
     - deck clean
     - 23,719
     - 3,114.4
     - fifth_pass.rst
   * - S-S8
     - sf_slice
     - whole sign-off on F-S5, --record: OPEN (electrical only)
     - 4.4
     - 0.0
     - 7.8
     - 0
     - deck clean
     - 23,719
     - 3,114.4
     - fifth_pass.rst
   * - X-S16
     - sf_slice
     - transition ECO on F-S5 without a full route: stopped (EST-0104)
     - 4.4
     - 0.0
     - 7.8
     - 0
     - not reached
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - P-T10
     - sf_top
     - detailed placement on F-S5's views
     - -108.7
     - -214.1
     - 6.6
     - not reached
     - not reached
     - 20,004
     - 2,702.2
     - fifth_pass.rst
   * - C-T5
     - sf_top
     - clock tree
     - 1.0
     - 0.0
     - 1.9
     - not reached
     - not reached
     - 21,709
     - 2,857.8
     - fifth_pass.rst
   * - G-T5
     - sf_top
     - global route
     - 44.2
     - 0.0
     - -9.4
     - 0
     - not reached
     - 22,087
     - 2,907.2
     - fifth_pass.rst
   * - D-T5
     - sf_top
     - detailed route, 22 min 17 s at 11 threads
     - 6.7
     - 0.0
     - -4.6
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - E-T3
     - sf_top
     - ECO, full route and 5 VT swaps
     - 5.3
     - 0.0
     - -0.1
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - F-T6
     - sf_top
     - final layout
     - 5.3
     - 0.0
     - -1.5
     - 0
     - 0 markers
     - 22,385
     - 2,936.8
     - fifth_pass.rst
   * - S-T9
     - sf_top
     - sign-off on F-T6 without drc, bench, coverage and mutants, not recorded
     - 0.4
     - 0.0
     - 3.0
     - 0
     - not run
     - 22,385
     - 2,936.8
     - fifth_pass.rst
   * - S-T10
     - sf_top
     - whole sign-off on F-T6, --record: OPEN (electrical, levels)
     - 0.4
     - 0.0
     - 3.0
     - 0
     - deck clean
     - 22,385
     - 2,936.8
     - fifth_pass.rst
   * - O-5
     - both
     - make -k own-checks on F-S5 and F-T6: utilization and scan shift pass; clock slew, trunk layers, flat clock tree at SS and flat timing fail
     - -8.1 (flat)
     - -8.1 (flat)
     - -3.6 (flat, FF)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - fifth_pass.rst
   * - X-S17
     - sf_slice
     - transition repair with no parasitics source on F-S5 and a detailed route of the 253 changed nets: stalled at 28 markers, stopped
     - 4.4
     - 0.0
     - 7.8
     - not recorded
     - 28 markers
     - not recorded
     - not recorded
     - fifth_pass.rst
   * - X-S18
     - sf_slice
     - S-S8's slew pins read against F-S5's first and ECO routes: the ECO's own global route detoured long nets
     - 4.4
     - 0.0
     - 7.8
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - X-S19
     - sf_slice
     - ECO of d9402a7 (one round of transition repair on its own global route) on F-S5's route, signed off on timing and electrical only (PARTIAL): 3 slew pins
     - 0.7
     - 0.0
     - 6.8
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - X-S20
     - sf_slice
     - global route again on C-S6's tree, trunk guides by layer: four gated-clock nets on M4
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - P-S12
     - sf_slice
     - detailed placement, release run R-1
     - -31.7
     - -241.5
     - 1.4
     - not reached
     - not reached
     - 21,048
     - 2,776.5
     - sixth_pass.rst
   * - C-S7
     - sf_slice
     - clock tree, R-1
     - 0.2
     - 0.0
     - -18.0
     - not reached
     - not reached
     - 22,432
     - 2,921.6
     - sixth_pass.rst
   * - G-S8
     - sf_slice
     - global route, R-1
     - 8.9
     - 0.0
     - -6.9
     - 0
     - not reached
     - 23,508
     - 3,084.1
     - sixth_pass.rst
   * - D-S9
     - sf_slice
     - detailed route, R-1, 27 min 52 s at 8 threads
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - E-S6
     - sf_slice
     - ECO, R-1: 132 cells in two rounds of transition repair on its own route, 127 VT swaps
     - 0.9
     - 0.0
     - 8.1
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - F-S6
     - sf_slice
     - final layout, R-1
     - 0.9
     - 0.0
     - 8.0
     - 0
     - 0 markers
     - 23,851
     - 3,135.5
     - sixth_pass.rst
   * - S-S10
     - sf_slice
     - whole sign-off on F-S6, --record, R-1: OPEN (electrical, 1 pin at 120.6 ps)
     - 0.9
     - 0.0
     - 8.1
     - 0
     - deck clean
     - 23,851
     - 3,135.5
     - sixth_pass.rst
   * - P-T11
     - sf_top
     - detailed placement on F-S6's views, R-1
     - -11.4
     - -15.9
     - 7.1
     - not reached
     - not reached
     - 19,847
     - 2,686.9
     - sixth_pass.rst
   * - C-T6
     - sf_top
     - clock tree, R-1
     - 0.1
     - 0.0
     - -2.0
     - not reached
     - not reached
     - 21,596
     - 2,846.0
     - sixth_pass.rst
   * - G-T6
     - sf_top
     - global route, R-1
     - 6.5
     - 0.0
     - -14.7
     - 0
     - not reached
     - 21,900
     - 2,888.7
     - sixth_pass.rst
   * - D-T6
     - sf_top
     - detailed route, R-1, 26 min 56 s at 8 threads
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - E-T4
     - sf_top
     - ECO, R-1: 32 cells in one round of transition repair on its own route, no VT swap needed
     - 16.2
     - 0.0
     - 7.7
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - F-T7
     - sf_top
     - final layout, R-1
     - 16.2
     - 0.0
     - 7.0
     - 0
     - 0 markers
     - 22,445
     - 2,939.4
     - sixth_pass.rst
   * - S-T11
     - sf_top
     - whole sign-off on F-T7, --record, R-1: OPEN (electrical, 1 pin at 120.6 ps; levels)
     - 8.4
     - 0.0
     - 10.3
     - 0
     - deck clean
     - 22,445
     - 2,939.4
     - sixth_pass.rst
   * - S-S11
     - sf_slice
     - signoff --release on F-S6, R-1: FAIL (electrical)
     - 0.9
     - 0.0
     - 8.1
     - 0
     - deck clean
     - 23,851
     - 3,135.5
     - sixth_pass.rst
   * - S-T12
     - sf_top
     - signoff --release on F-T7, R-1: FAIL (electrical, levels)
     - 8.4
     - 0.0
     - 10.3
     - 0
     - deck clean
     - 22,445
     - 2,939.4
     - sixth_pass.rst
   * - O-6
     - both
     - own checks of R-1 on F-S6 and F-T7: utilization, flat clock tree, scan shift pass; clock slew (slice), trunk layers and flat setup fail
     - -3.3 (flat)
     - -11.0 (flat)
     - 3.4 (flat, FF)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - sixth_pass.rst
   * - X-S21
     - both
     - flow/vt_swap.tcl of 3cab0ef on copies of E-S6's and E-T4's routes: the last slew pin of each level under the limit
     - 8.1 (slice)
     - 0.0
     - 8.1 (slice)
     - 0
     - no route
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - X-S22
     - sf_slice
     - trunk routed ahead of the signals inside the flow, on a copy of G-S8: main route at 1.1 million violations after 27 min, stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - S-S12
     - sf_slice
     - timing and electrical only on R-2's final slice (commit 3cab0ef), PARTIAL: every transition met, only the stale pending row fails
     - 8.1
     - 0.0
     - 8.1
     - 0
     - not run
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - S-T13
     - sf_top
     - timing and electrical only on R-2's final top (commit 3cab0ef), PARTIAL: every transition met, only the stale pending row fails
     - 3.7
     - 0.0
     - 7.2
     - 0
     - not run
     - not recorded
     - not recorded
     - sixth_pass.rst
   * - S-S13
     - sf_slice
     - whole sign-off, --record, on R-2's final slice after the clone moved to commit 54c3992 (no flow stage redone): SIGNOFF PASS, 28 passed
     - 8.1
     - 0.0
     - 8.1
     - 0
     - deck clean
     - 23,851
     - 3,135.5
     - seventh_pass.rst
   * - S-T14
     - sf_top
     - whole sign-off, --record, on R-2's final top, same resumed run: SIGNOFF PASS, 29 passed
     - 3.7
     - 0.0
     - 7.2
     - 0
     - deck clean
     - 22,404
     - 2,936.9
     - seventh_pass.rst
   * - O-7
     - both
     - own checks of R-2: utilization and scan shift pass; clock slew (both levels), trunk layers, flat skew (101.2 ps at SS) and flat timing fail
     - -5.1 (flat)
     - -16.0 (flat)
     - -0.06 (flat, FF)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - seventh_pass.rst
   * - X-S23
     - sf_slice
     - clock tree stage again on a copy of R-2's placement with the stray leaf moved towards its feed: its input 66.7 to 38.5 ps
     - 0.2
     - 0.0
     - -16.8
     - not reached
     - not reached
     - not recorded
     - not recorded
     - seventh_pass.rst
   * - X-S24
     - both
     - OpenSTA reads of R-2's layouts: slice alone, top on the slice's views, flat; the views read res_ready 21.4 ps and a status output's hold 7.3 ps better than flat
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - seventh_pass.rst
   * - X-T3
     - sf_top
     - route guides of R-2's top global route summed by layer: the odd root net has 38 um on M5, below the clock range
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not reached
     - not recorded
     - not recorded
     - seventh_pass.rst
   * - X-T4
     - sf_top
     - views read-back of R-1's views in shift at SS with the false path from scan_en of commit 8448ca4: +604.6 ps
     - 604.6
     - 0.0
     - 22.4
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - seventh_pass.rst
   * - P-S13
     - sf_slice
     - detailed placement, run R-3
     - -31.7
     - -241.5
     - 1.4
     - not reached
     - not reached
     - 21,048
     - 2,776.5
     - seventh_pass.rst
   * - C-S8
     - sf_slice
     - clock tree, R-3 (worst clock slew 61.2 ps at the stray leaf)
     - 0.2
     - 0.0
     - -18.0
     - not reached
     - not reached
     - 22,432
     - 2,921.6
     - seventh_pass.rst
   * - G-S9
     - sf_slice
     - global route, R-3
     - 8.9
     - 0.0
     - -6.9
     - 0
     - not reached
     - 23,508
     - 3,084.1
     - seventh_pass.rst
   * - D-S10
     - sf_slice
     - detailed route, R-3
     - 59.9
     - 0.0
     - -1.8
     - 0
     - 0 markers
     - 23,851
     - 3,135.5
     - seventh_pass.rst
   * - F-S7
     - sf_slice
     - ECO (132 cells in two rounds on its own route, 0 markers in 29.7 min, 162 cells and 14 slow drivers to SLVT) and final layout, R-3
     - 8.1
     - 0.0
     - 8.0
     - 0
     - 0 markers
     - 23,851
     - 3,135.5
     - seventh_pass.rst
   * - S-S14
     - sf_slice
     - whole sign-off on F-S7, --record, R-3: SIGNOFF PASS, 28 passed
     - 8.1
     - 0.0
     - 8.1
     - 0
     - deck clean
     - 23,851
     - 3,135.5
     - seventh_pass.rst
   * - P-T12
     - sf_top
     - detailed placement on F-S7's views, R-3
     - -11.4
     - -15.9
     - 7.1
     - not reached
     - not reached
     - 19,847
     - 2,686.9
     - seventh_pass.rst
   * - C-T7
     - sf_top
     - clock tree, R-3
     - 1.0
     - 0.0
     - -2.0
     - not reached
     - not reached
     - 21,597
     - 2,845.9
     - seventh_pass.rst
   * - G-T7
     - sf_top
     - global route, R-3
     - 5.0
     - 0.0
     - -13.9
     - 0
     - not reached
     - 21,913
     - 2,889.9
     - seventh_pass.rst
   * - D-T7
     - sf_top
     - detailed route, R-3
     - 30.6
     - 0.0
     - -23.0
     - 0
     - 0 markers
     - 22,407
     - 2,937.2
     - seventh_pass.rst
   * - F-T8
     - sf_top
     - ECO (31 cells in two rounds on its own route, 0 markers in 38.4 min, 2 slow drivers to SLVT) and final layout, R-3
     - 15.7
     - 0.0
     - -2.1
     - 0
     - 0 markers
     - 22,407
     - 2,937.2
     - seventh_pass.rst
   * - S-T15
     - sf_top
     - whole sign-off on F-T8, --record, R-3: SIGNOFF PASS, 29 passed
     - 0.3
     - 0.0
     - 4.1
     - 0
     - deck clean
     - 22,407
     - 2,937.2
     - seventh_pass.rst
   * - O-8
     - both
     - own checks of R-3: utilization, scan shift pass; slice clock slew, trunk layers, flat skew (110.3 ps at SS) and flat timing fail
     - -3.8 (flat)
     - -19.2 (flat)
     - -1.3 (flat, FF)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - seventh_pass.rst
   * - R-4
     - sf_slice
     - make signoff NUM_CORES=8 on a clean clone of 1acc69c, stopped in the slice's ECO when 0fa15db replaced it; at detailed route
     - 103.8
     - 0.0
     - -9.4
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - seventh_pass.rst
   * - P-S14
     - sf_slice
     - detailed placement, run R-5 (commit 0fa15db, flow margins on)
     - -156.8
     - -495.9
     - 1.3
     - not reached
     - not reached
     - 21,120
     - 2,787.8
     - seventh_pass.rst
   * - C-S9
     - sf_slice
     - clock tree, R-5 (stray leaf at 42.0 ps)
     - -26.4
     - -43.7
     - -10.8
     - not reached
     - not reached
     - 22,505
     - 2,934.8
     - seventh_pass.rst
   * - G-S10
     - sf_slice
     - global route, R-5
     - 42.7
     - 0.0
     - -2.4
     - 0
     - not reached
     - 23,575
     - 3,095.8
     - seventh_pass.rst
   * - D-S11
     - sf_slice
     - detailed route, R-5
     - 82.9
     - 0.0
     - 0.8
     - 0
     - 0 markers
     - 24,026
     - 3,165.1
     - seventh_pass.rst
   * - F-S8
     - sf_slice
     - ECO and final layout, R-5: transition repair on the ECO's own route took setup from +10.2 to -105.2 ps, the swap to -40.0 ps
     - -40.0
     - -40.0
     - 3.9
     - 0
     - 0 markers
     - 24,026
     - 3,165.1
     - seventh_pass.rst
   * - S-S15
     - sf_slice
     - whole sign-off on F-S8, --record, R-5: SIGNOFF FAIL on slack, setup -40.0 ps from SRAM 2 to u_status.extra_seen
     - -40.0
     - -40.0
     - 9.0
     - 0
     - deck clean
     - 24,026
     - 3,165.1
     - seventh_pass.rst
   * - F-T9
     - sf_top
     - final layout of R-5's top on F-S8's views (early derate of 0.91 on the slices' arcs in the flow; worst clock slew 76.8 ps in the flow's view)
     - 8.6
     - 0.0
     - 2.9
     - 0
     - 0 markers
     - 22,854
     - 2,968.2
     - seventh_pass.rst
   * - S-T16
     - sf_top
     - whole sign-off on F-T9, --record, R-5: SIGNOFF FAIL on slack (setup -7.0 ps from req_valid[4] into core 4's request queue) and levels
     - -7.0
     - -12.6
     - 9.2
     - 0
     - deck clean
     - 22,854
     - 2,968.2
     - seventh_pass.rst
   * - P-S15
     - sf_slice
     - detailed placement, run R-6 (commit 9dc3405, flow margins on; equal to P-S14)
     - -156.8
     - -495.9
     - 1.3
     - not reached
     - not reached
     - 21,120
     - 2,787.8
     - eighth_pass.rst
   * - C-S10
     - sf_slice
     - clock tree, R-6 (stray leaf at 42.0 ps)
     - -26.4
     - -43.7
     - -10.8
     - not reached
     - not reached
     - 22,505
     - 2,934.8
     - eighth_pass.rst
   * - G-S11
     - sf_slice
     - global route, R-6
     - 42.7
     - 0.0
     - -2.4
     - 0
     - not reached
     - 23,575
     - 3,095.8
     - eighth_pass.rst
   * - D-S12
     - sf_slice
     - detailed route, R-6 (read before the ECO rewrote the route report; setup and hold as in D-S11)
     - 82.9
     - 0.0
     - 0.8
     - 0
     - 0 markers
     - not read
     - not read
     - eighth_pass.rst
   * - F-S9
     - sf_slice
     - ECO and final layout, R-6: repair rounds on the ECO's own route took setup from -69.5 to +10.5 ps, +7.1 ps extracted; worst clock slew 52.3 ps
     - 7.1
     - 0.0
     - 3.3
     - 0
     - 0 markers
     - 24,049
     - 3,169.7
     - eighth_pass.rst
   * - S-S16
     - sf_slice
     - sign-off on F-S9, --only timing,electrical, own --out: SIGNOFF PARTIAL, 8 passed (slack and electrical pass)
     - 7.1
     - 0.0
     - 8.3
     - 0
     - not run
     - 24,049
     - 3,169.7
     - eighth_pass.rst
   * - P-S16
     - sf_slice
     - detailed placement, run R-7 (commit f115be6, no flow margins; equal to R-3's)
     - -31.7
     - -241.5
     - 1.4
     - not reached
     - not reached
     - 21,048
     - 2,776.5
     - eighth_pass.rst
   * - C-S11
     - sf_slice
     - clock tree, R-7
     - 0.2
     - 0.0
     - -18.0
     - not reached
     - not reached
     - 22,432
     - 2,921.6
     - eighth_pass.rst
   * - G-S12
     - sf_slice
     - global route, R-7
     - 8.9
     - 0.0
     - -6.9
     - 0
     - not reached
     - 23,508
     - 3,084.1
     - eighth_pass.rst
   * - F-S10
     - sf_slice
     - ECO and final layout, R-7: repair rounds took setup from -9.2 to +12.2 ps on the ECO's route, -6.3 ps extracted, +7.5 ps after the swap; worst clock slew 61.1 ps
     - 7.5
     - 0.0
     - 6.6
     - 0
     - 0 markers
     - 23,861
     - 3,136.8
     - eighth_pass.rst
   * - P-T13
     - sf_top
     - detailed placement, R-6 on F-S9's views
     - 33.6
     - 0.0
     - -1.9
     - not reached
     - not reached
     - 19,685
     - 2,671.2
     - eighth_pass.rst
   * - C-T8
     - sf_top
     - clock tree, R-6 (worst clock slew 60.9 ps, 5 pins over 60 ps in the flow's estimate)
     - 3.3
     - 0.0
     - 2.1
     - not reached
     - not reached
     - 21,467
     - 2,832.7
     - eighth_pass.rst
   * - G-T8
     - sf_top
     - global route, R-6
     - 58.2
     - 0.0
     - -20.8
     - 0
     - not reached
     - 21,746
     - 2,871.0
     - eighth_pass.rst
   * - P-T14
     - sf_top
     - detailed placement, R-7 on F-S10's views
     - 26.2
     - 0.0
     - 7.2
     - not reached
     - not reached
     - 19,841
     - 2,683.8
     - eighth_pass.rst
   * - C-T9
     - sf_top
     - clock tree, R-7 (worst clock slew 60.4 ps, 4 pins over 60 ps in the flow's estimate)
     - -0.3
     - -0.3
     - 1.0
     - not reached
     - not reached
     - 21,662
     - 2,847.4
     - eighth_pass.rst
   * - G-T9
     - sf_top
     - global route, R-7
     - 50.4
     - 0.0
     - -22.1
     - 0
     - not reached
     - 22,013
     - 2,892.0
     - eighth_pass.rst
   * - X-S25
     - sf_slice
     - own checks of F-S9 by hand (make with CHECK_DIR and CHECK_RESULTS set, one thread): clock slew passes at every mode and corner, 52.3 ps at SS; trunk layers fail, 172.51 um below M5 on 15 nets
     - 7.1
     - 0.0
     - 3.3
     - 0
     - 0 markers
     - 24,049
     - 3,169.7
     - eighth_pass.rst
   * - D-T8
     - sf_top
     - detailed route, R-6 (1 h 12 min at 8 threads)
     - 67.6
     - 0.0
     - -14.7
     - 0
     - 0 markers
     - 21,746
     - 2,871.0
     - eighth_pass.rst
   * - E-T5
     - sf_top
     - ECO, R-6 (resumed at 2efb496, 71 min at 8 threads): hold -8.5 to +10.0 ps at FF on the first route's extraction; one setup round on its own route (15 cells, -13.3 to +12.4 ps); 4 transition drivers swapped to SLVT
     - 18.2
     - 0.0
     - 6.5
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - ninth_pass.rst
   * - F-T10
     - sf_top
     - final layout of R-6's top on F-S9's views; worst clock slew 55.2 ps; registers 125.4 to 569.8 ps at SS, mean 550.0 ps
     - 18.2
     - 0.0
     - 5.7
     - 0
     - 0 markers
     - 22,022
     - 2,899.3
     - ninth_pass.rst
   * - S-S17
     - sf_slice
     - whole sign-off on F-S9, --record, R-6: SIGNOFF PASS, 28 passed (919 s)
     - 7.1
     - 0.0
     - 8.3
     - 0
     - pass
     - 24,049
     - 3,169.7
     - ninth_pass.rst
   * - S-T17
     - sf_top
     - whole sign-off on F-T10, --record, R-6: SIGNOFF PASS, 29 passed (2,861 s)
     - 18.2
     - 0.0
     - 4.6
     - 0
     - pass
     - 22,022
     - 2,899.3
     - ninth_pass.rst
   * - O-9
     - both
     - own checks of R-6: utilization, clock slew (slice 52.3 ps, top 55.2 ps), scan shift and reset pass; trunk layers, flat skew (112.7 ps at SS) and flat timing fail
     - -30.2 (flat)
     - -53.8 (flat)
     - -7.4 (flat)
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - ninth_pass.rst
   * - X-T5
     - sf_top
     - flat clock tree check on F-S9 and R-6's routed top before its ECO, by hand: skew 105.5 ps; top registers 27.2 ps after the slices' registers; the placement estimate overstates the trunk by 41.8 ps and the branch by 17.6 ps
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - ninth_pass.rst
   * - X-S26
     - sf_slice
     - OpenSTA on F-S9's export: setup requirement of rst_n 244.3 ps with the grade's derates, 204.1 ps without, the view's figure; the views carry no derate
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers
     - 24,049
     - 3,169.7
     - ninth_pass.rst
   * - C-T10
     - sf_top
     - clock tree, R-8 (591f56d, on F-S9's views, 6 threads): 6 delay buffers, registers 566.9 ps against 567.5 ps in the balance; flops to 552.2 ps, mean 532.4 ps; worst clock slew 60.9 ps, 5 pins over (estimate)
     - 0.1
     - 0.0
     - 2.1
     - not reached
     - not reached
     - 21,341
     - 2,823.2
     - ninth_pass.rst
   * - G-T10
     - sf_top
     - global route, R-8
     - 59.9
     - 0.0
     - -17.4
     - 0
     - not reached
     - 21,629
     - 2,861.4
     - ninth_pass.rst
   * - D-T9
     - sf_top
     - detailed route, R-8 (1 h 20 min at 6 threads)
     - 48.3
     - 0.0
     - -13.1
     - 0
     - 0 markers
     - 21,867
     - 2,888.5
     - ninth_pass.rst
   * - E-T6
     - sf_top
     - ECO, R-8 (71.45 min at 6 threads): hold -8.7 to +10.0 ps at FF; rounds on its own route: 41, 1 and 0 cells, setup -9.1 to +10.0 ps; 7 transition drivers swapped to SLVT
     - 10.5
     - 0.0
     - 7.9
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - ninth_pass.rst
   * - F-T11
     - sf_top
     - final layout of R-8's top on F-S9's views; worst clock slew 55.5 ps; registers 125.7 to 539.9 ps at SS, mean 523.7 ps
     - 10.5
     - 0.0
     - 7.5
     - 0
     - 0 markers
     - 21,867
     - 2,888.5
     - ninth_pass.rst
   * - S-S18
     - sf_slice
     - whole sign-off on F-S9 in R-8's clone, by hand with the recipe's command (-j 4, --record): SIGNOFF PASS, 28 passed
     - 7.1
     - 0.0
     - 8.3
     - 0
     - pass
     - 24,049
     - 3,169.7
     - ninth_pass.rst
   * - S-T18
     - sf_top
     - whole sign-off on F-T11, by hand with the recipe's command (-j 7, --record): SIGNOFF FAIL on levels alone, since it ran side by side with the slice's and the slice's own run was not there yet; 28 passed (drc 3,571 s); power and IR counted the slices without their run
     - 12.2
     - 0.0
     - 6.4
     - 0
     - pass
     - 21,867
     - 2,888.5
     - ninth_pass.rst
   * - O-10
     - both
     - own checks of R-8 by hand (make -k -j 2 CHECK_THREADS=2 own-checks sim-reset4): utilization, clock slew (slice 52.3 ps, top 55.5 ps), flat skew (89.7 ps at SS), scan shift and reset pass; trunk layers and flat timing (func setup at SS) fail
     - -26.5 (flat)
     - -2,586.1 (flat)
     - 7.6 (flat)
     - 0
     - 0 markers
     - not recorded
     - not recorded
     - ninth_pass.rst
   * - S-T19
     - sf_top
     - whole sign-off on F-T11 again, after S-S18 had passed (-j 13, --record, own --out): SIGNOFF PASS, 29 passed
     - 12.2
     - 0.0
     - 6.4
     - 0
     - pass
     - 21,867
     - 2,888.5
     - ninth_pass.rst
