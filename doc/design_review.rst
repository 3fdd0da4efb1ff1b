Gerfalcon-SF design review
==========================

The plan was reviewed against the requirements before any RTL was written, and its revision again, by working concrete cases through it and recomputing its budgets (rows R1 to R14, then S1 to S3). Each row gives the failing case, its severity, the fix, and the test or run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 9 38 30 26 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - critical
     - Cores 0 and 1 update one set of a slice in consecutive cycles. The second lookup prepares its forward selects before the first lookup's PUB entry exists, so its merged word lacks core 0's new entry and its write erases it. A later READ_UNIQUE of the line sends no snoop to core 0.
     - The selects prepared in the read cycle also compare against the lookup one cycle ahead and pick the slot that its entry takes at that edge.
     - Pipeline model, started from this case. Directed test of same-set lookups in consecutive cycles, in one macro and in different macros.
     - fixed in the plan
   * - R2
     - high
     - Core 0 fills way 3 with line L2 while it still holds dirty L1 there, so core 1's READ_UNIQUE of L1 sends no snoop. An EVICT of L1 that arrives after the fill would clear L2's entry.
     - A core names a way in a fill only after it has sent the EVICT of that way's previous line (interface rule 2). EVICT clears only on a tag match or a parity failure.
     - Message model with the eviction window. Directed test of EVICT with a non-matching tag.
     - fixed in the plan
   * - R3
     - medium
     - One core sends six requests back to back to six slices. It issues once every two cycles, so its fifth result takes 9 cycles on an otherwise idle filter.
     - None needed. The 8-cycle limit holds without contention, which the specification defines, and the specification states the per-core issue rate.
     - Latency run over every core, slice and opcode. One-core burst run that reports its latencies.
     - fixed in the specification
   * - R4
     - low
     - With a PUB depth of 2, updates to four different sets of one slice in consecutive cycles stall, so stalls depend on the depth for more than same-set traffic.
     - None needed. The specification states when the input stalls, and that one request every two cycles never stalls at any depth from 2 to 8.
     - Burst run that counts stall cycles at the chosen depth. Workload run without a stall.
     - fixed in the specification
   * - R5
     - high
     - A gate-level run starts from all ones with ``res_ready`` low. The result queue's clock gate never opens during reset, so its valid bits stay set and a phantom result appears. Skid-buffer valid bits, the registered ``req_ready`` and the PUB valid bits fail the same way.
     - The registered reset is ORed into every clock gate's enable.
     - Gate-level simulation from random and all-ones starts. Four-state reset simulation. Reset test with ``res_ready`` low.
     - fixed in the plan
   * - R6
     - medium-high
     - A request offered just after ``rst_n`` rises enters its queue and waits about 65 cycles for the slice's clear, with no sign of it at the port.
     - Each slice raises ``stat_ready`` after its clear, and every ``req_ready`` stays low until all eight have.
     - Test of an access in the first cycle after reset, checking ``req_ready`` and the reset-to-ready time.
     - fixed in the plan
   * - R7
     - medium-high
     - A stuck macro returns an all-zero or all-ones word. With even parity both pass, so cores drop out of presence and no error is logged.
     - Odd parity. The clear writes 0x8000 into every entry.
     - Parity-inject test. Test that an all-zero entry reads as a parity failure.
     - fixed in the plan
   * - R8
     - medium
     - Shift constraints that hold ``scan_en`` at 1 stop the timer's clocks at the ICGs, so the flow never repairs hold on chain links into gated registers.
     - The flow's constraints leave ``scan_en`` free. The sign-off modes set it by case analysis.
     - Sign-off in ``shift`` at both levels. Scan shift simulation through every chain.
     - fixed in the plan
   * - R9
     - high
     - RVT clock buffers at SS give about 340 ps of top trunk and 300 ps in the slice, about 640 ps against 595 ps. An ICGx1 reaches the 60 ps transition at about 4 fF.
     - LVT clock buffers, with 280 ps at the top and 280 ps in the slice. Each gate is sized or buffered for 60 ps.
     - Insertion, skew and clock slew scripts on the routed design, flat, at every corner.
     - fixed in the plan
   * - R10
     - high
     - A second crossbar stage placed ahead of the arbiter makes each core's request, grant and pop loop three cycles long, so eight cores give 2.67 requests per clock.
     - A second stage registers the grant and muxes the held head in the next cycle, so the loop stays at two cycles. LVT logic and M7 for the crossbar bus.
     - Placed timing of the crossbar path at SS. Workload run that prints ``requests_per_clock``.
     - fixed in the plan
   * - R11
     - medium
     - One feed point for each bump on a 50 um pitch reads about 2.7% at 1.6 W/mm2, so the top alone would take about 1.7%, more than its share.
     - Each feed is several points on the straps under a 16 um pad. The drop is split 0.4% in the slice and 1.6% at the top.
     - Static IR sign-off at both levels with the bump feed points.
     - fixed in the plan
   * - R12
     - medium
     - Two macros stacked at each end fix the slice at about 96 um tall. With about 1,600 um2 of cells, 54% gives 150 um of width, an aspect of 1.6, so 54% and two to one cannot both hold.
     - One row of four macros along the south edge, paired across two channels of at least 16 um, with a full-width strip above. The size follows from the first synthesis.
     - Utilization script at floorplan. Floorplan check in CI for utilization, keep-outs, pin sides and macro orientation.
     - fixed in the plan
   * - R13
     - low
     - A 25 um column and a 190 um slice do not fit a 210 um die, and the 496 result ports need buffers.
     - The die is the column, the slice width and a 5 um buffer strip wide, and eight slices, seven channels and two margins tall.
     - Top floorplan, and sign-off placement and electrical checks.
     - fixed in the plan
   * - R14
     - medium
     - The parity checker can be tested only by reaching inside the design, which the testbench may not do, and the automotive safety case needs it testable in the field.
     - An INJECT register makes the next update of a chosen slice carry inverted parity.
     - Directed test through the register port that injects, looks up, and checks presence, ``error``, the log and the counter.
     - fixed in the plan
   * - S1
     - high
     - Core 0 holds dirty L in way 2, sends EVICT L, and keeps answering snoops until its write-back is accepted 40 cycles later. The slice invalidates the entry at once. Core 1's READ_UNIQUE of L ten cycles later finds presence zero and takes stale data from memory.
     - A core sends EVICT only once it can no longer hit on the line and its dirty data is ordered ahead of later reads (interface rule 1). A snoop of a line whose write-back is in flight is held until memory accepts it. The fill rule stays (rule 2). All are in the message model.
     - Counterexample of the message model. Directed test of an EVICT followed by another core's READ_UNIQUE of the line.
     - fixed in the specification
   * - S2
     - high
     - Core 0's READ_UNIQUE sets its entry at lookup, long before its data arrives. Core 1's READ_UNIQUE a cycle later correctly snoops core 0, which has no copy of L yet and answers a miss. Both cores end up holding L unique.
     - The dispatch handles the results of one line in slice order and starts the next transaction of a line only after the previous requester has acknowledged its fill (interface rule 4). A core answers every other snoop from its current state (rule 3). The first fix, in which a core held a snoop to a line whose fill was outstanding, deadlocks in the message model and was dropped.
     - Message model with early snoops. Directed test of two READ_UNIQUE of one line in successive lookups.
     - fixed in the specification
   * - S3
     - high
     - The port budgets leave out about 560 ps of clock insertion. Counted from the ``clk`` port, a result register launches at about 560 ps, and 560 + 200 + 555 = 1,315 ps misses 1,078 ps. Request data reaching a queue register at about 100 ps, against a clock arriving at 560 ps, fails hold.
     - Port delays are referenced to the mean clock arrival at the port registers at each corner (``at_mean_arrival`` in sign-off, which adds the measured latency as a reference). The integration notes give that latency to chip integration as a clock-balancing requirement.
     - Sign-off timing of the port paths with the mean-arrival reference at both corners.
     - fixed in the specification
   * - P1
     - high
     - Placed slice, first trial. The forward selects of the read stage waited for the compare of the lookup ahead, because an EVICT that misses loads no buffer slot. The path from the select registers through the compare back to them missed by 155 ps at SS.
     - Every EVICT takes a buffer slot and a write cycle, and one that does not match writes its word back unchanged. The selects no longer depend on the compare.
     - Placed slice timing at SS. Testbench runs ``sameset`` and ``evict``.
     - fixed in the design
   * - P2
     - high
     - Placed slice, second trial. The new entry was put into the 256-bit merged word before the buffer slot, so the compare that decides an EVICT reached all 256 data inputs of every slot. The worst path missed by 266 ps.
     - A slot holds the merged word, the new entry, its position and an insert bit, and puts the entry in at its output, where the word has time to spare. Only the insert bit waits for the compare.
     - Placed slice timing at SS. Testbench runs ``sameset``, ``evict``, ``random`` and ``directed``.
     - fixed in the design
   * - P3
     - high
     - Placed top, first trial. The slice gated ``res_valid`` with the top's reset register, so a path ran from the west column through each slice to the east ports with 555 ps of output delay, and missed by 384 ps.
     - The result queue takes its reset from the top's reset register, one edge ahead of the rest of the slice, and ``res_valid`` comes straight from a flop. ``res_valid`` now falls at the second edge that samples ``rst_n`` low, which the interface states.
     - Placed top timing at SS. Testbench run ``reset``.
     - fixed in the design
   * - P4
     - medium
     - Placed top, first trial. The register file decoded the address held on the ``cfg_clk`` side directly, so the read multiplexer over the whole stack lay inside the 1 ns crossing bound, and missed by 410 ps.
     - The ``clk`` side copies the held access into its own registers when the synchronized request rises and does the access a cycle later. Only one register stage lies inside the bound.
     - Placed top timing at SS. Testbench runs ``registers`` and ``reset``.
     - fixed in the design
   * - P5
     - high
     - Slice global route, first trial. Every lookup merged all four 256-bit PUB words into its macro's word, so 1,024 PUB nets ran from the centre of the strip to both channels, and the merged words ran back. The only horizontal layer over the macro row is M6, and the router detoured nets round the row by up to 300 um. Setup at global route was -402 ps after 636 long-wire buffers.
     - The entries of each macro's read word are checked in its channel, and those of each PUB word beside the PUB. A macro's forward selects then pick the results of one PUB word, or its read select the read's. Each channel sends only the requester's read word to the PUB.
     - Slice global-route timing at SS. All testbench runs.
     - fixed in the design
   * - P6
     - medium
     - Top clock tree, first trial. With M7 as the top's highest layer, the global router gave M7 no capacity over the slices, and the net from the last trunk buffer into each slice's clock pin, a register clock pin in the slice's Liberty, was routed as a leaf on M2 to M5. The slice pins arrived at 323 ps against the 280 ps budget, and at up to 894 ps at global route.
     - The global router copies a macro's blockage on the layer below its highest layer onto that layer, and the slice's abstract blocks M6 over the whole slice, so M7 lost its tracks. An abstract without the M6 blockage would let the top's M6 straps run across the slices. Global routing therefore names M8 as its highest layer with all of M8's capacity taken away, which leaves M7 open over the slices, and detailed routing and the ECO get M2 to M7 back, so no wire reaches M8. Two roots stand at the column's west edge halfway up the stack, and the last buffer of each path sits on its slice's clock pin, so every longer trunk net stays on M6 and M7.
     - Top clock-tree and global-route reports. The project's clock trunk layer check.
     - fixed in the design
   * - P7
     - medium
     - Placed top, second trial. With ``scan_en`` free in the flow's constraints, the chain outputs of the slices were timed in one ``clk`` period from slice 7 to the south edge (-346 ps), and the top's own chains ended at a queue flop far from their pins (-194 ps).
     - The flow ANDs the top's own ``clk`` chain outputs with ``scan_en`` at their ports, as the RTL does for the slices' outputs, so every ``clk`` chain output is held at 0 outside shift. The flow's constraints give paths to ``scan_out`` the shift period, which sign-off's func mode holds at 0 by case analysis.
     - Top placement timing at SS. Sign-off's timing in both modes. The project's scan shift simulation.
     - fixed in the design
   * - P8
     - medium
     - Routed top, sign-off run S-T1. The register file's access enable was ANDed with the top's reset register, so a path ran from that register through 19 buffers and the read multiplexer into ``port_rdata`` and missed by 64.6 ps at SS.
     - The access enable no longer takes the reset. Every register that a write changes is reset with priority, so only ``port_rdata``, which has no reset, can now load during the first reset cycle, and the interface already lets a read that overlaps a reset return the value from before it.
     - Sign-off's timing of the routed top at SS. Testbench runs ``registers`` and ``reset``, and sign-off's equivalence check.
     - fixed in the design

Whether each covering test or run passes is shown in the testbench's report and the run records, not in this table.
