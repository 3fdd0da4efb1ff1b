First pass to routing
=====================

Both levels went through clock-tree synthesis and global routing and were still in detailed routing when this record was written, so neither has a final database, a GDS or a sign-off run. The runs used 4 threads each, the slice with ``make slice-cts`` and ``make slice-route`` on the RTL of commit 1e719ad, and the top through ORFS directly on a slice view written from the slice's global-route database (``ABSTRACT_STAGE=5_1_grt``), not through ``make``.

Slice clock tree (C-S1)
-----------------------

The tree is built from LVT buffers. The SRAM clock pins are held back while the tree is built and hooked on afterwards by arrival, and every clock gate with more than 150 flops is copied once for each band of about 100 flops, which took about 25 ps off the insertion. Register insertion at SS came to 258.0 to 294.9 ps (mean 276.8 ps), so the flops' skew is about 37 ps but the latest register is 15 ps over the slice's 280 ps budget. The SRAM clock pins arrive at 191 to 314 ps, because the hook-up picked poor nets. Eight clock pins on one leaf net of a buffer slot read 60 to 62 ps of slew against the 60 ps limit. Setup was -51.2 ps and hold -17.8 ps after repair, with 899 hold buffers.

Slice global route (G-S1, G-S2)
-------------------------------

With the stock layer adjustment of 0.25, about 1,820 cells' worth of the channels stayed one track over capacity after 15 passes. The channels carry the 1,056 SRAM pins and the hold buffers in front of them. With 0.10 the route had no overflow, but repair at global route read::

   [INFO RSZ-0094] Found 68 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0009] Clock clk slack -401.797

The worst endpoints are in the result queue (``u_result_queue.res_data[1]``). Nets from channel A to channel B detour about 300 um round the macro row, and repair inserted 636 long-wire buffers of about 55 ps each. The next run must shorten that path in the floorplan or the RTL, for example by building each channel's presence and compare results on one side, or by a routing channel over the macro row, before detailed routing is started again. Detailed routing should not have been started at -402 ps.

Slice detailed route (D-S1)
---------------------------

About 15 minutes a pass at 4 threads::

   [INFO DRT-0199]   Number of violations = 27306.
   [INFO DRT-0199]   Number of violations = 13912.

The markers are shorts, spacing and end-of-line keep-outs on M2 to M4 in the channels, where the SRAM pins are.

Top clock tree (C-T1)
---------------------

``flow/sf_top/clock.tcl`` builds the balanced binary trunk from a root in the mid-height channel, with equal length per level (one, one and a half and two slice pitches). The eight slice clock pins arrive at 323.2 to 325.5 ps, a spread of 2.3 ps but 43 ps over the top's 280 ps budget. The top's own registers arrive at 433 to 704 ps, so insertion measured from the ``clk`` port is over the 595 ps limit, and 90 clock pins exceed 60 ps of slew (worst 119 ps). The nets from the last trunk repeater to each slice pin were treated as leaves and route on M2 to M5, so the top's trunk is not yet confined to M6 and M7. The stock repair at the top's global route stood at -732 ps on scan paths and was stopped.

What is open
------------

- Setup at both levels after routing, hold at the slice after the clock tree.
- Insertion over budget at both levels, clock slew over 60 ps at the top and on one slice leaf net, the top's trunk below M6.
- Detailed routing, fill and GDS at both levels, and every sign-off check that needs them.
- The top was run outside ``make``, so ``make flow-all`` does not yet repeat these top figures.
