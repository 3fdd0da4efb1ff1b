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
