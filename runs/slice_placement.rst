Slice placement trials
======================

Five placement runs of ``sf_slice`` took the worst setup path at SS from -155 ps to -15 ps, inside the goal of 5% of the period (-55 ps). Each run went from synthesis through detailed placement with ``make slice-place`` at 4 threads, on the RTL of that moment, and each was stopped at placement to read the paths. The picture of the last run is ``sf_slice_place.png``: the four macros stand in one row on the south edge, the lookups fill the two channels, and the strip above holds the rest.

P-S1: forward selects waited for the compare
--------------------------------------------

The first netlist had 16,055 cells, 11,773 of them without buffers, at 56.6% utilization. The placement report read::

   Setup at slow: WNS -155.0 ps, TNS -5574.5 ps
       -155.0 ps  u_compare_stage.stage_forward_read[1]$_DFF_P_/QN -> u_compare_stage.stage_forward[15]$_DFF_P_/D

The read stage's forward selects also match the lookup one cycle ahead (case R1 of the design review). An EVICT that does not match loaded no buffer slot, so the selects waited for that lookup's compare. Every EVICT now takes a slot and writes its word back unchanged when its entry does not match (case P1).

P-S2 and P-S3: the compare reached every slot's word
----------------------------------------------------

With the selects free, the worst path moved to the buffer's data inputs::

   Setup at slow: WNS -214.0 ps, TNS -185037.6 ps
       -214.0 ps  u_sram_1.u_macro/rd_out[117] -> u_pub.g_slot[2].slot_word[46]$_DFF_P_/D

The new entry was put into the 256-bit word before the slot, under a select that included the EVICT's compare, so all 256 bits of every slot waited for it. Moving the compare into the 16-bit entry alone (P-S3) made it worse, -265.8 ps, because the new entry then drove 64 loads after the compare. A slot now holds the merged word, the new entry, its position and an insert bit, and puts the entry in at its output, where the word arrives early (case P2).

P-S4: RVT cells on the compare path
-----------------------------------

The slot insert cut TNS to -7.3 ns::

   Setup at slow: WNS -178.6 ps, TNS -7314.1 ps
       -178.6 ps  u_pub.g_slot[3].slot_insert$_DFF_P_/QN -> u_status.extra_seen$_SDFF_PN0_/D

Most gates and buffers on that path were RVT cells (``BUFx6f_ASAP7_75t_R``, ``OR5x2_ASAP7_75t_R`` at 97 ps), which repair had chosen with both flavours offered. The plan's budget closes the compare cycle only in LVT, so the flow now bars every RVT cell from synthesis and repair. The RVT library stays loaded, because the port driver of the specification is an RVT buffer.

P-S5: result at depth 4
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P-S1
     - P-S5
   * - Cells (without buffers)
     - 16,055 (11,773)
     - 18,628 (14,110)
   * - Cell area (um2)
     - 2,234.6
     - 2,563.6
   * - Utilization at floorplan
     - not recorded
     - 53.8%
   * - WNS / TNS at SS (ps)
     - -155.0 / -5,574.5
     - -15.1 / -78.2
   * - Hold WNS at FF (ps)
     - 2.1
     - 0.9

The core is 177.3 by 88.8 um with 22.2 um channels. The worst paths run from macro 3's read data through the tag compare and the presence tree into the result queue: 253 ps of derated macro read, 159 ps of wire from the channel to the strip, 150 ps of compare and 330 ps of presence and result multiplexing. The scan chains hold 868 and 869 flip-flops.

Size and pending-update buffer depth (S-D)
------------------------------------------

At the planned depth of 4 the slice came to 15,759 cells after synthesis and 18,628 after placement, against the plan's estimate of about 22,000. The specification allows depths from 2 to 8 and asks for the one nearest the estimate. Synthesis of scratch copies of the RTL at depths 6 and 8, with the slice's own flow settings, gave:

.. list-table::
   :header-rows: 1

   * - ``PUB_DEPTH``
     - Cells after synthesis
     - Cell area with macros (um2)
   * - 4
     - 15,759
     - 8,161
   * - 6
     - 19,505
     - 8,623
   * - 8
     - 27,338
     - 9,549

Depth 6 comes nearest, 2,500 cells under the estimate after synthesis, and depth 8 would be 5,300 over. Depth 6 was therefore placed (P-S6), on the RTL and flow of that moment:

::

   Cells 23408, without buffers 17718, taps 1604, fill 0
   Setup at slow: WNS -183.4 ps, TNS -6125.3 ps
       -183.4 ps  u_compare_stage.stage_forward_read[1]$_DFF_P_/QN -> u_result_queue.g_entry[1].entry_data[1]$_DFF_P_/D

The select of the read word now reached its 256 multiplexers of the compare cycle only after 577 ps of buffers and wire, because the six slots spread the merge logic over more of the strip. That misses the placement goal of -55 ps by 128 ps, where depth 4 met it with 15 ps to spare. The specification's size is an estimate and its setup target is binding, so the depth stays at 4, as planned. The slice is 6,200 cells (28%) under the estimate after synthesis and about 3,400 (15%) after placement, because the lookups and the result build came out smaller than the plan estimated. No function was cut or added for size.

P-S7: committed RTL
-------------------

Depth 4 placed again on the RTL of commit 629b0f7 read -51.8 ps (TNS -595.1 ps) with 18,477 cells, inside the goal but 37 ps worse than P-S5. The netlist is the same size, and the difference comes from the placement of the compare cycle between the channels and the strip, which the routed runs in the first-pass record show to be the slice's main problem.

Not checked in these runs
-------------------------

These runs had ideal clocks, no clock tree and no routing. The fakeram view is typical only, so every figure that includes the macros is an estimate. Hold at FF was not repaired here.
