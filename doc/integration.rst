Gerfalcon-SF integration notes
==============================

Gerfalcon-SF is the snoop filter of the eight-core cluster. You place it as one hard block, ``sf_top``, about 201 um wide and 760 um tall, between the cluster's request network on its west side and the snoop dispatch on its east side. It contains eight hardened ``sf_slice`` blocks and runs at 900 MHz in ASAP7 under the 15-year automotive grade. These notes tell you what you receive and what the chip must provide. The ports and registers are specified in the Gerfalcon-SF interface, and the design in the Gerfalcon-SF specification.

Deliverables
------------

The repository's Makefile builds these views from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Use
   * - abstract LEF
     - ``sf_slice``, ``sf_top``
     - placement and routing around the block
   * - Liberty timing model for each corner
     - ``sf_slice``, ``sf_top``
     - timing of the block at the slow and fast corners
   * - GDS
     - ``sf_top``, with the slices in it
     - the layout for chip assembly
   * - gate-level netlist and SPEF for each corner
     - ``sf_slice``, ``sf_top``
     - flat timing and gate-level simulation
   * - constraints for ``func`` and ``shift``
     - ``sf_slice``, ``sf_top``
     - the block's clocks, port budgets and modes
   * - grade set-up script
     - both
     - derates, transition limits and trunk layers of the 15-year grade, sourced by every constraints file
   * - run records
     - both
     - what each run measured, what failed and what was changed

The timing models of the macros are typical-only, so figures that rest on them are estimates. The run records say which figures these are.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``req_valid``, ``req_data`` (in), ``req_ready`` (out)
     - west, at the height of each core's slice
     - ``clk``
     - 500 ps input delay, 500 ps output delay
   * - ``res_valid``, ``res_data`` (out), ``res_ready`` (in)
     - east, at the height of each slice
     - ``clk``
     - 555 ps output delay, 555 ps input delay
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata`` (in), ``cfg_ack``, ``cfg_rdata`` (out)
     - south
     - ``cfg_clk``
     - 4 ns each way
   * - ``rst_n``, ``cfg_rst_n``, ``scan_en``
     - west (``rst_n``) and south
     - their own clock
     - 500 ps input delay in ``func``
   * - every port in ``shift``
     -
     - 100 MHz
     - 4 ns each way

The budgets assume a BUFx2 driver and a 4 fF load at every port.

Every budget counts from the mean arrival of the block's clock at its own port registers, at each corner, not from the ``clk`` or ``cfg_clk`` port. The block's clock tree puts that arrival several hundred picoseconds after the port (about 560 ps at the slow corner by estimate). You must balance the chip's clock tree so that the registers of the request network and of the snoop dispatch that talk to these ports are clocked at the same latency. Without this, the 555 ps output budget on the results misses by about 240 ps and the request inputs fail hold (case S3 of the Gerfalcon-SF design review).

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk``
     - not measured yet
     - not measured yet
   * - ``cfg_clk``
     - not measured yet
     - not measured yet

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) and enters the west edge at mid-height. ``cfg_clk`` runs at 100 MHz on the south edge and is asynchronous to ``clk``. The block assumes 33 ps of setup and 8 ps of hold uncertainty on both. Inside the block, insertion from the ``clk`` port to any register or macro is at most 595 ps and skew at most 100 ps, both the specification's limits.

.. list-table:: Clock figures of the routed block
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - insertion from the ``clk`` port, slow corner
     - 595 ps
     - not measured yet
   * - skew, every corner
     - 100 ps
     - not measured yet

Resets
------

Both resets are active low and synchronous to their own clock, so you must release each one synchronously to that clock. Hold ``rst_n`` low for at least 4 ``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with both clocks running. After ``rst_n`` is released the block clears its entries and keeps ``req_ready`` low until it is done. The Gerfalcon-SF interface, section Reset, gives the exact time and what each reset alone does to traffic and to a register access in flight.

Scan
----

The block has 20 scan chains. Chains 2s and 2s + 1 run through slice s, chains 16 to 18 through the top's ``clk`` registers, and chain 19 through the ``cfg_clk`` side of the register port. In ``shift`` you set ``scan_en`` to 1 and run both clocks at 100 MHz. In functional operation ``scan_en`` must be 0. The outputs of chains 0 to 18 are ANDed with ``scan_en``, so they stay at 0 in functional operation and need no timing there. Chain 19's output follows its last ``cfg_clk`` register in every mode.

Every flop is a scan flop with only an inverted output, so each chain inverts along its length. Whether a chain's output is inverted depends on its length, which the scan insertion report gives.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Estimate
     - Measured
   * - 0 to 15
     - about 800 flops each
     - not measured yet
   * - 16 to 18
     - about 730 flops each
     - not measured yet
   * - 19
     - a few dozen flops
     - not measured yet

Power
-----

The block routes signals up to M7. Its power grid rises through M8 and M9 straps, and you connect the supplies on M9. The block's static drop is analysed with each rail fed at points on its M9 straps on a 50 um grid that stands for the chip's bump array, each feed being the several points that lie under one 16 um pad. If your bump pitch or pad size differs, the top's drop figure no longer holds and must be run again.

The 2% static drop allowed for the block is split into 0.4% inside a slice and 1.6% at the top, because the two drops add. Each macro is taken at 3 mW, 96 mW for the 32 macros.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Budget
     - Measured
   * - slice
     - 0.4%
     - not measured yet
   * - top
     - 1.6%
     - not measured yet

Rules for the cores and the dispatch
------------------------------------

Presence is a safe superset of the true holders only if the cluster's cores and the snoop dispatch keep the rules in the Gerfalcon-SF interface, section Rules for the cores and the snoop dispatch. They govern when a core may send EVICT, when it may name a way in a fill, how it answers an alias or an early snoop, and in which order the dispatch handles the results of one line. Check your cache controllers and dispatch against them. The Gerfalcon-SF interface, section Ordering and concurrency, states which orders the block guarantees and which are free.
