Eighth pass: setup repair on the ECO's own route, and the boundary margins in a whole run
=======================================================================================

This record covers the runs after the seventh pass (``seventh_pass.rst``). The machine that held the seventh pass's build folders was replaced before this pass, so the results still running at its end are lost: the ``signoff run --release`` of run R-3 and the own checks of run R-5 (flat timing with the boundary margins) have no record, and no figure of theirs is used here. Figures are at SS with the grade's derates for setup and at FF for hold.

What changed
------------

- Commit 61175d8: the ECO's rounds on its own global route repair setup at the slow corner, then hold at the fast and typical corners, then transitions and capacitance, each with the ECO's margins, and route the changed nets incrementally. Rounds repeat, up to four, until one changes nothing. Before, a round repaired transitions only, and no setup repair ran after it: that step took the slice's setup from +10.2 to -105.2 ps in R-5 and to -27.5 ps in R-3.
- Commit f115be6: the top's clock balance orders its register taps by name. It sorted the instance handles, whose text carries the object's memory address, so the order in which the taps were matched, and the names and database order of the buffers that matching adds, could change from run to run. The top's tree came out different between R-2 and R-3 on byte-identical slice views at 6 threads (``seventh_pass.rst``). The code was read for other sources of this (the tree builder's order over the nets given with ``-clk_nets`` is the other candidate, which the project cannot change), and the logs of R-2 and R-3 that would confirm it were lost with the machine. No two top runs at one thread count have been compared since.
- Commit 9dc3405 brings back the three changes that commit 558f734 had taken out: the stray-leaf move of the clock repair, the flow's input margins of the slice (20 ps on every input, 40 ps on ``res_ready``), and the early derate of 0.91 on the slices' arcs in the top's flow.

Runs
----

Two clean-checkout runs went side by side, each ``make signoff`` on a clean clone with ``build`` linked to an empty folder, from 20:17:

- R-6, commit 9dc3405 (all three changes), ``NUM_CORES=8``
- R-7, commit f115be6 (the ECO change and the tap order, without the margins and the stray-leaf move), ``NUM_CORES=6``, as a fallback in case the margins cost the slice its setup again

A first start at 20:04, on the same changes without the tap order, was stopped after 13 minutes, in synthesis, to take it in. Up to the ECO both slices came out as the seventh pass's did at the same thread count: R-6 repeats R-5's figures and R-7 repeats R-3's at every stage (placement -156.8 and -31.7 ps, global route +42.7 and +8.9 ps).

The slice's ECO
~~~~~~~~~~~~~~~

The ECO's lines at SS, from ``logs/asap7/sf_slice/base/5_4_eco.log``::

   R-6  ECO after repair at slow: setup WNS 10.2 ps                       (on the first route's extraction)
        ECO on the new global route at slow: setup WNS -69.5 ps, TNS -1178.6 ps
        ECO: repair round 1 on the new global route: 223 cells added      setup WNS -53.3 ps, TNS -78.5 ps
        ECO: repair round 2 on the new global route: 25 cells added       setup WNS 4.1 ps
        ECO: repair round 3 on the new global route: 3 cells added        setup WNS 10.5 ps
        ECO: repair round 4 on the new global route changed nothing
        ECO after at slow: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 22.5 ps  (extracted)
        ECO: 0 markers left, 64.35 minutes
        Swap: 0 cells swapped to SLVT; 16 drivers of slow transitions swapped to SLVT
   R-7  ECO on the new global route at slow: setup WNS -9.2 ps, TNS -40.6 ps
        ECO: repair rounds 1 to 3: 127, 14 and 1 cells added               setup WNS 10.0, 12.2, 12.2 ps
        ECO after at slow: setup WNS -6.3 ps, TNS -6.3 ps                  (extracted)
        ECO: 0 markers left, 82.48 minutes
        Swap pass 1: 2 cells swapped, setup WNS 7.5 ps

The first line on the new global route shows that the loss comes with the new route itself, before any repair (-69.5 ps in R-6 against +10.2 ps on the first route's extraction), and the rounds then take it back on that route's estimate. The detailed route after the rounds moved setup by -3.4 ps in R-6 and -18.5 ps in R-7, which the swap covered in R-7. The ECO now takes 64 and 82 minutes, against 26 to 30 minutes with transition repair alone in R-3 and R-5.

The slices against R-3 and R-5 (flow's final report, SS setup and FF hold)::

   run           setup      hold     worst clock slew   cells    area
   R-3 (F-S7)    +8.1 ps    +8.0 ps  61.3 ps in O-8     23,851   3,135.5 um2
   R-5 (F-S8)   -40.0 ps    +3.9 ps  50.8 ps            24,026   3,165.1 um2
   R-6 (F-S9)    +7.1 ps    +3.3 ps  52.3 ps            24,049   3,169.7 um2
   R-7 (F-S10)   +7.5 ps    +6.6 ps  61.1 ps, 1 over    23,861   3,136.8 um2

R-6's clock tree stage read the stray leaf at 42.0 ps at its input (0.60 of the way to its feed), as R-5's did. ``signoff run signoff/sf_slice.toml --only timing,electrical -j 2`` on R-6's slice, with an ``--out`` of its own (S-S16, 8 minutes 19 seconds)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=1.111 setup_slack_ns=0.007082 hold_slack_ns=0.008274 timed_endpoints=9304
   SIGNOFF PARTIAL sf_slice (not signed off): 8 passed

So the slice that failed sign-off at -40.0 ps in R-5 meets setup (+7.1 ps) and hold (+8.3 ps) with the margins on. This is a partial run and signs nothing off. ``runs/sf_slice_route_r6.png`` is R-6's routed slice, drawn by ``flow/layout_image.py`` in the final stage.

The top
~~~~~~~

Both tops were built on their own slice's final views. Their clock tree stages read the same arrival at the slice pins, 317.7 ps in the flow's placement estimate, so the new slice views do not move the top's trunk::

   R-6  Top clock: 8 tap buffers, 7 delay buffers, registers at 591.9 ps against 596.5 ps (slice pins 317.7 ps plus 278.8 ps)
   R-7  Top clock: 7 tap buffers, 7 delay buffers, registers at 601.9 ps against 592.4 ps (slice pins 317.7 ps plus 274.7 ps)

The clock tree log also prints the order in which the tree builder took the nets given with ``-clk_nets``: ``cfg_clk``, then taps 0, 3, 7, 6, 5, 4, 2 and 1 in R-6. That is not the order of the list, which is sorted by name, so the builder keeps an order of its own. Its source is not installed here and was not read. If that order follows memory addresses, it can still make the top differ from run to run at one thread count. The project cannot change it from its scripts. Whether the top now repeats has not been tested, since that needs two top runs of one commit at one thread count.

At global route both tops read large hold misses at FF, which the ECO repairs, and no overflow::

   R-6 (G-T8)  Setup at slow: WNS 58.2 ps    Hold at fast: WNS -20.8 ps, TNS -3408.1 ps
   R-7 (G-T9)  Setup at slow: WNS 50.4 ps    Hold at fast: WNS -22.1 ps, TNS -3333.3 ps

R-3's top read -13.9 ps of hold at the same stage. R-7 has no early derate on the slices' arcs, so the derate is not what makes the difference. Its cause was not read.

R-6's top routed with no marker in 1 hour 12 minutes at 8 threads (D-T8): setup +67.6 ps and hold -14.7 ps (TNS -6,705.1 ps) at FF in the flow's report before the ECO, worst clock slew 22.6 ps. Its ECO started at 00:44. Its lines at SS (and FF for hold), from ``logs/asap7/sf_top/base/5_4_eco.log``::

   ECO before at fast: setup WNS 225.2 ps, TNS 0.0 ps, hold WNS -8.5 ps, TNS -67.9 ps      (extracted)
   ECO after hold repair at fast: hold WNS 10.0 ps; at slow: setup WNS 11.4 ps
   ECO on the new global route at slow: setup WNS -13.3 ps, TNS -93.5 ps
   ECO: repair round 1 on the new global route: 15 cells added                          setup WNS 12.4 ps
   ECO: repair round 2 on the new global route changed nothing

So on the extracted route the top's hold miss before the ECO was -8.5 ps, not the -14.7 to -20.8 ps of the flow's earlier estimates, and the rounds took the new route's setup loss back in one round. The ECO's detailed route was in its first optimization passes at 01:20, when this record was closed, and the stop ends it.

Own checks of R-6's slice (X-S25)
---------------------------------

R-6's slice was checked with the project's own clock slew and trunk layer checks, run by hand in a folder of their own (``make CHECK_DIR=... CHECK_RESULTS=<R-6's results> CHECK_THREADS=1`` with the slice's log targets), while the top was still being built::

   sf_slice-func-slow   FIGURE clock_slew_ps sf_slice func slow 52.3   PASS: all 2498 clock pins within 60.0 ps
   sf_slice-func-fast   FIGURE clock_slew_ps sf_slice func fast 46.7   PASS
   sf_slice-func-typ    FIGURE clock_slew_ps sf_slice func typ 47.7    PASS
   (shift reads the same at each corner)
   sf_slice             FAIL: 15 trunk nets leave M5-M6, 172.51 um of wire below it outside stubs

So the stray-leaf move takes the slice's clock slew miss away in a routed layout (61.3 ps in R-3, 52.3 ps here). The trunk layers still fail (184.97 um on 18 nets in R-3). The flat checks need the top, and did not run.

What was not done
-----------------

Neither run reached sign-off of its top in this pass: the top's detailed route took over an hour at 8 threads, and the pass ended while R-6's top was in its ECO and R-7's top in its detailed route. So no whole sign-off has run on the head's flow, R-3 stays the latest clean-checkout run with SIGNOFF PASS at both levels, and the flat checks (timing, skew and insertion) have not read a layout with the margins. ``make views``, ``signoff run --release`` and the bad-input runs were not run in this pass.

What the next pass needs
------------------------

- A whole ``make signoff`` on the head's flow, which takes over five hours at 8 threads with the longer ECO, so it must start early in a pass.
- The flat skew (110.3 ps in R-3), from an early SRAM clock pin in a slice to a late crossbar register at the top. The slice aims each SRAM's clock up to 50 ps from its flops' mean to balance read and input slack, and the top's latest register leaf stood 77 ps after the top's mean in R-3. Either end can take the 10 ps.
- The cause of the top's larger hold misses at global route.
