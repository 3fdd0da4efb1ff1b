Gerfalcon-SF specification
==========================

Gerfalcon-SF is the snoop filter of an eight-core cluster. For every line of every core's private cache (256 KB, 8 ways, 64-byte lines, 512 sets) it keeps a 16-bit entry, so it can tell the snoop dispatch which cores may hold a line. The filter is built in ASAP7 at 900 MHz under a 15-year automotive grade, as eight copies of one hardened slice (``sf_slice``) under a top level (``sf_top``). This document is the plan that the RTL, the constraints and the flow follow. What you see at the ports and registers is fixed in the Gerfalcon-SF interface, which you should read for every bit-level detail.

Function
--------

Each core sends one request for every fill, eviction or coherent access of its cache. The filter looks up the line's set, reports every other core whose entries may hold the line, names the snoop to send them, and then updates the requester's entry in the way that the request names. The request, result and entry formats, the partial tag fold and the opcode table are given in the Gerfalcon-SF interface, sections Request format, Result format, Entries and Opcodes.

.. list-table:: Formats
   :header-rows: 1

   * - Word
     - Bits
     - Fields
   * - request
     - 48
     - line address (42), opcode (3), way (3)
   * - result
     - 60
     - line address (42), requester (3), opcode (3), presence (8), snoop (3), error (1)
   * - entry
     - 16
     - parity (1), valid (1), partial tag (14)

The filter holds 8 cores x 512 sets x 8 ways = 32,768 entries, which is 524,288 bits. That is exactly 32 macros of 64 words by 256 bits, four in each slice.

The partial tag folds the 33-bit tag into 14 bits by XOR. A core that does not hold a line matches it by alias only when one of its eight entries in the set carries the same 14 bits. For unrelated tags that chance is about 8 / 2^14, or 0.05% per core and lookup, so aliases cost few extra snoops. The cores answer an alias snoop as a miss.

Parity is odd, so a stuck macro output of all zeros or all ones is reported as a parity failure instead of an empty way. A core with a failing entry in the set is reported as present and the result carries ``error``, so a parity failure can add a core to presence but never remove one.

The filter never clears another core's entry, because a partial-tag match can be an alias. It clears only the requester's own entry, and only on an EVICT that matches or finds a parity failure. This keeps presence safe only if the cores and the snoop dispatch keep the rules in the Gerfalcon-SF interface, section Rules for the cores and the snoop dispatch. The message model in the models document checks those rules. The second review of this plan added two of them:

- A core sends EVICT only once it can no longer hit on the line and its dirty data is ordered ahead of later reads. Otherwise the filter reports the line absent while the core still owns it (case S1 of the Gerfalcon-SF design review).
- The dispatch handles the results of one line in slice order and starts the next transaction of a line only after the previous requester has acknowledged its fill. Otherwise a snoop that overtakes the fill data is answered as a miss and two cores end up owning the line (case S2). Holding such a snoop in the core instead deadlocks in the message model.

The register file holds the slice enables, the parity-inject control, one parity error log and one saturating extra-snoop counter for each slice. The register map is in the Gerfalcon-SF interface, section Register port.

Units
-----

.. list-table:: Units of the top level
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``sf_req_queue``
     - 8
     - four-entry request queue of one core, one write per cycle, head offered to the crossbar
   * - ``sf_crossbar`` with ``sf_arbiter``
     - 1 crossbar, 8 arbiters
     - round-robin grant for each slice, granted request registered beside its slice
   * - ``sf_regfile``
     - 1
     - registers on ``clk``, ``ctl_`` outputs to the slices, ``stat_`` inputs from them
   * - ``sf_cfg_port``
     - 1
     - four-phase register handshake on ``cfg_clk``, synchronized into ``clk`` and back
   * - ``sf_reset``
     - 1
     - registered ``rst_n`` for the top and the slices, with a copy for the register file, ``req_ready`` held low until every slice is cleared

.. list-table:: Units of a slice
   :header-rows: 1

   * - Unit
     - Function
   * - ``sf_slice_input``
     - two-entry skid buffer, registered ``req_ready``, set index and partial tag
   * - ``sf_sram_64x256`` x4
     - the entry array, one macro for each pair of cores
   * - ``sf_entry_check`` x8
     - 16 tag compares and 16 parity checks of one word, four at the macros' pins and one beside each PUB slot
   * - ``sf_lookup`` x8
     - per-core presence, extra snoop, parity failure and requester hit from the checks of one word, for each macro's read and for its forwarded PUB word
   * - ``sf_result``
     - per-core OR of the matches, opcode decode, result build
   * - ``sf_pub``
     - pending-update buffer (PUB) of ``PUB_DEPTH`` updates in order, each with set, core, way, new entry and merged macro word
   * - ``sf_port_control``
     - chooses a macro read or a PUB write for each cycle and stalls the input
   * - ``sf_result_queue``
     - at least two entries, registered outputs, room for every lookup in flight
   * - ``sf_clear``
     - writes 0x8000 into every entry after reset, then raises ``stat_ready``
   * - ``sf_status``
     - parity error log and extra-snoop counter of the slice

The slice's own ports are listed below. The top's ports are in the Gerfalcon-SF interface, section Ports.

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - as at the top. ``stat_ready`` changes to 1 just after edge 64, where edge 0 is the first rising edge at which ``rst_n`` is sampled 1.
   * - ``req_valid``, ``req_ready``, ``req_core``, ``req_data``
     - 1, 1, 3, 48
     - in, out, in, in
     - valid/ready, with ``req_core`` the requester. Offer requests only once ``stat_ready`` is 1, with ``line_addr[2:0]`` equal to the slice's number. Without contention, a request's result is valid three edges after its handshake.
   * - ``res_valid``, ``res_ready``, ``res_data``
     - 1, 1, 60
     - out, in, out
     - valid/ready, as at the top.
   * - ``ctl_enable``
     - 1
     - in
     - a level, the slice's ENABLE bit.
   * - ``ctl_clear_log``, ``ctl_clear_count``, ``ctl_inject``
     - 1 each
     - in
     - one-cycle pulses. Each acts as one LOG clear, one COUNT clear or one INJECT arm. Pulses of different kinds come at least 10 cycles apart.
   * - ``stat_ready``
     - 1
     - out
     - 1 once the slice has cleared its entries
   * - ``stat_log``, ``stat_count``
     - 14, 16
     - out
     - LOG[13:0] and COUNT of the slice. They change one cycle after the result that they record becomes valid. A clear acts at the edge that samples its pulse.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - the slice's two scan chains

A lookup taken at the port four or more cycles after a ``ctl_`` pulse or change sees it.

Pipeline
--------

A request without contention takes the path below. Cycle 0 is the rising edge at which the request port's handshake completes.

.. list-table:: Request pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - request written into the core's queue
     - top, west column
   * - 1
     - arbiter grant, request crosses the crossbar and is registered beside the slice
     - top, west column
   * - 2
     - slice input stage, set index and partial tag registered
     - slice, west end of the strip
   * - 3
     - macro read, PUB forward selects prepared, including those for the lookup one cycle ahead
     - slice
   * - 4
     - forward merge, compare, presence, result registered, PUB entry loaded
     - slice channels and strip
   * - 5
     - result valid at ``res_data``, with no further register at the top
     - slice to the east edge

The result therefore reaches the port in cycle 5, three cycles inside the specification's limit of 8. Without contention means that the core's queue is empty, no other request for the slice waits in the crossbar or the slice, and the result channel is ready. You may spend the three spare cycles only on a second crossbar stage or a result register at the top, and only if placed timing needs them.

Throughput comes from two limits that happen to be equal. A grant returns to its queue one cycle after it is made, so a core issues at most one request every two cycles, and eight cores issue 8 x 1/2 = 4 requests per clock. Each updating request needs a read cycle and a write cycle of the macros, so a slice takes one update every two cycles without end, and eight slices take 8 x 1/2 = 4 per clock. The sustained rate is therefore four requests per clock when the cores rotate over the slices. A burst from one core queues behind its two-cycle issue rate, so its fifth request to five different slices sees about 9 cycles of latency although the filter is otherwise idle. This is contention in the sense above and does not break the limit.

A second crossbar stage, if it is needed, registers the arbiter's grant and muxes the held head of the queue in the next cycle. The request, grant and pop loop then still takes two cycles, so throughput stays at four per clock and the latency becomes 6 cycles.

Pending-update buffer
---------------------

Each cycle the macros of a slice do either one read or one write. The port control lets a read go ahead while the PUB has a free slot for the update of every lookup in flight. Otherwise it stalls the input and writes the oldest PUB entry. Entries leave the PUB in order, at the edge at which their word is written, so every lookup that read before that edge still finds the update in the PUB.

A lookup merges every PUB entry of its set into the row it read, youngest first, before it compares. Since the youngest entry of a set already holds every older update of that set, the merge takes either the macro's word or the youngest PUB word whole. The slice therefore checks each macro's read word in its channel and each PUB word beside the PUB, and for each macro takes the results of one or the other (case P5). Only the checks' results cross the macro row, not the 256-bit PUB words. The merged word of the requester's macro, with the new entry put in, becomes the lookup's PUB entry. Each channel first selects its own macros' read words, so that one word leaves each channel for the PUB. A slot keeps the merged word and the new entry apart and puts the entry in at its output, because the compare that decides an EVICT comes late in the cycle (case P2 of the design review). Every EVICT takes a slot and a write cycle, and one whose entry does not match writes its word back unchanged, so that the forward selects never wait for a compare (case P1). A younger PUB word for a set therefore already contains every older update of that set, and a write never loses one. The forward selects are prepared during the read cycle, when the lookup one cycle ahead has not yet loaded its PUB entry. The selects therefore also compare against that lookup and pick the slot that its entry takes at the same edge. Without this, two lookups of one set in consecutive cycles would lose the first update (case R1).

``PUB_DEPTH`` is a parameter from 2 to 8. It is set to 4, as planned. Depth 6 comes nearer the planned 22,000 cells, but its placed slice missed setup by 183 ps against 15 ps at depth 4, so timing decides (table below). It sets how long a burst runs without a stall:

- A burst of updating requests to one slice runs at one lookup per cycle for ``PUB_DEPTH`` lookups, then at one every two cycles. Different sets of one slice stall the same way as one set.
- At one updating request every two cycles, the cycle between two lookups is free for a write, so each update leaves the PUB before the next but one arrives and no depth from 2 to 8 stalls.

Each PUB entry holds the set (6 bits), macro (2), entry position (16, one-hot for core and way), new entry (16), insert bit (1), merged word (256) and a valid bit, 298 bits in all. At depth 4 the PUB is about 1,190 flops, which is most of a slice's flops and the reason why the depth moves the slice's size most. The depth is chosen after the first synthesis and set as the parameter's default, because the top instantiates the slice without an override.

.. list-table:: PUB depth against slice size after synthesis (run S-D of the run records)
   :header-rows: 1

   * - ``PUB_DEPTH``
     - Cells after synthesis
     - Cell area (um2)
   * - 4 (chosen)
     - 15,759
     - 8,161
   * - 6
     - 19,505
     - 8,623
   * - 8
     - 27,338
     - 9,549

The cell areas include the four macros (6,224 um2). Depth 4 is 6,200 cells under the estimate after synthesis, depth 6 is 2,500 under and depth 8 is 5,300 over.

Memories
--------

Each slice holds sets 8k + s of the filter, for k from 0 to 63, in four ``fakeram7_64x256`` macros behind the wrapper ``sf_sram_64x256``. The macro address is the slice's set index ``line_addr[8:3]``. A word holds one set of two cores, so macro m holds cores 2m and 2m + 1.

.. list-table:: Macro word layout
   :header-rows: 1

   * - Word bits
     - Entry
   * - 16(8j + w) + 15 to 16(8j + w)
     - core 2m + j, way w, for j in 0 and 1 and w from 0 to 7

The macros are single ported and have no write mask, so every update rewrites the whole 256-bit word from the PUB. After reset the clear sequencer writes 0x8000 into all 64 words of the four macros in parallel, which takes 64 cycles.

Each macro is 33.25 um wide and 46.8 um tall, with all its signal pins on one side edge. It has 265 inputs, of which 264 are data, address and control, so a slice has 1,056 macro data and control inputs.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``clk``
     - 900 MHz
     - 1.111 ns
     - queues, crossbar, register file, slices
   * - ``cfg_clk``
     - 100 MHz
     - 10 ns
     - the ``cfg_clk`` side of ``sf_cfg_port``

The two clocks are asynchronous. Setup uncertainty is 33 ps and hold uncertainty 8 ps on both. Only the register handshake crosses between them, through two-flop synchronizers behind the wrapper ``sf_sync``. Address, write data and read data are held stable while they cross and are qualified by the synchronized handshake, so they need no synchronizer of their own.

Clock gates are ICG cells behind the wrapper ``sf_clock_gate``, with the test enable tied to ``scan_en``. Every slice gates at least its PUB entries, its input stage and its result queue. The registered reset is ORed into every gate's enable, because a synchronous reset cannot reach a register whose clock is stopped (case R5). A gate drives only as much load as keeps its output within the 60 ps clock transition, or is followed by a buffer. An ICGx1 reaches 60 ps at about 4 fF.

``rst_n`` is registered at the top and again in each slice. The register file takes its reset from a second register of its own, loaded in the same cycle, which is placed beside the register file's decode at the foot of the column while the first stays at the pin. ``cfg_rst_n`` resets only the ``cfg_clk`` side of the register port. After ``rst_n`` rises, each slice clears its entries in 64 cycles and raises ``stat_ready``, and every ``req_ready`` stays low until all eight have done so (case R6). The Gerfalcon-SF interface, section Reset, gives each reset's minimum length, the time from reset to ``req_ready``, and what each reset alone does to traffic and to a register access in flight.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. The flow's own constraints leave ``scan_en`` free, so that the timer sees the clocks through the gates and repairs hold on the chains. The sign-off modes set ``scan_en`` by case analysis (case R8).

Every flop is a scan flop (SDFH). That cell has only an inverted output, so the chains invert along their length. Chains never mix clocks.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
     - Length, estimate
   * - 2s and 2s + 1, for slice s
     - ``clk``
     - slice s
     - about 800 flops each
   * - 16 to 18
     - ``clk``
     - queues, crossbar registers, register file and reset logic of the top
     - about 730 flops each
   * - 19
     - ``cfg_clk``
     - the register port's ``cfg_clk`` side
     - a few dozen flops

That gives 20 chains. The slice estimate is about 1,600 flops, mostly the PUB, and the top's ``clk`` flops are about 2,200, mostly the 8 x 4 x 48 = 1,536 queue bits. Three top chains keep them about as long as a slice's chains, so a load shifts in about 800 cycles, or 8 us at 100 MHz. The lengths are estimates until scan insertion reports them.

Floorplan of the slice
----------------------

The slice is about twice as wide as it is tall. Its four macros stand in one row along the south edge, flush with the core edge. Macro 0 is mirrored and macro 1 is not, so their pins face each other across channel A. Macros 2 and 3 face each other across channel B in the same way, and macros 1 and 2 stand back to back. Each channel holds the lookups of its two macros. A channel must be at least 16 um wide, so that its rows are long enough to take tap cells. A full-width strip above the macros holds the input stage at its west end, the PUB and port control in the centre, and presence, result queue and status at its east end.

Requests enter the west edge and results leave the east edge, both at the strip's height. The control, status, reset and scan pins are also on the west edge, facing the top's register file. The clock pin is in the middle of the north edge.

The core area is the area of the cells, taps and macros at floorplan divided by 0.54, the starting utilization. Its width and height follow at two to one.

.. list-table:: Slice size, all figures estimates before the first synthesis
   :header-rows: 1

   * - Item
     - Area or size
     - Basis
   * - four macros
     - 6,224 um2
     - 4 x 33.25 um x 46.8 um
   * - standard cells
     - about 1,600 um2
     - about 22,000 cells
   * - tap and end cells
     - about 65 um2
     - one every 25 um in each row and one at each end
   * - total at floorplan
     - about 7,890 um2
     -
   * - core area
     - about 14,600 um2
     - total / 0.54
   * - core size
     - about 171 um x 85.5 um
     - two to one
   * - channels A and B
     - about 19 um each
     - (171 - 4 x 33.25) / 2, at least 16
   * - strip
     - about 171 um x 38.7 um
     - height above the 46.8 um macros

The width must hold at least four macros and two 16 um channels, 165 um, which the estimate meets. The macros take most of the 54%, so the standard-cell rows themselves are only about 20% full. The hold buffers on the macro inputs (see Timing budgets) add about 5,300 cells and 310 um2 after placement, which these rows take without a change of size.

Floorplan of the top
--------------------

The top stacks the eight slices in slice order, slice 0 at the south, with channels of at most 12 um between them. A column of about 25 um on the west side holds the queues, the crossbar, the arbiters, the register file and the reset logic. A strip of about 5 um on the east side holds the buffers of the result ports. Core q's request pins are on the west edge at the height of slice q, and slice s's result pins are on the east edge at its own height. ``clk`` and ``rst_n`` are on the west edge at mid-height. The register port, ``cfg_clk`` and the scan pins are on the south edge.

.. list-table:: Top size, estimates
   :header-rows: 1

   * - Item
     - Size
     - Basis
   * - die width
     - about 201 um
     - 25 um column + 171 um slice + 5 um strip
   * - die height
     - about 760 um
     - 8 x 85.5 um slices + 7 x 10 um channels + two 3 um margins
   * - slice pitch
     - about 95.5 um
     - slice height + channel
   * - west edge pins
     - 400 + ``clk`` and ``rst_n``
     - 50 for each core, about one every 1.7 um of its slice's height
   * - east edge pins
     - 496
     - 62 for each slice, about one every 1.4 um of its slice's height
   * - south edge pins
     - 118
     - 77 register port pins including ``cfg_clk`` and ``cfg_rst_n``, 41 scan pins

Clocking
--------

The top's clock trunk is a balanced binary tree on M6 and M7. Two roots, one for the even and one for the odd slices, stand at the west edge of the column halfway up the stack of slice clock pins, beside ``clk``. Their first buffers stand in the two middle channels, and from there each level goes one slice pitch north and one south through the channels, so every path from ``clk`` to a slice's clock pin runs three and a half pitches up or down the stack and about one pitch east, about 500 um. The slices leave no rows for the top's cells over them, so the trunk's buffers sit in the channels. No wire is longer than about 1.4 pitches, which the 60 ps clock slew limit allows at SS, and the last buffer of each path sits on its slice's clock pin, so that the net into the slice is only a pin-access stub and the router keeps every longer trunk net on M6 and M7. The top's own registers hang on a balanced spine of eight taps along the column's west edge, from the same port, and the spine is lengthened after the tree is built until their mean arrival meets the slice pins' arrival plus the slice's own mean insertion. Inside the slice the trunk runs on M5 and M6 from the north pin into the strip and down to the macros' clock pins in the channels.

Both trunks use LVT clock buffers. With RVT buffers the top trunk takes about 340 ps and the slice about 300 ps at SS, about 640 ps in total, which misses the 595 ps limit (case R9).

.. list-table:: Clock budgets at the slow corner
   :header-rows: 1

   * - Segment
     - Budget
     - Measured
   * - ``clk`` port to a slice's clock pin
     - 280 ps
     - not measured yet
   * - slice clock pin to a register or macro
     - 280 ps
     - not measured yet
   * - spare
     - 35 ps
     -
   * - insertion from the ``clk`` port, the specification's limit
     - 595 ps
     - not measured yet
   * - skew, the specification's limit
     - 100 ps
     - not measured yet

Insertion and skew are measured flat, from the ``clk`` port to every register and macro clock pin, at every corner.

Power grid
----------

The slice carries its grid on M1 rails and M5 and M6 straps, with its supply pins on M6. The top adds M8 and M9 straps and joins them down to the slices' M6 pins. Each rail is fed at points on its M9 straps on a 50 um grid that stands for the chip's bump array, about 4 x 15 = 60 sites for each rail on the top's die. A chip bump is a 16 um pad, so each feed is several points on the straps that pass under the pad. A single point for each bump would give about 1.7% of static drop at the top alone (case R11).

The drops of the two levels add along the path from bump to cell. The specification's 2% is therefore split into 0.4% inside a slice, whose grid is short and dense, and 1.6% at the top. Each macro is taken at 3 mW, which is 12 mW for a slice and 96 mW for the filter's 32 macros.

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

Grade
-----

Every constraints file sources one grade set-up script, built from the installed kit. It applies the 15-year automotive grade as follows.

.. list-table:: Grade settings
   :header-rows: 1

   * - Setting
     - Late
     - Early
   * - cell derate
     - 1.11 (5% OCV and 6% ageing)
     - 0.95
   * - cell derate on the macros' typical-only view
     - 1.16
     - 0.90
   * - net derate
     - 1.05
     - 0.95
   * - maximum transition on clock paths
     - 60 ps
     -
   * - maximum transition on data paths
     - 120 ps
     -
   * - clock trunk layers, root to the level above the leaf buffers
     - M5 and M6 in a slice, M6 and M7 at the top
     -

The same derates serve the hold checks, so hold takes no credit for ageing. The macros have only a typical view, so they carry a wider derate than the cells.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) a ``clk`` path has 1,111 - 33 = 1,078 ps. The port budgets count from the mean clock arrival at the port registers, not from the ``clk`` port. Counted from the port, a result register would launch about 560 ps late, and 560 + 200 + 555 = 1,315 ps would miss 1,078 ps (case S3). The chip must therefore deliver its own clock to the request network and the snoop dispatch with the same latency. The Gerfalcon-SF integration notes state this.

.. list-table:: Cycle budgets at SS with the grade's derates
   :header-rows: 1

   * - Path
     - Estimate
     - Available
     - Measured
   * - macro read, merge, compare, presence, result register
     - about 975 ps in LVT, 1,190 ps in RVT
     - 1,078 ps
     - not measured yet
   * - queue head, full-height crossbar, arbiter, register beside the slice
     - about 890 to 990 ps in LVT, 1,080 to 1,200 ps in RVT
     - 1,078 ps
     - not measured yet
   * - result register to ``res_data``, 555 ps output delay
     - about 200 ps
     - 1,078 - 555 = 523 ps
     - not measured yet
   * - ``req_data``, 500 ps input delay, to the queue
     - about 100 ps
     - 1,078 - 500 = 578 ps
     - not measured yet
   * - ``cfg_`` ports, 4 ns each way
     - short, like ``req_data``
     - 10,000 - 33 - 4,000 = 5,967 ps
     - not measured yet

Both full cycles close only with LVT logic, and the crossbar bus must run on M7 as far as its tracks allow. If placed timing misses the crossbar path by more than 5% of the period (56 ps), add the second crossbar stage described under Pipeline. Flops and clock buffers are LVT. Logic is LVT or RVT, with SLVT only where timing needs it and at most 32% of the cells at each level.

The macro inputs need about 50 ps of hold at every corner. That is about five hold buffers on each of the slice's 1,056 macro inputs, about 5,300 cells in a slice.

Verification
------------

The reference model in ``model/sf_model.py`` follows this specification and the Gerfalcon-SF interface at the level of requests. It processes each slice's requests in order and returns the 60-bit result of each, and it models the registers. ``make model-check`` runs its checks against hand-worked cases and confirms that ``tests/cases/directed.vec``, which the model generates, is up to date. The top-level testbench reads those vectors beside its workload, latency and reset runs. The message and pipeline models are described in the models document.

Measured figures
----------------

The figures below come from runs of the flow and the testbench. Each is filled in from the run record that measures it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or plan
     - Measured
   * - slice cells
     - about 22,000
     - not measured yet
   * - top cells
     - about 15,000
     - not measured yet
   * - slice core size
     - about 171 um x 85.5 um
     - not measured yet
   * - die size
     - about 201 um x 760 um
     - not measured yet
   * - SLVT share at each level
     - at most 32%
     - not measured yet
   * - latency without contention
     - 5 cycles, limit 8
     - not measured yet
   * - sustained throughput
     - 4 requests per clock
     - not measured yet
