Gerfalcon-SF protocol models
============================

Two Murphi models check the snoop filter's protocol at the smallest size at which requests collide. The message model treats the cores, the filter and the snoop dispatch as agents that exchange messages, and it checks ownership, data, order and deadlock across them. The pipeline model follows one slice cycle by cycle, with its input stage, read and compare stages, pending-update buffer (PUB) and port control, and compares every lookup with a sequential reference. Both models are in ``model/murphi/`` and run under Rumur.

Each model holds every protocol rule as a constant. Every rule is checked twice. The correct run must find no error, and a faulty run with that one rule switched off must find the counterexample that the rule exists to prevent. The faulty runs show that the checks can fail.

Running the models
------------------

You need Rumur and a C compiler (``apt-get install rumur gcc``). From the repository's root, run:

.. code-block:: sh

   make model

Each run writes the model with its settings to ``build/murphi/NAME.m``, generates the verifier, compiles it with ``cc -O2 -mcx16`` and runs it under a limit of 300 seconds. Correct runs use 4 threads. Faulty runs use one thread, so that the search is breadth first and the trace is the shortest one and repeats from run to run. The script prints a line for every step and closes with ``N passed, N failed``. It fails when a tool is missing, a model does not compile, a run reaches the time limit, a correct run finds an error, or a faulty run does not find its error. The traces are in ``build/murphi/NAME.log``. To repeat some runs only, name them with shell patterns:

.. code-block:: sh

   bash model/murphi/run.sh 'pipeline.*' messages.correct

.. list-table:: Runs of ``make model`` (4 threads for correct runs)
   :header-rows: 1

   * - Run
     - Settings
     - Outcome
     - States
     - Verifier time
   * - ``messages.correct``
     - all rules kept
     - no error
     - 5,433,216
     - 167 s
   * - ``messages.fill_before_evict``
     - ``FILL_AFTER_EVICT`` false
     - presence misses a core that holds the line
     - 10,956
     - under 1 s
   * - ``messages.evict_before_writeback``
     - ``EVICT_AFTER_WRITEBACK`` false
     - presence misses a core that holds the line
     - 17,683
     - 1 s
   * - ``messages.no_fill_acknowledge``
     - ``DISPATCH_WAITS_FOR_ACK`` false
     - single owner violated (up to 1,000 traces kept)
     - 115,156
     - 4 s
   * - ``messages.core_holds_snoops``
     - ``DISPATCH_WAITS_FOR_ACK`` false, ``CORE_HOLDS_SNOOPS`` true
     - deadlock
     - 59,183
     - 2 s
   * - ``messages.overlapping_lines``
     - ``DISPATCH_ORDERS_LINES`` false, ``DISPATCH_WAITS_FOR_ACK`` false, ``CORE_HOLDS_SNOOPS`` true
     - a copy holds stale data
     - 5,635
     - under 1 s
   * - ``pipeline.same_macro``
     - cores 0 and 1
     - no error
     - 2,998,710
     - 78 s
   * - ``pipeline.different_macros``
     - cores 1 and 2
     - no error
     - 2,998,710
     - 75 s
   * - ``pipeline.three_cores``
     - cores 0 to 2, one tag value
     - no error
     - 1,355,592
     - 24 s
   * - ``pipeline.same_macro_no_match``
     - cores 0 and 1, ``MATCH_LOOKUP_AHEAD`` false
     - array and PUB differ from the reference
     - 5,518
     - under 1 s
   * - ``pipeline.different_macros_no_match``
     - cores 1 and 2, ``MATCH_LOOKUP_AHEAD`` false
     - presence differs from the reference
     - 5,518
     - under 1 s

The whole target took 6.5 minutes on a 15-core machine, of which about 40 seconds went to generating and compiling the verifiers. Each counterexample is also a directed case for the testbench in ``tests/cases/murphi_cases.txt``.

Message model
-------------

The message model (``messages.m``) has two cores, one set and one way in each core's cache. Three lines map to that set. Lines 0 and 1 share a partial tag, so each is an alias of the other, and line 2 has a tag of its own. Data is one bit, and every store inverts it, so a stale read always differs from the latest value.

.. list-table:: Agents and channels
   :header-rows: 1

   * - Part
     - Contents
   * - core
     - the way (line, state, data) and a victim buffer for the line being evicted
   * - request queue
     - two requests for each core, taken by the filter in order
   * - filter
     - one entry for each core (valid and tag). A lookup computes presence, updates the requester's entry by the opcode table, and passes the result to the dispatch, all in one step
   * - result queue
     - the results in slice order
   * - dispatch
     - one transaction for each requester, with the cores still to answer, any owner data, and whether the fill was sent
   * - snoop channel
     - one slot for each pair of snooped core and requester
   * - fill channel
     - one slot for each core, with the opcode and data
   * - memory
     - one value for each line, and one write-back slot for each core

.. list-table:: Core states
   :header-rows: 1

   * - State
     - Meaning
   * - ``INVALID``
     - no line
   * - ``SHARED``, ``UNIQUE``, ``DIRTY``
     - stable copy, clean shared, clean unique, or modified
   * - ``FILL_WAIT``
     - READ_SHARED or READ_UNIQUE sent, or a CLEAN_UNIQUE that lost its copy to a snoop
   * - ``UPGRADE_WAIT``
     - CLEAN_UNIQUE sent, the shared copy still held
   * - ``ONCE_WAIT``, ``WRITE_WAIT``
     - READ_ONCE or WRITE_UNIQUE sent
   * - ``WRITEBACK_WAIT``
     - victim's write-back sent, not yet accepted by memory
   * - ``WRITEBACK_DONE``
     - write-back accepted, EVICT not yet sent

A core stops hitting on a line by moving it to its victim buffer. From there it sends EVICT for a clean line, or first a write-back and then EVICT for a dirty one. A core may store into its way while it is ``UNIQUE`` or ``DIRTY``.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Where
   * - presence includes every other core that holds the line (``SHARED``, ``UNIQUE``, ``DIRTY``, ``UPGRADE_WAIT`` or ``WRITEBACK_WAIT``)
     - each lookup other than EVICT
   * - at most one ``UNIQUE`` or ``DIRTY`` copy of a line
     - invariant
   * - no ``SHARED`` or ``UPGRADE_WAIT`` copy beside a ``UNIQUE`` or ``DIRTY`` one
     - invariant
   * - every copy holds the latest written value
     - invariant
   * - every fill and READ_ONCE returns the latest written value
     - fill and transaction completion
   * - memory holds the latest value unless a dirty copy or a write-back exists
     - invariant
   * - no message arrives in a state that does not expect it
     - assertions at every receiver
   * - some move is always possible
     - Rumur deadlock check
   * - from every state, all queues, channels and transactions can empty
     - liveness property

Order is checked through data. A read that is served ahead of an earlier write or write-back of its line returns the old value and fails the data checks.

The model leaves these out, to stay within five minutes:

- A third core. At two cores the correct run already has 5.4 million states.
- A second way in each core, so a core never holds two lines of the set at once.
- Parity failures. A failed entry only adds its core to presence and is cleared by the core's next EVICT or fill of that way, so it can add a snoop but never lose one. An earlier version of the model that let any entry fail at any time reached 21 million states and ran for 13 minutes.
- Reserved opcodes, disabled slices and the register port.
- The pipeline of the filter. A lookup is one atomic step here, which the pipeline model justifies.

Fill after EVICT (design review R2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is that a core names a way in a fill only after it has sent the EVICT of that way's previous line and stopped answering for it. In the model a core moves the old line to its victim buffer, where it still answers snoops, and may send READ_SHARED or READ_UNIQUE for the way only once the victim buffer is empty.

With ``FILL_AFTER_EVICT`` false, the core may fill while the victim buffer still holds the old line. The shortest counterexample has 10 steps:

1. Core 1 reads line 0 shared into its way, and its entry takes tag 0.
2. Core 1 moves line 0 to its victim buffer and sends READ_SHARED of line 2 for the same way before any EVICT.
3. The filter looks up that fill, and core 1's entry takes tag 1.
4. Core 0's READ_SHARED of line 0 finds presence zero while core 1 still holds line 0.

If line 2 is replaced by line 1, the later EVICT of line 0 matches the alias and clears line 1's entry, which is the second half of finding R2.

EVICT after the write-back (design review S1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is that a core sends EVICT only when it can no longer hit on the line and its dirty data is ordered ahead of later reads. The model orders the data by waiting for memory to accept the write-back. The EVICT goes out after that. Between the write-back and its acceptance the core holds any snoop to the line, because answering it with data would race the write-back in memory. Once memory has accepted the write-back, the core answers the snoop as a miss and the dispatch reads the new data from memory. Memory accepts write-backs without waiting on anything, so holding the snoop cannot deadlock.

With ``EVICT_AFTER_WRITEBACK`` false, the core sends EVICT together with its write-back. The counterexample has 11 steps:

1. Core 0 reads line 0 unique, stores, and moves the dirty line to its victim buffer.
2. Core 0 sends the write-back and the EVICT together. The EVICT is looked up and clears core 0's entry.
3. Core 1's READ_SHARED of line 0 finds presence zero while core 0's write-back is still in flight, so the dispatch would read stale data from memory.

Snoops that arrive before the fill (design review S2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup sets the requester's entry long before the requester's fill data arrives. The next lookup of the line correctly reports that core, and its snoop can reach the core before the fill. The model compares three ways of handling it.

The kept design orders the snoops in the dispatch. The dispatch takes the results of one line in slice order and starts a line's next transaction only after the requester of the previous one has acknowledged its fill. A core answers every snoop from its current state. A line whose own fill is outstanding is answered as a miss, and the dispatch guarantees that such a snoop belongs to a transaction ordered before the core's own. The only snoop a core holds is one to a line whose write-back is in flight (see S1). The correct run uses this design and finds no error.

Without the acknowledge (``DISPATCH_WAITS_FOR_ACK`` false), the dispatch frees the line as soon as it sends the fill. The shortest trace (10 steps) ends with core 1 keeping a shared copy that core 0's WRITE_UNIQUE should have invalidated, because the snoop overtook core 1's fill. The two-owner case of S2 is the 28th error of the same run, in 11 steps:

1. Cores 1 and 0 both send READ_UNIQUE of line 0. Core 1 is looked up first, then core 0 with presence {1}.
2. The dispatch completes core 1's transaction from memory and sends its fill.
3. The dispatch starts core 0's transaction. Its SNOOP_INVALIDATE reaches core 1 before the fill and is answered as a miss.
4. Core 1 takes its fill as ``UNIQUE``. Core 0's transaction completes from memory, and core 0 also takes the line as ``UNIQUE``.

The other way is for a core to hold a snoop to a line whose own fill is outstanding until the fill completes, as the Gerfalcon-SF interface states in section Rules for the cores and the snoop dispatch. With ``CORE_HOLDS_SNOOPS`` true and the dispatch freeing the line at the fill, the model deadlocks in 13 steps:

1. Core 1's READ_SHARED of line 0 is looked up, then core 0's with presence {1}.
2. Core 1 takes its fill, evicts the line and sends READ_SHARED of line 0 again, which is looked up with presence {0}.
3. The dispatch starts core 0's transaction and snoops core 1. Core 1's new fill is outstanding, so core 1 holds the snoop.
4. Core 1's new transaction is behind core 0's in slice order and cannot start, so its fill never comes. Nothing can move.

A core cannot tell whether a snoop belongs to a transaction ordered before or after its own request, so it cannot hold only the later ones. If the dispatch instead overlaps the transactions of one line (``DISPATCH_ORDERS_LINES`` false), a WRITE_UNIQUE looked up first and a READ_SHARED looked up next both start, the read completes first from memory, and the reader keeps a stale copy after the write.

The acknowledge therefore replaces the hold rule of the Gerfalcon-SF interface. Its cost is that a line has one transaction in the dispatch at a time, from the first snoop to the requester's acknowledge.

Other decisions
~~~~~~~~~~~~~~~

- A ``UNIQUE`` or ``DIRTY`` owner returns its data on every snoop, and the dispatch writes that data to memory as it passes. Shared and clean unique copies then always equal memory, and a clean unique line can be evicted without a write-back.
- READ_SHARED always grants a shared copy.
- CLEAN_UNIQUE always returns data, because an earlier transaction may have invalidated the requester's shared copy while the upgrade waited.
- WRITE_UNIQUE writes a whole line, so an owner's data is taken and then overwritten.
- A READ_ONCE takes its data at the owner's answer, or from memory when no owner answered, and the check compares it with the latest value at that point. The owner may store again before the READ_ONCE data arrives.

Pipeline model
--------------

The pipeline model (``pipeline.m``) is one slice with two sets, two macros of two cores each (cores 0 and 1 in macro 0, cores 2 and 3 in macro 1) and one way for each core. An entry is invalid or valid with a 1-bit tag. Three opcodes stand for the seven. READ_UNIQUE stands for every opcode that sets the requester's entry, READ_ONCE for those that leave it, and EVICT clears the entry when its tag matches. Core 3 sends no requests, which keeps the request alphabet small, but its entries are part of every word.

Each rule of the model is one rising edge of ``clk``. At each edge a request may arrive when the registered ready is high. The parts are:

.. list-table:: Slice parts
   :header-rows: 1

   * - Part
     - Model
   * - input stage
     - two-entry skid buffer, ready high while an entry is free
   * - read stage
     - one request. In a read cycle the row is read and the forward selects are prepared for each macro. A select names the youngest PUB entry of the same set and macro, or the slot that the lookup one cycle ahead takes at this edge when it matches, or else the macro's read data
   * - compare stage
     - merges the selected words into the row, computes presence and the new entry, and loads the merged word of the requester's macro with the new entry into the PUB
   * - PUB
     - two entries in order, each with set, core, new entry and the whole macro word
   * - port control
     - reads while the PUB, plus the updating lookups in the read and compare stages, fits in the PUB. Otherwise it writes the oldest PUB entry, which leaves the PUB at that edge, and the read stage stalls. With nothing to read it writes if the PUB holds an entry

The reference is the array updated one request at a time in the order of the compare stage. After every edge the model checks that the array, with the PUB entries written over it in order, equals the reference, and that the lookup compared at that edge found the same presence as the reference. It also checks that neither the skid buffer nor the PUB overflows and that no select names an empty PUB slot. For deadlock freedom it counts the work left (4 for each skid entry, 3 for a request in the read stage, 2 in the compare stage, 1 for each PUB entry) and checks that in every cycle without a new request this count falls until the slice is empty. The slice therefore drains within 15 cycles after the requests stop.

The writer decided these points:

- An EVICT always loads a PUB entry, even when its tag does not match and the word is unchanged, as the Gerfalcon-SF interface states in section Timing. The port control then needs only the opcode in the read stage, not the compare result, and the cost is a write cycle for each EVICT.
- The slot that the lookup ahead takes is the PUB's tail at the edge. No write can fall between a read cycle and its compare cycle, because a cycle does either a read or a write, so the slot indexes stay valid.
- A request's set, core, opcode and tag are chosen when it leaves the skid buffer, not when it arrives. Nothing reads them earlier, so the same runs remain and the state space is smaller.
- Sets are a symmetric type, so Rumur folds states that differ only in which set is which.

Results (design review R1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

All three correct runs find no error, so with the match on the lookup ahead no update is lost in one macro or across macros, the PUB never overflows and the slice always drains.

With ``MATCH_LOOKUP_AHEAD`` false the model finds the lost update in both cases of R1. These two runs allow no core two lookups in consecutive cycles, so that the traces show two cores. Both traces take five edges:

.. list-table:: Lost update in one macro (cores 0 and 1)
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - core 0's READ_UNIQUE, set 0, tag 0, arrives
   * - 2
     - it enters the read stage
   * - 3
     - it is read, and core 1's READ_UNIQUE of set 0 with tag 0 enters the read stage
   * - 4
     - core 0's lookup loads the PUB. In the same cycle core 1's selects are prepared without it
   * - 5
     - core 1's lookup merges a word without core 0's entry and loads it into the PUB. Written in order, this word erases core 0's entry

.. list-table:: Lost update across macros (cores 1 and 2)
   :header-rows: 1

   * - Edge
     - Event
   * - 1 to 4
     - as above with core 1, then core 2's READ_UNIQUE of the same set and tag
   * - 5
     - core 2's lookup does not see core 1's new entry in macro 0 and reports presence zero instead of {1}. The array stays right, because each lookup writes only its own macro

When one core may have two lookups in consecutive cycles, the shortest trace (also five edges) is core 0's READ_UNIQUE followed by its own EVICT of another tag. The EVICT's word erases the new entry in the same way. At the top this needs a stall, because a core issues at most one request every two cycles.

The model leaves these out:

- Three requesting cores with two tag values. That run passed 21 million states in 7 minutes without finishing and was stopped. Three cores run with one tag value, and two cores with two tag values, in the same macro and in different macros.
- PUB depths other than 2. The RTL's PUB holds 4 updates, and a deeper PUB only stalls less often.
- Eight ways and eight cores, parity, disabled slices and the clear sequencer.
- The result queue and ``res_ready``. A full result queue stops reads like an empty input does, which the model covers with cycles in which no request arrives.
- The top level, that is the queues, the crossbar and the arbiters.
