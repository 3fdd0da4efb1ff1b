Thirteenth pass: read data across a clk reset, transitions after the ECO, and clock gates in the trunk
=====================================================================================================

This record covers the runs after the twelfth pass (``twelfth_pass.rst``). The machine had been replaced, so no earlier build folder was left, and every layout figure below comes from run R-11 or from checks read on R-11's databases.

Register read data across a clk reset
-------------------------------------

A read that overlaps a ``rst_n`` reset could have ``cfg_rdata`` load ``port_rdata`` in the ``cfg_clk`` cycle in which the register file rewrote it. The reset cleared ``port_ack`` while ``port_request`` was still high, so an acknowledge that had crossed before the reset was followed by a second access after it, at a time set by the reset's length. ``sf_regfile`` now keeps a flag of the answered request, cleared only when the synchronized request falls, and does no access while it is set. A request held across the reset is then acknowledged again without a second access, ``port_rdata`` stays as the ``cfg_clk`` side may already be taking it, and a write done before the reset is lost with the other register values, as the interface allows. The held access is loaded on the ``cfg_clk`` side only while ``port_request`` is low, and the register file copies it two ``clk`` cycles after the synchronized request rises, so it needed no change.

The check lives in ``tb/checks/sf_port_crossing_check.sv``, bound into ``sf_cfg_port`` and ``sf_regfile`` by the project's own bench build only, since sign-off's bench may not reach inside the design (a first version that did failed sign-off's design check and its mutant build). At every ``cfg_clk`` edge at which ``cfg_rdata`` loads, ``port_rdata`` must not have changed since the edge before, and at every ``clk`` edge at which the register file copies the held access, that access must not have changed since the edge before. The bench test ``cfgreset`` reads ENABLE (0x0F) over ``rst_n`` of every length from 4 to 24 cycles, started at each ``clk`` edge from two before to six after the access, twice each at random ``cfg_clk`` phases::

   RTL                     cfgreset                                      reset            other 10 tests
   before (655c0fc)        FAIL, 70 of 378 reads                         FAIL, 16 errors  pass
   after (7282b81)         PASS, 378 reads, 162 answered by an           PASS             pass
                           acknowledge from before the reset

   before: cfg_rdata loaded port_rdata at 4570.728 ns, 9.517 ns after it changed from 0000000f to 000000ff,
           within the cfg_clk cycle from 4560.728 ns

The failing cases are resets that start three to six edges after the access and end 9 to 17 cycles after it. The held-access check never fails on either RTL. It was seen to fail once on a copy of ``sf_regfile`` without its request synchronizer (``registers``, ``cfgreset`` and ``random`` failed). After the change ``make bench`` passes all 12 tests, ``make sim-reset4`` passes, and ``signoff run signoff/sf_top.toml --only lock,design,bench,coverage,mutants`` passes with three survivors in other modules. The crossing reason in ``signoff/sf_top.toml`` (access and read data held stable while the handshake crosses) is now true of the RTL.

Clock gates in the trunk rule (X-S35)
-------------------------------------

The trunk rule (``clock_trunk_nets`` in ``scripts/check_common.tcl``) now counts a clock gate's output net as trunk whenever it drives no register or macro clock pin, as it counts a buffer's. The layer check, the trunk route stage and the ECO's wire keeping all read the rule from there. In R-11's slice it takes 67 of the 239 clock nets, where the old rule took 48. The 19 new nets are the outputs of the PUB slot gates and their copies, the result queue's entry gates, and the input and compare stage gates. The trunk route stage routed all 67 with no marker in 3.6 minutes at 14 threads. X-S35 ran the layer check on the stage's ``5_1_grt_trunk.odb`` (1 thread, scripts of 06ab141)::

   Clock layers: 67 trunk nets of 239 clock nets
   Clock layers: trunk length by layer M2 22.5 um, M3 27.3 um, M4 34.7 um, M5 578.6 um, M6 1244.5 um
   FAIL: 3 trunk nets leave M5-M6, 9.41 um of wire below it outside stubs

The three nets are the same leaf-buffer nets as in X-S31 (``clknet_leaf_0_clk``, ``clknet_leaf_2_clk`` and ``clknet_leaf_3_clk``), and every gate output net keeps its low wire within the pin-access stubs (the gates drive a buffer a few microns away). The stage now hands a trunk net that it cannot route clean back to the main route with its global route, instead of stopping the run, and says so in its log. That branch did not run here.

Transitions after the ECO's last route
--------------------------------------

The ECO repairs transitions on its global route's estimate, and its detailed route can lay a net longer or lower than its guides (X-S34: 92.6 um mostly on M2 and M3 for a 79.7 um pin span, loads at 137.2 and 128.9 ps with SLVT drivers). ``flow/slew_repair.tcl`` now runs after the threshold voltage swap, in a session of its own. It lists the data pins over 114 ps at SS on the ECO's extraction. Where there are none it leaves the layout as it is. Otherwise it holds every other signal net with dont_touch, repairs the listed nets with ``repair_design``, legalizes the new cells with the rest locked, removes the wires of every net whose pins or cells changed, gives only those nets guides from a fresh global route, and routes them beside the fixed wires (10 passes at most). It then extracts the result, and writes ``5_route.odb`` only where no marker, no unrouted net and no pin over 120 ps is left, and setup and hold are no worse than before or at least 0.

The script could not be tried on the project's layouts before R-11, since none was left on the machine. It ran on the platform's small example design, routed by the platform flow at 2 threads, with the limit lowered to 110 ps (X-P1): it listed the pins over 104.5 ps, repaired 2 nets with 4 buffers and one resize, legalized them, and routed the 6 changed nets, which ended at 8 markers (spacing on M1 against a clock net's fixed wire, and on M2 between two new nets). The guard then kept the routed layout. At lower limits ``repair_design`` added 88 buffers to 14 nets and legalization failed (limit 70 ps), and with 444 pins listed the repair crashed (limit 20 ps). In the flow the ECO calls the script under ``catch``, so a crash leaves the layout as routed and the ECO's log says so. Whether the repair routes clean on a real slice is shown only by R-11's slice (X-S36 below).

Floorplan and scan check at the top
-----------------------------------

``scripts/check_floorplan.tcl`` followed each chain only through buffers, so at the top, where the stitch puts an ``AND2x2`` with ``scan_en`` before the port buffer of chains 16 to 18, the trace stopped and those chains failed on any top. The trace now passes an ``AND2`` whose other input comes from ``scan_en`` through buffers, and the script ends on a PASS or FAIL line. ``check-floorplan`` runs it on both placed levels as an own check in ``make signoff``, and its bad input swaps two links of the top's chain 16 (``scripts/bad/swapped_scan_links.tcl`` now takes the chain from ``BAD_CHAIN``). The first version of the new trace had a bracket out of place and stopped with a Tcl error on the first ``AND2`` load of a chain link, which CI found on 7282b81 (step slice-floorplan-check); with 06ab141 the check passes on CI's placed slice and on R-11's.

R-11: make signoff from an empty folder on 7282b81
--------------------------------------------------

R-11 is ``make signoff NUM_CORES=14`` on a clean clone of 7282b81 with ``build`` linked to an empty folder, started at 20:12. Its tree was brought forward at 20:38 to 06ab141, which changes only the floorplan check and two documents and no input of any flow stage. The run failed, and none of its sign-off runs counts:

- The slice's trunk route stage routed 67 trunk nets with no marker (X-S35). The detailed route ended with no marker in 30.1 minutes.
- The recipe's ``$(MAKE) -j 2 slice-abstract top-synth``, which let the top's synthesis run beside the slice, passed ``-j 2`` on to the platform's make. That make then ran ``do-5_route`` beside ``do-5_3_fillcell``, and the copy of ``5_3_fillcell.odb`` ran before the file existed. The slice's route stage failed at 21:21, after its detailed route.
- The recipe went on and started the slice's sign-off with no slice layout. It was stopped by hand at 21:25, before it had recorded anything. ``flow-all`` routed the slice again, with the same result (no marker, 27.7 minutes).
- The ECO then stopped at its first extraction (``STA-0276 path instance ... 5_4_eco_before.spef not found``). ``eco.tcl`` sources ``scripts/check_common.tcl`` after ``flow/eco_common.tcl``, and the check's ``read_parasitics``, which takes a SPEF and an instance path, replaced the ECO's own, which takes a database and a SPEF.
- The make command then signed off a top that did not exist and ran the own checks and bad inputs on missing layouts. It exited 2 at 22:07. The top's sign-off wrote six bench figures into the clone's ``runs/signoff.csv``, which were discarded. Of the own checks, ``check-floorplan`` passed on the placed slice, ``sim-reset4`` passed, and its bad input (the unreset result-queue flag) was caught. Every other check and bad input had no layout to read.

Commits 52d975b (the recipe waits for the slice's stages without ``-j``, and starts the slice's sign-off only once they have succeeded) and ddaab7a (the ECO's extraction procedure is named ``read_extracted``) mend the two faults. The flow's inputs up to the slice's detailed route are the same in ddaab7a as in 7282b81, so the runs below continued in R-11's folder from its routed slice, with the tree brought forward to ddaab7a.

The slice's ECO from R-11's route (X-S36)
-----------------------------------------

``make flow-all NUM_CORES=14`` on the tree of ddaab7a in R-11's folder redid only the slice's ECO, from 22:25. Its repairs took setup at SS from -14.8 ps (extracted route) to +10.2 ps, and on its new global route from -57.1 ps to +6.7 ps after two rounds (hold at FF +10.1 ps). It kept the wires of all 67 trunk nets. Its full detailed route went from 26,013 markers to 3 and stayed at 3 from about its 15th pass. It was in its 49th pass at 01:15, when this pass had to hand in, so the threshold voltage swap, the transition repair, the final stage and the slice's sign-off did not run. A top placed on the slice's global-route views, for the top's floorplan check, was started in a copy of the folder and stopped at once: the copy's stamp hashes had new dates, so make began to rebuild the slice.

Left open
---------

- No whole run carries the register port change, the transition repair and the new trunk rule together. make signoff on a clean checkout needs about five hours at 14 threads.
- The transition repair after the ECO has not run on a project layout, so the X-S34 class (137.2 and 128.9 ps) stays open.
- The top's floorplan check has not run on a placed top, and its bad input has not run.
- The trunk layers with the new rule were measured only at the slice's trunk route stage (9.41 um on 3 nets); the top with the new rule was not measured.
- The slice ECO's detailed route stood at 3 markers for more than 30 passes (X-S36), as X-S32's stood at 2 for 14.
