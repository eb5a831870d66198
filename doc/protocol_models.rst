Protocol models
===============

The downgrade, fill and replay rules of l1d are checked by two Murphi models in ``model/murphi``. The message model, ``l1d_messages.m``, treats the block and its neighbours as agents that exchange the messages of the interface and checks the protocol between them. The pipeline model, ``l1d_pipeline.m``, steps the request pipeline one clock edge at a time, with the tables that the pipeline reads and writes, and checks that the stalls and bypasses of the design keep the same rules. Both are sized at the smallest configuration in which requests collide. The explicit-state checker rumur explores every reachable state of each, so a rule that holds in a model holds for every interleaving at that size.

The models were written from the plan and the interface, alongside the RTL and without reading it. Where :doc:`specification` or :doc:`interface` leave a timing open, the pipeline model fixes one, and the section `Design decisions`_ lists these choices. The RTL must either follow them or be checked again. Findings R1 to R16 are those of :doc:`design_review`.

Running the models
------------------

``make model`` generates each checker with rumur, compiles it with ``-O2 -mcx16`` and runs it on two threads. Every run must end with "No error found" within 300 s, or the target fails. A run that is cut off by the time limit fails as well. The outputs, including each counterexample trace, go to ``build/model``.

rumur is a Debian package. If it is missing, the target fails and tells you to install it:

.. code-block:: sh

   apt-get install -y rumur

The pipeline model is too large to check whole in 300 s, so ``make model`` runs it in six configurations (see `Configurations`_). One full run of the target takes about nine minutes.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - messages
     - 12,040,054
     - 74,402,786
     - 118
   * - pipeline_downgrade
     - 2,276,934
     - 10,927,870
     - 95
   * - pipeline_credits
     - 377,644
     - 1,854,140
     - 20
   * - pipeline_fills
     - 751,578
     - 2,877,965
     - 35
   * - pipeline_bypass
     - 1,557,638
     - 7,632,287
     - 75
   * - pipeline_caps
     - 792,442
     - 3,419,047
     - 30
   * - pipeline_flush
     - 2,690,413
     - 13,275,465
     - 115

Each model carries seeded bugs, selected by its constant ``BUG``. You set it with ``MESSAGES_BUG`` or ``PIPELINE_BUG``, and the target then expects the checker to find an error. A pipeline bug runs only in the configuration that reaches it. For example, this run must end with the acknowledgement fault of finding R1:

.. code-block:: sh

   make model-pipeline PIPELINE_BUG=1

``make model-seeded`` runs every seeded bug of both models and fails if any of them is not found. The bugs are listed in `Seeded bugs`_.

Message model
-------------

The message model has five agents: the compute unit, the block, the L2 TLB, the invalidation source with the page table, and the register port. Each rule is one message or one internal step, taken atomically. A message that its receiver does not expect stops the check with an error. These are a fill beat for an identifier that no entry waits on, beat 1 without beat 0, a read for an identifier that is still owed a fill, an acknowledgement with nothing outstanding, and a load response that the compute unit has not asked for.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Size
   * - Lines
     - 2, in one set of one page, with one memory type
   * - Data values
     - Two, and a store always writes the value that the line does not hold
   * - Miss-queue entries
     - 1, so that the second line finds the queue full
   * - Write-through places
     - 2
   * - Pending list
     - 2 entries, and one more invalidation offered by the source
   * - Load responses in flight
     - 1

The block answers a load at once from its cache slot, or allocates an entry and queues a read. A store gets fast permission when its line is present with write permission and no entry is pending, updates the line when it is fast and covers its words, and otherwise invalidates a present line. It marks a queued entry of its line stale. Reads and stores leave in one queue in acceptance order. The L2 TLB takes the oldest request, applies stores to its memory, and answers a read with the memory data and the page permission at the time it takes the read. Fills come in two beats, and other messages may fall between them. Beat 1 installs the line with the least of the fill permission, the entry's cap and every pending entry, unless the entry is stale or flush-marked or the result has no read permission.

An invalidation caps every queued entry when it is taken and is acknowledged once the walker has visited the set after it was taken and the L2 TLB has taken every store that was queued when it was taken. A flush marks the queued entries, and each entry allocated while it runs, and ends with the next walker visit.

A reset of the block clears the block and sets ``in_reset``. The neighbours recover by the rules of :doc:`interface`, section Reset. The L2 TLB drops the fills that it owes, the invalidation source counts what it has sent as acknowledged, the compute unit cancels its load, and the stores still queued are lost. The data reference is then set back to the L2 memory.

Pipeline model
--------------

One model rule is one rising edge of ``clk``. The rule reads every register as it was before the edge and computes its value after the edge, so two updates of one flop at one edge are ordered explicitly. The rule's parameters are the inputs of that cycle: one request (load, covered store or partial store, to either line), ``l2_req_ready``, a fill beat 0 for an owed identifier (beat 1 always follows in the next cycle), and at most one of an invalidation offer with its page-table change or a register write that starts a flush.

.. list-table:: Work at each edge, counted from the edge that captures the slot in S0
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Load or store
     - Fill beat
   * - 0
     - Port register takes the request, or the oldest waiting beat if no request is taken
     - Pin register takes an arriving beat
   * - 1
     - Valid, write-permission and tag read of the set
     - Beat 0 chooses the victim and clears its valid and write bits, and reads the tag row. Beat 1 writes the merged row into both tag copies and sets the valid and write bits
   * - 2
     - Hit after the bypass, fast permission, pending-range compare. The store's write-through copy is placed
     -
   * - 3
     - Bank write or invalidate, stale mark, bank read, miss-queue entry and read
     - Bank write of the beat's half

The model places a missing load's miss-queue entry and line read, and a store's stale mark (decision 5), at edge 3, one edge later than the RTL, which places them at edge 2.

The model holds these tables: valid, write-permission and tag bits of one set of two ways with their bank data and replacement pointer, the miss queue with its stale, cap and flush marks, the L2 request register and the write-through places, the pin register and fill buffer, the pending list with its walk and drain counts, and the walker's read register. Stages 4 to 6 are a fixed delay with no inputs, so the model checks the load's data at edge 3, where the banks are read. The load's answer is then fixed.

Configurations
~~~~~~~~~~~~~~

Each configuration turns off some inputs or tables to finish within 300 s. The constants are set by ``mk/model.mk``.

.. list-table:: Pipeline configurations
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Inputs and sizes
     - Subject
   * - downgrade
     - Lines start present (any mix of read and read-write), stores, invalidations, L2 stalls, 2 pending entries, no loads or fills, data values fixed at zero
     - Drain before acknowledgement, walker timing, pending compare, acknowledgement order
   * - credits
     - Loads, covered stores, fills, L2 stalls, 2 miss entries, no invalidations or flush, data values fixed at zero
     - Store places, credits and the read in the L2 request register
   * - fills
     - Loads, covered stores, fills, 2 miss entries, data, L2 always ready
     - Stale marks, fill install, back-to-back fills, fill buffer, beat order
   * - bypass
     - As fills, with partial stores and 1 miss entry
     - Bypass behind invalidating stores
   * - caps
     - Loads, fills, invalidations, 1 miss entry, no stores, data values fixed at zero, L2 always ready
     - Caps at take, the install-time compare, walker against install
   * - flush
     - Loads, covered stores, fills, flush, 1 miss entry, L2 always ready
     - Flush marks and the end of the flush

Design decisions
~~~~~~~~~~~~~~~~

The pipeline model fixes these timings. The checks pass with them, and the seeded bugs show which of them are needed.

1. Beat 1 must take the slot directly behind its beat 0. It writes the tag row that beat 0 read, with the new tag in the victim way, into both tag copies in its cycle 1 and sets the valid bit at its edge 1. A beat 0 that follows reads the updated row and valid bits. Installing in cycle 3 instead lets the next fill to the set take the same way (bug 4).
2. ``req_ready`` for the next cycle is low while a beat waits in the pin register or buffer after the edge, not counting a beat that arrives at this edge, because ``l2_fill_valid`` is too late for that path. It is also low while S0 holds a beat 0, so that no request slips in front of beat 1 (bug 12). The RTL holds ``req_ready`` low in the second cycle after every beat, which this rule does not cover.
3. A fill is not made valid when a store to its line is in S1 or S2 at the install edge. With decision 1 only S2 can hold such a store, and it is the one store that is past the entry's stale mark at that point. A load at that point merges with the entry being freed and is answered as a miss.
4. The install sets its valid bit after every clear of the same edge. This keeps a store that invalidates the victim's old line, or a walker clear read from the old row, from removing the new line.
5. A store marks the queued entries of its line stale at its edge 3. At edge 2 it would miss the entry of a load taken one cycle earlier (bug 7).
6. The bypass in cycle 2 from S2 and S3 applies to stores as well as loads. The plan (:doc:`specification`, section Pipeline) names loads only, but a store one or two cycles behind an invalidating store of its line must be a store miss to keep the acceptance order of :doc:`interface` (bug 11).
7. A pending entry counts, as its drain, the stores in the places and in S0 and S1 after the edge that takes it. Each store that the L2 TLB takes lowers every count.
8. The walker reads the set at one edge, unless beat 1 writes the tag copies in that cycle, and clears at the next. The entries present at the read count as walked at the clear edge. An entry is removed, and ``inv_ack`` set, at the first edge at which it is both walked and drained, which is one edge after the clear at the earliest. Counting the walk at the read lets a store that read the write-permission bit before the clear pass the pending compare after the entry has gone (bug 8).
9. A store's write-through copy goes into the L2 request register when that register and the queue behind it are empty, or the register is taken at that edge, and otherwise to the tail of the queue. A read that enters at the same edge is older and goes first.
10. ``req_ready`` for the next cycle also needs free places for one more store: four places, less the stores in them, less one if the L2 request register holds a read, must be more than the stores in S0 and S1 after the edge. The count uses the takes of this edge, so ``l2_req_ready`` feeds it.
11. A miss-queue entry allocated at the edge at which a flush starts is flush-marked (bug 10).

Properties
----------

Both models check the same properties, each as an invariant or an assertion at the point where it can fail.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - The L2 TLB never takes a store with ``l2_req_check`` low on a page whose write permission was removed by an acknowledged invalidation. No valid line has more permission than the page allows once the invalidations that lowered it are acknowledged.
   * - Data
     - A load hit returns the value of the last store to its line taken before the load, or the fill data if there is none.
   * - Order
     - The L2 TLB takes requests in acceptance order, and acknowledgements come in the order the entries were taken.
   * - Flush
     - No line of the flushed type is present when the flush ends, and no line fetched before the end is made valid later.
   * - Progress
     - Once the environment stops adding work, while the L2 TLB keeps taking requests and answering reads, every invalidation is acknowledged, every read is answered and every load gets its response.
   * - Pipeline
     - No accepted request waits: every store finds a place at edge 2, and no beat finds the pin register and buffer full. No line is in two ways. A line is present exactly when a fill made it valid and nothing has removed it since. Beat 1 follows its beat 0 in the next slot.
   * - Interface rules
     - A store taken in the cycle before a pending entry was taken, or later, is sent with ``l2_req_check`` high. So is a store behind an invalidating store of its line.

The ownership bound needs care when one page has several invalidations in flight. After an acknowledgement, a line may still hold the permission that a younger, unacknowledged page-table change granted. The bound is therefore the greatest new permission among the acknowledged invalidation and every younger one still outstanding. The first version of the message model used the page's current permission and reported a false error.

Progress is checked by draining, since rumur's liveness search was far too slow at these sizes. A rule that can fire at any point stops new work. From then on, every rule that remains either retires work or is the idle rule, which is enabled only when no work is left. The message model reports a deadlock if it gets stuck with work left. In the pipeline model the L2 TLB is always ready and answers the oldest owed read while draining, and an assertion fires after eight cycles in a row without progress.

What the models leave out
-------------------------

- Both models hold one page, so every invalidation matches both lines. Range arithmetic, VMID compare and a count of zero are not modelled.
- A line holds one data value. Halves and byte masks are merged, except that a partial store invalidates a hit.
- ``CTRL.HIT_EN`` and ``CTRL.FAST_STORE_EN`` are held at one.
- A failed permission check at the L2 TLB is not followed. The L2 TLB applies every store, and it gives a fill exactly the page's permission.
- The compute-unit rule that a store waits for an older overlapping load of its wavefront to hit (finding R5) is not modelled.
- The pipeline model has no reset. The message model covers reset and its recovery rules.
- The pipeline model's set has two ways and two lines, so a fill never evicts a valid line unless a line is in two ways. The hazard of a load to a line being evicted is not explored.
- The walker covers one set, so a walk is one read and one clear.
- No pipeline configuration combines fills with L2 stalls and invalidations, or stores with fills and invalidations. A fault that needs all of them together is not excluded.
- The progress check covers draining only. Starvation of one invalidation under unending traffic is not checked.
- The order check relies on one request queue behind the L2 request register. The model asserts that a read and a store entering at the same edge keep acceptance order.

Findings
--------

1. **Four write-through places are the least that works.** A load that misses places its read in the L2 request register at edge 3 without a credit, and in the first arrangement of the plan that register was one of the four store places. With four places the credit rule still holds, because the register can go to a read only when no store is placed. With three places the model loses a store (load miss, then stores in the next three cycles, L2 stalled from the cycle the read is offered). The interface now states the rule as at most four outstanding stores, which reads do not count against, and the RTL keeps a store's place until the L2 TLB takes it.
2. **A load two or three cycles behind beat 1 hits.** With decision 1, a load of the line taken two cycles after beat 1 was on the fill port sees the installed line and hits with the fill data. The interface first said that a load one to three cycles behind a fill beat of its own line is answered as a miss. The data is correct, so the interface now states the outcome as free up to 5 cycles after beat 1.
3. **The store bypass is needed only for the check bit.** With a bypass for loads only, every property holds except that a store behind an invalidating store is sent with ``l2_req_check`` low (2,176,262 states without the check). Decision 6 keeps the interface rule.
4. **Two beats of buffering are enough.** The fills and credits configurations never hold more than two beats, one in the pin register and one in the buffer. The three-beat buffer of the architecture has one spare entry.
5. **The install-time pending compare never changed a result.** In the caps configuration, removing it leaves every check passing, because each queued entry is capped when an invalidation is taken and a read taken later sees the new page permission. This rests on the invalidation source changing the page table before it offers the invalidation. The interface now states that order. If the source offered first, a read taken in between would get the old permission, and a fill that arrives after the acknowledgement would install it.
6. **The pending compare of finding R10 is an interface rule, not a safety need.** A store taken one cycle before an entry is counted in the entry's drain (decision 7), so it cannot reach the L2 TLB unchecked after the acknowledgement even if it is fast. The model checks the rule as an assertion of its own (bug 6).
7. The seeded bugs confirm the fixes of findings R1, R2, R3, R4, R7, R8 and R10. Each removed fix gives a counterexample within seconds.

Seeded bugs
-----------

.. list-table:: Message model (``MESSAGES_BUG``)
   :header-rows: 1
   :widths: 6 50 44

   * - Bug
     - Change
     - Check that fails
   * - 1
     - Acknowledge without waiting for queued stores (R1)
     - Unchecked store after its downgrade was acknowledged
   * - 2
     - A store does not mark a queued entry of its line stale
     - Load hit returns old data
   * - 3
     - An invalidation does not cap queued entries
     - No line holds more permission than its page
   * - 4
     - A flush does not mark queued entries
     - Line fetched before a flush made valid after it
   * - 5
     - The L2 TLB keeps its owed fills across a reset (R7)
     - Fill beat 0 that no entry expects
   * - 6
     - A queued read goes ahead of an older store
     - L2 request taken ahead of an older one
   * - 7
     - A store taken by the L2 TLB does not lower the drain counts
     - Deadlock

.. list-table:: Pipeline model (``PIPELINE_BUG``)
   :header-rows: 1
   :widths: 6 12 46 36

   * - Bug
     - Run
     - Change
     - Check that fails
   * - 1
     - downgrade
     - Acknowledge without waiting for the drain (R1)
     - Unchecked store after its downgrade was acknowledged
   * - 2
     - fills
     - No install-time compare with stores in S1 and S2 (R2)
     - Load hit returns old data
   * - 3
     - credits
     - Credits ignore stores in S0 and S1 (R3)
     - No write-through place for a store
   * - 4
     - fills
     - Beat 1 installs in its cycle 3 (R4)
     - A line is present exactly when a fill made it valid
   * - 5
     - fills
     - No fill buffer behind the pin register (R8)
     - Fill beat with no buffer space
   * - 6
     - downgrade
     - Pending compare leaves out entries taken at edge 1 (R10)
     - Store on a pending page sent without a check
   * - 7
     - fills
     - Stale mark at edge 2
     - Load hit returns old data
   * - 8
     - downgrade
     - Walk counted at the walker's read
     - Unchecked store after its downgrade was acknowledged
   * - 9
     - bypass
     - No bypass for loads behind an invalidating store
     - Load hit returns old data
   * - 10
     - flush
     - Flush mark misses a flush that starts at the allocation edge
     - Line fetched before a flush made valid after it
   * - 11
     - bypass
     - No bypass for stores behind an invalidating store
     - Store behind an invalidating store sent without a check
   * - 12
     - fills
     - ``req_ready`` rises while beat 1 has yet to follow beat 0
     - Fill beat 1 not directly behind its beat 0
