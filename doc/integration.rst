Gerfalcon-SF integration notes
==============================

Gerfalcon-SF is the snoop filter of the eight-core cluster. You place it as one hard block, ``sf_top``, which contains eight copies of the hardened slice ``sf_slice`` stacked in slice order with slice 0 at the south. It runs ``clk`` at 900 MHz and its register port on ``cfg_clk`` at 100 MHz, in ASAP7 under the 15-year automotive grade. The ports and registers are specified in the Gerfalcon-SF interface and the design in the Gerfalcon-SF specification. These notes tell you what you receive, how the block's timing is referenced, and what your chip must provide.

The design is not signed off yet (see `What stays open`_). Every figure below names the run that measured it. Runs F-S1 and F-T1 are the final layouts of the slice and the top, S-S1 and S-T1 their sign-off runs, and O-2 the project's own checks on those layouts, all recorded in the run records. Release 1.0 is the release run R-1, one ``make signoff`` on a clean checkout of commit 284a0dc: F-S6 and F-T7 are its final layouts, S-S10 and S-T11 their sign-off runs, and O-6 the own checks on them, and their figures stand in the columns headed Release 1.0. The views of ``make views`` were built from R-1's databases. A later clean-checkout run, R-3 on commit 54c3992, passes sign-off at both levels (S-S14, S-T15) with four of the project's own checks still failing; its views were built and read back (``make views``, all 17 files from commit 5f28c24) but are not the release.

Hand-off views
--------------

``make views`` copies the views from the final databases that ``make signoff`` leaves into one folder, ``build/views`` by default (``VIEWS_DIR`` moves it). The slice's abstract and timing models are the flow's own files, copied unchanged.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Mode
   * - ``sf_slice.lef``
     - abstract of the slice
     - all
     - all
   * - ``sf_slice_slow.lib``, ``sf_slice_typ.lib``, ``sf_slice_fast.lib``
     - timing models of the slice
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - the flow's constraints, with ``scan_en`` free
   * - ``sf_top.gds``
     - layout of the block with the eight slices merged in
     - all
     - all
   * - ``sf_slice.gds``
     - layout of the slice alone
     - all
     - all
   * - ``sf_top.v``, ``sf_slice.v``
     - post-route netlists
     - all
     - all
   * - ``sf_top.spef``, ``sf_slice.spef``
     - extracted parasitics
     - the kit's single RC corner, used at SS, TT and FF
     - all
   * - ``sf_top.sdc``, ``sf_top_func.sdc``, ``sf_top_shift.sdc``
     - constraints of the block
     - all
     - ``func`` and ``shift``
   * - ``sf_slice.sdc``, ``sf_slice_func.sdc``, ``sf_slice_shift.sdc``
     - constraints of the slice
     - all
     - ``func`` and ``shift``
   * - ``grade.tcl``
     - grade set-up script, sourced by every SDC
     - all
     - all
   * - ``manifest.csv``
     - every file above with its source, database, commit, corner, mode and SHA-256
     -
     -

The kit's extraction rules hold one RC model, so there is exactly one SPEF a level, and sign-off extracts with the same model at every corner. The timing models were written one corner per session from the routed slice and its SPEF, with no driving cell on the slice's inputs, so that the driver of each slice pin is timed by your session and not twice.

The slice's timing models read some boundary paths better than flat timing of the same layouts does (X-S24, on R-2's layouts). Into ``res_ready`` at SS, the top on the models read +16.3 ps and flat timing -5.1 ps on the same path, and the slice alone +32.3 ps. From the slice's ``stat_count[0]`` into the top's register file at FF, the model's clock-to-output arc reads 200.8 ps where flat timing has 193.5 ps, so hold reads +7.2 ps on the models and -0.06 ps flat. If you time the block hierarchically, leave at least these margins on the slices' boundaries, or time it flat from the netlists and SPEFs, as the project's own flat check does. Flow margins for both (a 40 ps margin on ``res_ready`` in the slice, and an early derate of 0.91 on the slices' arcs at the top) are in the flow from commit 9dc3405 on. Run R-5 carried them and its slice failed setup for another cause, and run R-6 carried them to a slice that meets setup and hold, but no delivered layout carries them yet. On run R-3's layouts flat timing reads -3.8 ps on ``res_ready`` and -1.3 ps of hold into the register file (O-8). One cause was found later (X-S26, on R-6's slice): the timing models are written without the grade's derates, so each setup and hold requirement at a slice input is read without them. On ``rst_n`` at SS the model gives 204.1 ps, and the slice alone with the derates needs 244.3 ps. In a hierarchical run, scale the models' input checks by the grade's derates, or time the boundary flat. From commit f541c72 on, the slice's abstract stage does this itself: after writing each model it times every data input from the slice's clock port with the grade and with every derate at 1.0, and adds the difference to that input's setup and hold constraints (on R-6's slice 21.3 to 46.8 ps of setup at SS, 40.2 ps on ``rst_n`` and 36.1 ps on ``res_ready``, and 15.4 to 19.0 ps of hold at FF; X-S27). Run R-6 carries the flow margins. Its layouts read -30.2 ps of setup and -7.4 ps of hold flat (O-9), and R-8's and R-9's, which are the same layouts, read -26.5 ps of setup from ``res_ready`` and pass hold (O-10, O-11). Run R-10 (commit a4fb6df) is the first whose top was built on such models, with the slice's flow also repairing hold on ``res_ready`` against an input 40 ps early (commit f5faa0c). Its layouts read +5.2 ps of setup and +8.0 ps of hold flat in function (O-13), and no boundary path is the worst. R-10 is not a release, so no delivered layout carries this yet.

The manifest's commit is the newest commit whose files match the recorded inputs of every flow stage that built the view. Where none matches, it names the nearest commit and the inputs that differ. The constraint files come from the checkout, and their commit is the checkout's.

Before it writes the manifest, ``make views`` reads every copy back, and it fails on any view that does not load:

- KLayout reads both GDS files, finds ``sf_slice`` placed eight times in ``sf_top``, and checks that the merged cell equals ``sf_slice.gds`` layer by layer and that the slice's outline equals its LEF size.
- OpenROAD reads the LEF views, each corner's Liberty, the netlist, the SPEF and the ``func`` constraints of the top at SS, TT and FF, and the ``shift`` constraints at SS. Every signal pin of the slice's LEF must be a port of its Liberty cell, and every loaded net must be annotated.
- The slice's own netlist, SPEF and constraints are read in ``func`` and ``shift`` at SS.

The logs stand in ``build/views/logs``. A folder without ``manifest.csv`` did not pass.

The top
-------

``sf_top`` is 210.600 um wide and 791.640 um tall, with its origin at the lower left and the core 1.08 um inside each edge (F-T1). Signals route on M2 to M7, and M8 and M9 carry only the power grid. Requests enter the west edge at the height of their core's slice, results leave the east edge at the height of their slice, and the register port and scan pins are on the south edge.

.. list-table:: Pins of the top (F-T1)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``req_valid[q]``, ``req_ready[q]``, ``req_data[48q+47:48q]``
     - west
     - M4
     - see the table below
   * - ``res_valid[s]``, ``res_ready[s]``, ``res_data[60s+59:60s]``
     - east
     - M4
     - see the table below
   * - ``clk``, ``rst_n``
     - west
     - M4
     - y 395.724 and 395.820
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 77.868 to 89.100

.. list-table:: Request and result pins by core and slice (F-T1)
   :header-rows: 1

   * - Core or slice
     - Request pins, west edge, y (um)
     - Result pins, east edge, y (um)
   * - 0
     - 97.55 to 102.25
     - 61.16 to 67.02
   * - 1
     - 194.51 to 199.21
     - 158.12 to 163.98
   * - 2
     - 291.47 to 296.17
     - 254.99 to 260.84
   * - 3
     - 388.33 to 393.04
     - 351.95 to 357.80
   * - 4
     - 398.89 to 403.60
     - 448.91 to 454.76
   * - 5
     - 495.85 to 500.56
     - 545.77 to 551.63
   * - 6
     - 592.72 to 597.42
     - 642.73 to 648.59
   * - 7
     - 689.68 to 694.38
     - 739.69 to 745.55

On the south edge the top's own scan pins come first from the west, then ``scan_en``, ``cfg_clk``, ``cfg_rst_n``, the handshake, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata`` and the slices' scan pins.

The supply pins are ``VDD`` and ``VSS`` on M9. Each is 17 vertical straps 1.6 um wide at a 12.5 um pitch over the full core height, from y 1.071 to 790.569 um. The ``VDD`` straps start at x 6.45 um and the ``VSS`` straps at x 4.45 um (F-T3). You connect your bumps to these straps. The block's static drop was analysed with each rail fed at the points of its M9 straps that lie under a 16 um pad, on a 50 um grid that stands for the chip's bump array. If your bump pitch or pad size differs, the top's drop figure no longer holds and must be run again.

The slice
---------

You do not place the slice yourself, since ``sf_top`` already contains all eight. Its abstract and timing models are delivered so that you can time the block hierarchically and check the top's use of them.

``sf_slice`` is 180.576 um wide and 91.530 um tall (F-S1). The top places it without rotation at x 25.008 um and at y 10.800, 107.712, 204.672, 301.584, 398.544, 495.456, 592.368 and 689.328 um for slices 0 to 7 (F-T1).

.. list-table:: Pins of the slice (F-S1)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``req_valid``, ``req_ready``, ``req_core``, ``req_data``
     - west
     - M4
     - y 74.22 to 79.21
   * - ``rst_n``, ``ctl_*``, ``stat_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - y 53.96 to 57.80
   * - ``res_valid``, ``res_ready``, ``res_data``
     - east
     - M4
     - y 49.93 to 55.79
   * - ``clk``
     - north
     - M5
     - x 91.21

The abstract's obstructions cover the whole outline on M1 to M6, so no wire of the top crosses a slice below M7. M7 and above are free, and the top runs its M7 signals and its M7 to M9 straps over the slices.

The slice carries its grid on M1 rails along the rows and on M5 and M6 straps. Its supply pins are the M6 straps: 21 for ``VDD`` and 21 for ``VSS``, each 0.288 um wide at a 4.32 um pitch, running from x 1.08 um nearly to the east edge, the lowest ``VSS`` strap at y 2.016 um and the lowest ``VDD`` strap at y 2.400 um (F-S1). The top's M7 straps (0.544 um at a 10.8 um pitch) cross them and join them through M6 to M7 vias.

The 2% static drop allowed per rail is split into 0.4% inside a slice and 1.6% at the top, because the two drops add on the way from a bump to a cell. Each macro is taken at 3 mW.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Budget
     - Measured
     - Release 1.0
   * - slice
     - 0.4%
     - 0.244% (1.7 mV at 25.3 mW, of which the four macros take 22.4 mW), S-S1
     - 0.27% (1.86 mV on ``VSS`` at 25.4 mW), S-S10
   * - top
     - 1.6%
     - 37.1% on ``VDD`` and 18.9% on ``VSS`` at 212.6 mW, S-T1
     - 1.32% (9.25 mV on ``VSS`` at 214.4 mW), S-T11

Clocks and port budgets
-----------------------

``clk`` runs at 900 MHz (1.111 ns) and ``cfg_clk`` at 100 MHz (10 ns). The two are asynchronous, so your timing must not relate them. Both carry 33 ps of setup and 8 ps of hold uncertainty. In ``shift`` both run at 100 MHz.

The block's constraints put a driver cell (``BUFx2_ASAP7_75t_R``) on every input and 4 fF on every output, and give each port the budget below, outside the block. Every ``-min`` delay is 0.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
   * - ``req_valid``, ``req_data``
     - ``clk``
     - 500
     -
   * - ``req_ready``
     - ``clk``
     -
     - 500
   * - ``res_valid``, ``res_data``
     - ``clk``
     -
     - 555
   * - ``res_ready``
     - ``clk``
     - 555
     -
   * - ``rst_n``, ``scan_en``, ``scan_in[18:0]``
     - ``clk``
     - 500
     -
   * - ``scan_out[18:0]``
     - ``clk``
     -
     - 500
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``, ``scan_in[19]``
     - ``cfg_clk``
     - 4,000
     -
   * - ``cfg_ack``, ``cfg_rdata``, ``scan_out[19]``
     - ``cfg_clk``
     -
     - 4,000

In ``shift`` every port gets 4,000 ps each way on its own clock. In ``func``, ``scan_en`` is held at 0 and the paths from ``scan_in`` are given nine ``clk`` periods, because no register takes ``scan_in`` while ``scan_en`` is 0.

Every budget counts from the mean clock arrival at the block's own registers, at each corner, and not from the ``clk`` or ``cfg_clk`` port. The SDC finds the register whose arrival lies nearest that mean and names its clock pin as the reference pin of each input and output delay. A request may therefore reach the port up to 500 ps after ``clk`` reaches that register. A result leaves the block early enough that 555 ps of the cycle remain for your side, from the port to a register of yours that is clocked at the same arrival.

You must balance your clock tree so that the registers of the request network, of the snoop dispatch and of the register port master that talk to these ports are clocked at the block's mean arrival. Treat each clock port as a macro clock pin whose insertion is the arrival in the table below. Without this, a result launched about 460 ps after the port edge misses the 555 ps output budget, and request data fails hold at the queue registers (case S3 of the Gerfalcon-SF design review).

.. list-table:: Mean clock arrival at the port registers, from the clock port
   :header-rows: 1

   * - Clock
     - Corner
     - S-T1 (ps)
     - Release 1.0 (ps)
   * - ``clk``
     - SS
     - 464.6
     - 488.6 (``make views`` on F-T7)
   * - ``clk``
     - TT
     - 353.4
     - 368.4
   * - ``clk``
     - FF
     - 290.0
     - 300.1
   * - ``cfg_clk``
     - SS
     - 84.1
     - 106.3
   * - ``cfg_clk``
     - TT
     - 62.3
     - 81.2
   * - ``cfg_clk``
     - FF
     - 50.1
     - 66.8

Each arrival is the mean over the top's own registers of the midpoint between early and late arrival, with the grade's derates. Sign-off found the registers on port paths within 14.2 ps of that mean (S-T1; not read since). The slice's Liberty arcs contain the slice's own insertion, which is 258.9 ps at SS, 192.0 ps at TT and 153.9 ps at FF from its clock pin (S-S1). In R-1 the slice's registers arrive at a mean of 248.9 ps at SS (``make views`` on F-S6), and its latest sink at 290.0 ps at SS, over the slice's 280 ps budget (O-6).

Inside the block, insertion from the ``clk`` port to any register or macro must stay within 595 ps and skew within 100 ps, measured flat across both levels.

.. list-table:: Flat clock tree of the routed block
   :header-rows: 1

   * - Corner
     - Latest insertion, O-2 (ps)
     - Skew, O-2 (ps)
     - Release 1.0
   * - SS
     - 550.8
     - 62.7
     - 555.2 ps insertion, 99.5 ps skew (O-6)
   * - TT
     - 423.7
     - 56.2
     - 419.0 ps insertion, 66.8 ps skew (O-6)
   * - FF
     - 350.9
     - 52.6
     - 341.6 ps insertion, 49.0 ps skew (O-6)

Resets
------

Both resets are active low and synchronous to their own clock. ``rst_n`` is timed as a ``clk`` input with the 500 ps budget above and ``cfg_rst_n`` as a ``cfg_clk`` input with 4 ns, and neither passes through a synchronizer in the block. You must therefore assert and release each one synchronously to its own clock.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At 900 MHz and 100 MHz
   * - ``rst_n``
     - 4 ``clk`` cycles, with both clocks running
     - 4.44 ns (40 ns in ``shift``)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles, with both clocks running
     - 40 ns

When you assert both, keep ``rst_n`` low until at least two ``cfg_clk`` cycles after ``cfg_rst_n`` has fallen, so that a request left in the register port by the power-up state is cleared before the ``clk`` side can act on it. The two may be released in either order. The first register access may start in the first ``cfg_clk`` cycle after both have risen, and it is answered once the ``clk`` domain has left reset. After ``rst_n`` rises, the slices clear their entries, and the first request can be taken at the 68th rising edge of ``clk`` after the first edge that samples ``rst_n`` high. The Gerfalcon-SF interface, section Reset, gives the exact timing and what each reset alone does to traffic and to a register access in flight.

Scan
----

The block has 20 scan chains. Chains 2s and 2s + 1 run through slice s, chains 16 to 18 through the top's own ``clk`` registers, and chain 19 through the ``cfg_clk`` side of the register port. Chain k shifts in at ``scan_in[k]`` and out at ``scan_out[k]``. To shift, you set ``scan_en`` to 1 and run ``clk`` and ``cfg_clk`` at 100 MHz. Chains 0 to 18 shift on ``clk`` and chain 19 on ``cfg_clk``, and no chain mixes clocks.

The flops of each chain are stitched by placement, in bands across the short side of the level and in a loop along each band, so that both ends lie near the scan pins. The post-route netlists ``sf_top.v`` and ``sf_slice.v`` give the exact order. Every flop is a scan flop with an inverted output only, so a chain of odd length inverts.

.. list-table:: Scan chains (O-2)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops, O-2
     - Output, O-2
     - Release 1.0
   * - 2s, for slice s
     - ``clk``
     - 870
     - not inverted
     - 870, not inverted (O-6)
   * - 2s + 1, for slice s
     - ``clk``
     - 871
     - inverted
     - 871, inverted (O-6)
   * - 16
     - ``clk``
     - 801
     - inverted
     - 802, not inverted (O-6)
   * - 17, 18
     - ``clk``
     - 802 each
     - not inverted
     - 802 each, not inverted (O-6)
   * - 19
     - ``cfg_clk``
     - 38
     - not inverted
     - 38, not inverted (O-6)

The 20 chains hold 16,371 flops in O-2 and 16,372 in O-6, where chain 16 holds one more. The one register added since is the register file's second reset register. A load of the longest chain shifts in 871 cycles, or 8.71 us at 100 MHz. The outputs of chains 0 to 18 are ANDed with ``scan_en``, so they stay at 0 in functional operation and need no timing there. ``scan_out[19]`` follows the last register of chain 19 in every mode.

Registers
---------

The register map, the access handshake and the reset value of each register are in the Gerfalcon-SF interface, section Register port. Every register is reset by ``rst_n``, so you must program the registers again after each ``rst_n`` reset. ENABLE comes out of reset with every slice enabled, and READY reads 0xFF once every slice has cleared its entries. ``cfg_rdata[31:16]`` always reads 0, and a write ignores the ``cfg_wdata`` bits that no register field uses.

Constraints and the grade set-up script
---------------------------------------

Each mode's file (``sf_top_func.sdc``, ``sf_top_shift.sdc``) sets the mode and sources ``sf_top.sdc`` from its own folder, which sources ``grade.tcl`` from the same folder. If ``CONSTRAINTS_DIR`` is set in the environment, ``grade.tcl`` is taken from there instead, so clear it or point it at the views. The port budgets are placed with ``at_mean_arrival``, which ``sf_top.sdc`` sources from the sign-off installation (``/opt/signoff/sdc.tcl``), so that file must be present where you read the constraints.

The mean arrival needs the built tree and its wires. Read the block in one session a corner, in this order, as ``make views`` does:

1. Read the kit's cell Liberty files of the corner (LVT, RVT and SLVT), the ``fakeram7_64x256`` Liberty and ``sf_slice_CORNER.lib``.
2. Read ``sf_top.v`` and link ``sf_top``.
3. Read ``sf_top.spef``.
4. Set the Tcl variable ``::clock_tree_built`` to 1 and read ``sf_top_func.sdc`` or ``sf_top_shift.sdc``.
5. Read ``sf_top.spef`` again, because a load that the SDC sets is timed wrongly until the parasitics are read once more.
6. Propagate every clock.

Sign-off and the read-back both load one corner a session. In ``shift``, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves the gated registers untimed. To avoid this, move the case analysis from ``scan_en`` onto the SE pins of the scan flops after reading the SDC, as the read-back does.

``grade.tcl`` applies the 15-year grade, whose settings the Gerfalcon-SF specification lists in section Grade. If you build your own chip constraints, source it once in every mode after your clocks and after the Liberty files are read, because it derates the ``fakeram7_64x256`` cells by name. Its derates act on the whole design in the session and its transition limits on the current design. It also defines ``::clock_trunk_layers``, which only the block's own flow reads.

What stays open
---------------

The block is not signed off. Both sign-off runs of R-1 are OPEN, and ``signoff run --release`` fails on each level (S-S11, S-T12). The open items stand in the project's pending list. The main ones are below.

.. list-table::
   :header-rows: 1

   * - Item
     - Last measured
     - Release 1.0
   * - setup at SS
     - slice -63.8 ps (S-S1), top -64.6 ps (S-T1)
     - met: slice +0.9 ps (S-S10), top +8.4 ps (S-T11); flat -3.3 ps (O-6)
   * - hold
     - slice -7.4 ps (S-S1), top -5.3 ps (S-T1)
     - met: slice +8.1 ps, top +10.3 ps (S-S10, S-T11); flat +3.4 ps at FF (O-6)
   * - router markers and shorts
     - slice 542 markers and 69 shorts (S-S1), top 3 shorts into slices (S-T1)
     - none at either level (S-S10, S-T11)
   * - deck markers in rules that stock blocks keep
     - slice 92 (S-S1), top 466 (S-T1)
     - none at either level (S-S10, S-T11)
   * - static drop at the top
     - 37.1% on ``VDD`` (S-T1), against 1.6%
     - 1.32% (9.25 mV at 214.4 mW) (S-T11), within 1.6%
   * - clock slew
     - slice 73.5 ps and top 66.1 ps at SS (O-2), against 60 ps
     - slice 61.3 ps on one stray leaf's buffer; top 53.6 ps, within 60 ps (O-6)
   * - data transition
     - slice 507 and top 338 pins over 120 ps (S-S1, S-T1)
     - one pin at each level, 120.6 ps at SS (S-S10, S-T11)
   * - clock trunk below its layers
     - slice 179.56 um, top 198.82 um (O-5)
     - slice 184.97 um on 18 nets, top 245.74 um on 12 nets (O-6)
   * - flat skew at SS
     - 62.7 ps (O-2)
     - 99.5 ps against 100 ps (O-6)

Beyond these:

- The kit ships ``fakeram7_64x256`` as LEF and a typical Liberty only. Its cell is empty in both GDS files, and you must merge the real memory's layout in its place. Timing through the macros rests on the typical view under a wider derate, so it is an estimate at SS and FF.
- The top of runs F-T1 and S-T1 was laid out on the slice's global-route abstract, not its final one, which caused the 3 shorts above. F-T3, F-T5, F-T6 and F-T7 are laid out on the final abstract, and their databases hold it too, so sign-off's macro check passes (S-T8, S-T10, S-T11).
- No abstract or timing model of ``sf_top`` itself is produced. You take the block from ``sf_top.gds`` and time it from ``sf_top.v``, ``sf_top.spef`` and the slice's models.
- The constraints need ``/opt/signoff/sdc.tcl``, as described above.
- The stages of F-S1 and F-T1 were partly run by hand. F-S2 and F-T3 were built by ``make``, with the departures listed in the third pass's record, and F-S3 and F-T5 by ``make`` targets at commit e9e7cf9, as the fourth pass's record lists.
- F-S5 and F-T6 were built by ``make`` targets, as the fifth pass's record lists. F-S6 and F-T7 were built by one ``make signoff`` on a clean checkout (R-1). Their grid adds the M2 end caps of the rail via stacks before routing, and both the router's check and the deck pass.
- Both data transitions left open are taken under the limit by a swap of their drivers to SLVT after the ECO, from commit 3cab0ef on, which was tried on copies of R-1's layouts only (X-S21). A later build changes the views you receive.
