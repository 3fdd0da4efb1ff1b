Gerfalcon-SF interface
======================

Gerfalcon-SF tells the cluster's snoop dispatch which of the eight cores may hold a line. It mirrors every core's 256 KB, 8-way private cache (64-byte lines, 512 sets) with one 16-bit entry per line. You send it one request per cache fill, eviction or coherent access, and it returns, for each request, the set of other cores that may hold the line and the snoop to send them. This document gives everything that is visible at the ports of `sf_top`, so that you can drive the block and check it without looking inside.

All ports of the functional interface are synchronous to `clk`. The register port is synchronous to `cfg_clk`. Both resets are active low and synchronous to their own clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - `clk`
     - 1
     - in
     - request, result and register file clock, 900 MHz
   * - `rst_n`
     - 1
     - in
     - reset of the `clk` domain
   * - `req_valid`, `req_ready`
     - 8 each
     - in, out
     - request handshake, bit q for core q
   * - `req_data`
     - 384
     - in
     - core q's request in bits 48q+47 to 48q
   * - `res_valid`, `res_ready`
     - 8 each
     - out, in
     - result handshake, bit s for slice s
   * - `res_data`
     - 480
     - out
     - slice s's result in bits 60s+59 to 60s
   * - `cfg_clk`
     - 1
     - in
     - register port clock, 100 MHz, asynchronous to `clk`
   * - `cfg_rst_n`
     - 1
     - in
     - reset of the register port's `cfg_clk` side
   * - `cfg_req`, `cfg_ack`
     - 1 each
     - in, out
     - four-phase register handshake
   * - `cfg_write`, `cfg_addr`, `cfg_wdata`
     - 1, 8, 32
     - in
     - access type (1 for a write), register index, write data
   * - `cfg_rdata`
     - 32
     - out
     - read data
   * - `scan_en`
     - 1
     - in
     - scan shift enable, 0 in functional operation
   * - `scan_in`, `scan_out`
     - 20 each
     - in, out
     - scan chains (see Test)

Both request and result channels use the usual valid/ready rule. A transfer happens on a rising edge of `clk` at which valid and ready are both 1. While valid is 1 and ready is 0, the sender holds valid and data unchanged. Ready may change without valid.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:6
     - `line_addr`
     - physical address bits 47:6
   * - 5:3
     - `opcode`
     - see the opcode table
   * - 2:0
     - `way`
     - the way of the requester's cache that the request fills or evicts

The set index is `line_addr[8:0]`. Its low three bits, `line_addr[2:0]`, select the slice, and `line_addr[8:3]` selects one of that slice's 64 sets. The tag is `line_addr[41:9]` (33 bits). The partial tag folds it into 14 bits by XOR:

``ptag = tag[13:0] ^ tag[27:14] ^ {9'b0, tag[32:28]}``

Two lines alias when they share the set index and the partial tag.

Result format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:18
     - `line_addr`
     - the request's line address
   * - 17:15
     - `core`
     - the requester
   * - 14:12
     - `opcode`
     - the request's opcode
   * - 11:4
     - `presence`
     - bit c set when core c may hold the line, never the requester's bit
   * - 3:1
     - `snoop`
     - one-hot: 0 NONE, 1 SNOOP_SHARED, 2 SNOOP_INVALIDATE, 4 SNOOP_ONCE
   * - 0
     - `error`
     - reserved opcode, or a parity failure in the set

Entries
-------

The filter holds, for every set, core and way, an entry of 16 bits: `{parity, valid, ptag[13:0]}`. Parity is odd, so the XOR of all 16 bits of a good entry is 1. An all-zero or all-ones word therefore fails parity. After reset every entry holds 0x8000 (invalid, good parity).

An entry fails parity when the XOR of its 16 bits is 0. An entry matches a request when it has good parity, is valid and holds the request's partial tag.

Opcodes
-------

For a request from core r to way w of line L:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Snoop when presence is not zero
     - Entry (r, w) becomes
   * - 0
     - READ_SHARED
     - SNOOP_SHARED
     - `{p, 1, ptag}` with odd parity p
   * - 1
     - READ_UNIQUE
     - SNOOP_INVALIDATE
     - `{p, 1, ptag}`
   * - 2
     - CLEAN_UNIQUE
     - SNOOP_INVALIDATE
     - `{p, 1, ptag}`
   * - 3
     - READ_ONCE
     - SNOOP_ONCE
     - unchanged
   * - 4
     - WRITE_UNIQUE
     - SNOOP_INVALIDATE
     - unchanged
   * - 5
     - EVICT
     - NONE, presence is 0
     - 0x8000 if the entry matches or fails parity, else unchanged
   * - 6, 7
     - reserved
     - NONE, presence is 0, `error` is 1
     - unchanged

For opcodes 0 to 4, core c (c not r) is present when any of these holds:

- one of its eight entries in the set matches the request,
- one of its eight entries in the set fails parity,
- the slice is disabled (its bit in ENABLE is 0).

`snoop` is NONE whenever `presence` is 0. `error` is 1 for a reserved opcode, and for any opcode when any of the 64 entries of the set (the requester's included) fails parity.

Each request sees every earlier request of its slice, in the order in which the slice accepted them. The filter never clears another core's entry, because a partial-tag match can be an alias. A disabled slice still updates its entries, so you can enable it again at any time without a stale answer.

Rules for the cores and the snoop dispatch
------------------------------------------

The answer is a superset of the true one only if the cores and the dispatch keep these rules. The message model in the models document checks them.

1. A core sends EVICT for a line only when it can no longer hit on that line and its dirty data, if any, has been accepted by memory, so that it is ordered ahead of every later read of the line. A snoop of a line whose write-back is still in flight is held until memory accepts the write-back, and is then answered as a miss.
2. A core names a way in a fill (opcodes 0 to 2) only after it has sent the EVICT of that way's previous line.
3. A core answers every other snoop at once, from its current state. A line that it does not hold, including one whose own fill is still outstanding, is a miss. This is also how an alias is answered.
4. The dispatch handles the results of one line in the order in which its slice returns them, and starts the next transaction of a line only after the previous requester has acknowledged its fill.
5. `rst_n` clears every entry, so assert it only while every core's cache is empty, for example together with the cores' own reset.

Note that a core must not hold a snoop of a line whose fill is outstanding. The message model shows that this deadlocks, because the core cannot tell a snoop of an earlier transaction from one of a later transaction. Rule 4 keeps the fill and the later snoop apart instead.

An entry that is stale because its core dropped a clean line silently costs an extra snoop, never a missed one. It stays stale until the core fills or evicts that way again.

Ordering and concurrency
------------------------

Requests meet in several places. The outcome in each case is given below.

- One core, several requests. Requests of one core are taken in the order of their handshakes. Requests of one core to one slice are looked up in that order. Results of one core from different slices can come back in any order.
- Several cores, one slice, one cycle. The slice's round-robin arbiter picks one. The order among them is free, but every core whose request waits for a slice is granted within eight grants of that slice. Results on a slice's channel always come in the order of the slice's lookups, and each lookup sees the updates of all earlier ones.
- Several requests to one set, way or entry. They are looked up one after another in the slice's order, and each sees the entries that the earlier ones wrote, also when they follow each other in consecutive cycles.
- Register write and traffic. A write to ENABLE, INJECT, LOG or COUNT reaches the slices between the start of the access and its acknowledge. A result whose lookup is in flight during that time may see the old or the new setting, and whether it is counted before or after a clear is free.
- A clear of a log or counter and a new event in the same cycle. The clear acts first and the new event is then recorded, so the log holds the new error and the counter reads 1.

Timing
------

Each core can have one request granted every two cycles, because a grant returns to its queue one cycle after it is made. Each core's queue holds four requests, so a core that sends a burst sees `req_ready` fall and its later requests wait in its queue. Eight cores together can issue four requests per clock. Each slice takes one lookup per cycle, and one updating request (opcodes 0, 1, 2 and 5) every two cycles without end, because every update also needs a write cycle of the memories. An EVICT takes its write cycle even when its entry does not match and stays unchanged.

A request is without contention when its core's queue is empty, no other request for its slice is waiting in the crossbar or in the slice, and the slice's result channel is ready. Such a request accepted in cycle 0 has its result valid at `res_data` in cycle 5. The specification's limit is 8 cycles.

A slice stalls its input (the crossbar holds the request) in two cases:

- The pending-update buffer has no free slot for another updating lookup. It holds 4 updates. A burst of updating requests to one slice runs at one lookup a cycle for four lookups, then at one every two cycles. This happens for different sets of one slice as well as for one set. At one request every two cycles the input never stalls.
- The result channel is not ready and the slice's result queue has no room for another lookup.

Register port
-------------

A register access is a four-phase handshake on `cfg_clk`.

1. You set `cfg_write`, `cfg_addr` and `cfg_wdata` and raise `cfg_req` in the same or a later cycle. You hold all four until `cfg_ack` is 1.
2. The filter does the access in the `clk` domain and raises `cfg_ack`. For a read, `cfg_rdata` is valid while `cfg_ack` is 1.
3. You lower `cfg_req`. The filter then lowers `cfg_ack`, about five `cfg_clk` cycles later.
4. You may start the next access once `cfg_ack` is 0.

You may stop `cfg_clk` while `cfg_req` and `cfg_ack` are both 0.

An access takes about five `cfg_clk` cycles from `cfg_req` to `cfg_ack` at 900 MHz on `clk`.

.. list-table:: Registers
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ENABLE
     - read, write
     - 0x000000FF
     - bit s enables slice s; a disabled slice reports every other core as present
   * - 0x01
     - INJECT
     - write
     - not armed
     - a write arms slice `wdata[2:0]`; its next entry update carries inverted parity; reads 0
   * - 0x02
     - READY
     - read
     - 0
     - bit s is 1 once slice s has cleared its entries
   * - 0x08 + s
     - LOG s
     - read, write 1 to clear
     - 0
     - parity error log of slice s (below)
   * - 0x10 + s
     - COUNT s
     - read, any write clears
     - 0
     - extra-snoop count of slice s, bits 15:0, saturating at 0xFFFF

Other indexes read 0 and ignore writes. Bits not listed read 0.

.. list-table:: LOG fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - set
     - the slice's set index (`line_addr[8:3]`) of the first error
   * - 8:6
     - core
     - core of the first failing entry
   * - 11:9
     - way
     - way of the first failing entry
   * - 12
     - valid
     - an error has been logged; write 1 here to clear valid and overflow
   * - 13
     - overflow
     - a later lookup found a parity failure while valid was 1. A write to this bit has no effect; bit 12 clears it.

A lookup of any opcode that finds one or more failing entries in its set logs the failing entry with the lowest index 8 x core + way, if valid is 0. If valid is already 1, it sets overflow instead. A clear leaves the set, core and way fields at their last values.

COUNT s counts the results of slice s with opcodes 0 to 4 in which some core is present without a matching entry, that is only because of a parity failure or because the slice is disabled. It counts one per result, however many cores were added.

An INJECT write to slice s arms that slice once. The next request of that slice that updates an entry (opcodes 0 to 2, or an EVICT that clears) writes the entry with its parity bit inverted, and the arm is then spent. A later lookup of that set reports the requester of the injected update as present to other cores, sets `error` and is logged.

Reset
-----

Each reset must be held low for at least 4 cycles of its own clock, with both clocks running. When you assert both, also keep `rst_n` low until at least two `cfg_clk` cycles after `cfg_rst_n` has fallen, so that a request left in the register port by the power-up state is cleared before the `clk` side can act on it.

`rst_n` low resets the whole `clk` domain. From the first rising edge of `clk` at which `rst_n` is sampled 0, `req_ready` and the `clk` side of the register port are 0, and no request is taken. `res_valid` falls just after the second such edge. Until then results are presented and transferred as usual, so a result that becomes valid after the first edge can still be transferred at the second. Requests and results in flight, including a request taken at the first edge, are lost. After `rst_n` rises, every slice writes 0x8000 into all its entries, which takes 64 cycles. `req_ready` stays 0 until every slice has finished. If edge 0 is the first rising edge of `clk` at which `rst_n` is sampled 1, `req_ready` changes to 1 just after edge 67, so the first request can be taken at edge 68. The READY register then reads 0xFF. A request offered earlier waits, with `req_ready` at 0.

`cfg_rst_n` low resets only the `cfg_clk` side of the register port. `cfg_ack` is 0 while it is low and `cfg_req` is ignored. Registers keep their values and traffic goes on. A write in flight when `cfg_rst_n` falls takes effect once or not at all. You must start the next access after `cfg_rst_n` has risen.

A register access that overlaps a `rst_n` reset, anywhere from the rise of `cfg_req` to the fall of `cfg_ack`, still completes its handshake. The `clk` side does no access while `rst_n` is low, but an acknowledge that was already crossing can still raise `cfg_ack` during the reset. Such a write either takes effect after the reset or is lost with the other register values, and such a read returns either the value before the reset or a value after it. Because every register is reset, you must program the registers again after a `rst_n` reset, and repeat an access that overlapped it.

Both resets low together reset the whole block. After both end, the first access may start in the first `cfg_clk` cycle, and it is answered once the `clk` domain has left reset.

Test
----

`scan_en` is 0 in functional operation. In scan shift, `scan_en` is 1 and both clocks run at 100 MHz. `scan_out[18:0]` are 0 while `scan_en` is 0, and `scan_out[19]` follows the `cfg_clk` chain in every mode. Every flip-flop is a scan flip-flop. Chains do not mix clocks and invert along their length, because the scan flip-flop has only an inverted output.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 2s, 2s+1
     - `clk`
     - slice s
   * - 16 to 18
     - `clk`
     - the top's own `clk` registers
   * - 19
     - `cfg_clk`
     - the register port's `cfg_clk` side
