Interface of l1d
================

The block is one clock domain. Every output is driven by a register, and every input is sampled at the rising edge of ``clk``. In this document, *cycle k* is the clock period that begins with rising edge k. A signal is "high in cycle k" when it is high at the edge that ends cycle k, which is where the block samples it. A valid/ready transfer takes place in a cycle in which both valid and ready are high.

``MISS_DEPTH`` sets the number of miss-queue entries (8 to 32). The identifier width ``ID_W`` is ``$clog2(MISS_DEPTH)``. The delivered block has ``MISS_DEPTH`` = 8, so ``ID_W`` is 3.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 937.5 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``req_valid``
     - in
     - 1
     - A request is offered
   * - ``req_ready``
     - out
     - 1
     - The block takes a request in this cycle if one is offered
   * - ``req_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``req_vaddr``
     - in
     - [47:7]
     - Virtual line address
   * - ``req_vmid``
     - in
     - 4
     - Virtual machine identifier
   * - ``req_half``
     - in
     - 1
     - Half-line select (address bit 6)
   * - ``req_offset``
     - in
     - 64
     - Dword offset within the half-line (address bits 5:2), 4 bits for each lane; lane i uses bits [4i+3:4i]
   * - ``req_lane_mask``
     - in
     - 16
     - Active lanes of a store
   * - ``req_wdata``
     - in
     - 512
     - Store data, 32 bits a lane; lane i uses bits [32i+31:32i]
   * - ``req_byte_mask``
     - in
     - 64
     - Store byte enables, 4 bits a lane; bit 4i+j enables byte j of lane i
   * - ``rsp_valid``
     - out
     - 1
     - A load is answered in this cycle
   * - ``rsp_miss``
     - out
     - 1
     - The load missed and carries no data
   * - ``rsp_data``
     - out
     - 512
     - Load data, 32 bits a lane, in lane order
   * - ``rsp_in_reset``
     - out
     - 1
     - High while the block's logic is in reset
   * - ``l2_req_valid``
     - out
     - 1
     - A request to the L2 TLB is offered
   * - ``l2_req_ready``
     - in
     - 1
     - The L2 TLB takes the request in this cycle
   * - ``l2_req_store``
     - out
     - 1
     - 1 for a write-through store, 0 for a line read
   * - ``l2_req_addr``
     - out
     - [47:6]
     - Half-line address of a store, line address of a read (bit 6 low)
   * - ``l2_req_vmid``
     - out
     - 4
     - VMID of the request
   * - ``l2_req_id``
     - out
     - ``ID_W``
     - Miss-queue entry of a read; zero for a store
   * - ``l2_req_check``
     - out
     - 1
     - A store that had no fast permission; the L2 TLB checks its permission. Zero for a read
   * - ``l2_req_data``
     - out
     - 512
     - Store data in address order (byte b of the half-line in bits [8b+7:8b]); not defined for a read
   * - ``l2_req_mask``
     - out
     - 64
     - Store byte enables in address order; zero for a read
   * - ``l2_in_reset``
     - out
     - 1
     - High while the block's logic is in reset
   * - ``l2_fill_valid``
     - in
     - 1
     - A fill beat is delivered (no ready)
   * - ``l2_fill_id``
     - in
     - ``ID_W``
     - The miss-queue entry that the fill answers
   * - ``l2_fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 63 of the line, 1 for bytes 64 to 127
   * - ``l2_fill_data``
     - in
     - 512
     - Fill data in address order
   * - ``l2_fill_perm``
     - in
     - 2
     - Permission of the page: bit 1 read, bit 0 write
   * - ``l2_fill_mtype``
     - in
     - 2
     - Memory type of the page
   * - ``inv_valid``
     - in
     - 1
     - A ranged invalidation is offered
   * - ``inv_ready``
     - out
     - 1
     - The block takes the invalidation in this cycle
   * - ``inv_ack``
     - out
     - 1
     - One invalidation is complete (a one-cycle pulse for each)
   * - ``inv_page``
     - in
     - [47:12]
     - First virtual page of the range
   * - ``inv_count``
     - in
     - 16
     - Number of pages in the range
   * - ``inv_vmid``
     - in
     - 4
     - VMID of the range
   * - ``inv_perm``
     - in
     - 2
     - New permission of the range: bit 1 read, bit 0 write
   * - ``reg_req``
     - in
     - 1
     - A register access is offered
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - The access of the previous cycle is done
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; held low in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Addresses and lines
-------------------

A line holds 128 bytes. The set index is virtual address bits 12:7 and the tag is bits 47:13, so a line lies in one 4 KB page, and its page number is address bits 47:12. A line is identified by its virtual address bits 47:7 together with its VMID. Two requests with the same address and different VMIDs name different lines.

A line is *present* when it is valid in one way of its set with read permission. It is never present in two ways. While hits are disabled, a load to a present line misses and fetches the line again. The fill then invalidates the older copy in the cycle in which it makes its own valid.

Requests
--------

The compute unit offers one request a cycle with ``req_valid``. The request is taken in a cycle in which ``req_ready`` is also high. The fields are sampled only in that cycle.

A load reads 16 lanes from one half-line, named by ``req_vaddr`` and ``req_half``. Lane i reads the dword at offset ``req_offset[4i+3:4i]``. ``req_lane_mask`` and the store fields are ignored for a load, and every lane is answered.

A store writes bytes of one half-line. Byte j of lane i is written when ``req_lane_mask[i]`` and ``req_byte_mask[4i+j]`` are both high. It goes to byte ``4*req_offset[4i+3:4i] + j`` of the half-line, with the value ``req_wdata[32i+8j+7:32i+8j]``. Several lanes can name one dword. Where more than one lane writes the same byte, the highest-numbered of those lanes gives the value. The bytes that no lane writes are left unchanged. The result is the store's *half-line data and mask*, which is used for the cache and for the L2 request alike.

Loads
-----

A load taken in cycle n is answered in cycle n + 7, with ``rsp_valid`` high for that cycle. That is 6 cycles from the register that captures the request at the end of cycle n to the register that drives the response. Every load is answered exactly once, in the order of acceptance, and with the same latency whichever bank it reads. Stores get no response.

On a hit, ``rsp_miss`` is low and lane i of ``rsp_data`` (bits [32i+31:32i]) holds the dword that lane i named. On a miss, ``rsp_miss`` is high and ``rsp_data`` keeps its previous value. While ``rsp_valid`` is low, ``rsp_miss`` is low and ``rsp_data`` keeps its previous value.

A load hits when its line is present and hits are enabled (``CTRL.HIT_EN``). Otherwise it misses. A load that misses sends a line read to the L2 TLB, unless the miss queue already holds an entry for its line, or the miss queue is full, or the load met a fill of its own line in the pipeline (see `Fills`_). In those cases the load is answered as a miss and sends nothing. The compute unit issues a load that missed again later.

Data seen by a hit
~~~~~~~~~~~~~~~~~~

A hit returns, for each byte, the value of the last store to that byte that was taken before the load, or, where no such store exists since the line was filled, the fill data. Requests take effect in the order in which they were taken, so a load taken in the cycle after a store to the same bytes returns the store's data if it hits, and a load taken in the cycle before the store returns the old data. The block never returns data older than a store that was taken before the load.

A load is performed when it is answered with a hit. A load that missed is not performed, and its later reissue returns the data at the time of the reissue. The compute unit must therefore not issue a store that overlaps an older load of the same wavefront until that load has hit.

Stores
------

The cache is write-through with no write allocate. Every store taken sends exactly one write-through request to the L2 TLB, with ``l2_req_store`` high, ``l2_req_addr`` = {``req_vaddr``, ``req_half``}, its VMID, and its half-line data and mask. A store whose mask is empty is still sent.

A store has *fast permission* when its line is present, the line's write permission is set, no pending invalidation range matches it (see `Invalidations`_), and both hits and fast stores are enabled (``CTRL.HIT_EN`` and ``CTRL.FAST_STORE_EN``). Its request then has ``l2_req_check`` low. Every other store has ``l2_req_check`` high.

The effect on the cache depends on the store's hit and mask. A *bank word* is an aligned 8-byte part of the half-line. A store touches a bank word when its mask enables any byte of it, and covers it when the mask enables all eight.

.. list-table::
   :header-rows: 1

   * - Case
     - Effect on the cache
   * - Line not present (a store miss)
     - None
   * - Line present, fast permission, every touched bank word covered
     - The line is updated with the store's bytes
   * - Line present, any other case
     - The line is invalidated

Order on the L2 request channel
-------------------------------

Line reads and write-through stores share the L2 request channel. They are offered in the order in which the requests that caused them were taken, so a read never overtakes an older store and a store never overtakes an older read or store. A read or write-through store is offered in the third cycle after its request is taken, unless an older one waits. Once ``l2_req_valid`` is high, the request and its fields stay unchanged until the cycle in which ``l2_req_ready`` is also high.

The L2 TLB may hold ``l2_req_ready`` low for any number of cycles. No request is lost or sent twice because of it. At most four stores are outstanding, from the cycle in which a store is taken to the cycle in which the L2 TLB takes its request, and reads do not count against them. ``req_ready`` is high in cycle c + 1 only if the stores taken before cycle c that the L2 TLB has not taken by the end of cycle c, plus one if ``req_ready`` was high in cycle c, are at most three. From a cycle c in which no read or store waits for the L2 TLB, while ``l2_req_ready`` stays high and no fill beat arrives from cycle c - 1 on, ``req_ready`` stays high, so one request a cycle of any mix is taken.

Misses and fills
----------------

A line read asks for a whole line, with ``l2_req_addr[6]`` low, ``l2_req_id`` naming its miss-queue entry, ``l2_req_check`` low and ``l2_req_mask`` zero. At most ``MISS_DEPTH`` reads are outstanding, and an entry is free again once its fill has been installed.

For each read that it has taken, the L2 TLB returns one fill of two beats, beat 0 in one cycle and beat 1 in the next, with the same ``l2_fill_id``, ``l2_fill_perm`` and ``l2_fill_mtype`` on both. Fills can come in any order, and one cycle after another, but the beats of two fills never interleave. The L2 TLB sends no fill for an identifier that has no outstanding read, and must give a fill no more permission than the page has when it takes the read.

Fills
~~~~~

A fill is written into the way chosen as victim when its beat 0 is processed: the lowest-numbered invalid way of the set if there is one, otherwise the way that the set's replacement pointer names. The pointer of each set is zero after reset and moves to the next way (modulo 4) each time it chooses the victim, which happens only when all four ways are valid. Choosing an invalid way leaves it where it is, even when that way is the one it names. Beat 0 invalidates the victim line. Beat 1 makes the new line valid, with its tag, VMID, memory type and permission, unless one of the rules below stops it.

The fill is written but not made valid when:

- a store to its line (either half, any mask) was taken after the load that allocated the entry;
- a flush that matches its memory type was running at any time between the allocation of the entry and the installation (see `Register port`_);
- its read permission (``l2_fill_perm[1]``) is low.

Its write permission is the AND of ``l2_fill_perm[0]`` and of every invalidation that caps it. An invalidation taken up to the cycle of beat 1 caps a fill when it matches the line and either was taken while the entry was allocated, or is still pending when the fill is installed. An invalidation taken after the cycle of beat 1 may or may not cap the fill, and its walk brings the line to the new permission before ``inv_ack``. An invalidation with new permission "none" stops the fill from being made valid.

A load taken 6 or more cycles after the cycle of beat 1 sees the installed line. A load or store that is in the pipeline while its own line is being installed behaves as if the line were not present: a load is answered as a miss and takes no entry, and a store sends its request with ``l2_req_check`` high and leaves the line invalid.

Requests taken in the cycle of a fill beat and in the next cycle are processed before the beat, and its victim choice sees their effects. Each beat then takes one pipeline slot, so ``req_ready`` is low in the second cycle after each beat, one cycle for each beat. The block takes a beat in every cycle, so fills arrive at up to 64 bytes a cycle.

Invalidations
-------------

An invalidation names the pages ``inv_page`` to ``inv_page + inv_count - 1`` of VMID ``inv_vmid``, and a new permission. A line matches when its VMID equals ``inv_vmid`` and its page number lies in that range. A count of zero matches nothing. A range that passes the top page ends at the top page.

.. list-table::
   :header-rows: 1

   * - ``inv_perm`` (read, write)
     - Effect on each matching line
   * - 0, any
     - The line is invalidated
   * - 1, 0
     - The line's write permission is cleared
   * - 1, 1
     - None

The invalidation source changes the page tables, so that the L2 TLB gives the new permission, before it offers the invalidation. The block takes an invalidation when its pending list of 8 entries has room, and ``inv_ready`` is low while the list is full. An entry stays pending until it is acknowledged. While an entry is pending:

- a store that it matches, taken in the cycle before the entry was taken or later, has no fast permission;
- a fill that it matches is capped as described in `Fills`_.

When the entry is taken, every queued miss that it matches is capped the same way.

The block acknowledges an entry with a one-cycle pulse on ``inv_ack`` once both of the following hold:

- every matching line has been brought to the new permission, by a walk over all 64 sets that starts after the entry was taken;
- the L2 TLB has taken the write-through request of every store that was taken in or before the cycle in which the entry was taken.

Acknowledgements come in the order in which the entries were taken, one for each entry. With f the number of cycles in which a fill writes its tags during the walk, ``inv_ack`` comes in the latest of these cycles: 69 + f cycles after the take, the second cycle after the L2 TLB takes the last store that the entry waits for, and the cycle after the older entry's ``inv_ack``. The L2 TLB does not wait for ``inv_ack`` to take requests.

A store taken in the cycle of an entry's ``inv_ack`` may still find the entry pending, or may find it retired. In the first case it has no fast permission. In the second it is judged by its line after the walk, which leaves it fast permission only when the range keeps write permission (``inv_perm`` = 1, 1). A store taken in a later cycle is not affected by the entry.

Register port
-------------

A register access is offered for one cycle with ``reg_req`` high. The block answers it in the next cycle with ``reg_ack`` high for one cycle, and with ``reg_rdata`` for a read. An access may be offered in every cycle. ``reg_rdata`` is zero in a cycle without ``reg_ack`` and when it acknowledges a write.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0
     - CTRL
     - read, write
     - Bit 0 ``HIT_EN`` (reset 1): when low, no load hits and no store has fast permission, so a store to a present line invalidates it. Bit 1 ``FAST_STORE_EN`` (reset 1): when low, no store has fast permission.
   * - 0x1
     - FLUSH
     - read, write
     - A write with bit 0 high starts a flush, unless one is running. Bit 1 ``BY_TYPE``: when high, only lines of memory type bits 3:2 are flushed; when low, every line. A read returns bit 0 high while a flush runs.
   * - 0x2
     - STATUS
     - read
     - Bits 3:0 pending invalidations (0 to 8). Bits 9:4 miss-queue entries in use (0 to ``MISS_DEPTH``). Bits 12:10 write-through places in use (0 to 4). Bit 13 walker busy. Bit 14 flush running.
   * - other
     - 
     - 
     - Read as zero; writes are ignored

A STATUS read shows the cycle in which it is requested. It counts an invalidation from the cycle after its take until the cycle before its ``inv_ack``, a miss-queue entry from the third cycle after the load that allocates it until its fill is installed, and a store from the second cycle after its take until the cycle in which the L2 TLB takes it. Walker busy is high from the second cycle after a take, or the cycle after the ``reg_ack`` of a flush, until the walk's last clear. Bits that the table does not name read as zero.

A write to CTRL that is acknowledged in cycle a applies to every request taken in cycle a or later. A request taken in cycle a - 2 or a - 1 sees either the old value or the new one, with both bits taken from the same value. A store under ``HIT_EN`` = 1 and ``FAST_STORE_EN`` = 0 before the write and the reverse after it therefore never has fast permission.

A flush walks all 64 sets and invalidates every line of the chosen memory type, and ends once the walk is complete. Fills of misses allocated before it ends are not made valid if they match its memory type, so a line that was fetched before the flush cannot become valid after it. Once FLUSH reads back zero, no line of that memory type that was fetched before the flush ended is present. A FLUSH read requested from the cycle of the ``reg_ack`` of the write that starts the flush to 65 + f cycles later returns bit 0 high, and a later one returns zero, with f the number of cycles in which a fill writes its tags during the flush.

Reset
-----

The reset is synchronous. If ``rst_n`` is low in cycles r to s, the block's logic is in reset in cycles r + 1 to s + 1. In exactly those cycles:

- ``l2_in_reset`` and ``rsp_in_reset`` are high;
- ``req_ready``, ``inv_ready``, ``reg_ack``, ``inv_ack``, ``rsp_valid`` and ``l2_req_valid`` are low.

Fill beats offered in cycles r to s and register accesses offered in cycles r to s + 1 are ignored. A request or invalidation taken in cycle r is discarded with the rest of the traffic in flight. The first cycle in which a request, an invalidation or a register access can be taken is s + 2, and the block handles it as in normal operation.

Reset clears the valid and write-permission bits of every line, the miss queue, the write-through places, the fill buffer, the pending list, the replacement pointers and the registers. The tag memories keep their contents, which no longer matter.

Each neighbour recovers by its own rule:

- The compute unit treats every load that was not answered before ``rsp_in_reset`` rose as cancelled. Stores that were taken and not yet sent to the L2 TLB are lost.
- The L2 TLB sends no fill beat while ``l2_in_reset`` is high, and discards the fills that it owes for reads taken before.
- The invalidation source counts every invalidation that was not acknowledged before ``l2_in_reset`` rose as acknowledged. That is correct because reset clears every valid bit.

Scan
----

``scan_en`` is low in functional operation. In scan shift it is high and ``clk`` runs at 10 ns. The 16 scan chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched during layout, and the RTL ties ``scan_out`` low.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one line or one resource. "Taken" refers to the cycle of the transfer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Load and store to one line in adjacent cycles, either order
     - Each sees the other exactly as in acceptance order (`Data seen by a hit`_).
   * - Two stores to one line in adjacent cycles
     - The cache and the L2 TLB see them in acceptance order.
   * - Stores from several lanes to one dword or byte
     - Merged by byte; the highest-numbered lane wins a byte that several write.
   * - A store that partly covers a bank word of a present line
     - The line is invalidated; the store goes to the L2 TLB.
   * - A load or store taken up to 5 cycles after beat 1 of a fill of its own line
     - The order is free. A load either hits with the new data or is answered as a miss. It sends a new read only if the fill was not made valid. While hits are disabled, it may also send one. A store either acts on the new line by the store rules, or goes with ``l2_req_check`` high and leaves the line invalid. From 6 cycles on, the line is seen.
   * - A store to a line whose fill is outstanding
     - The fill is written but not made valid.
   * - Fills to one set in consecutive cycles
     - Each takes its own victim; the second sees the first as valid.
   * - Load miss to a line that already has an entry
     - Answered as a miss; no second read is sent.
   * - Load miss with the miss queue full
     - Answered as a miss; no read is sent.
   * - Stores while ``l2_req_ready`` is low
     - ``req_ready`` falls when the four store places would run out. No store is lost or reordered.
   * - Invalidation taken one cycle after a store to its page
     - The store has no fast permission (``l2_req_check`` high).
   * - Invalidation taken while a fast store waits for the L2 TLB
     - ``inv_ack`` waits until the L2 TLB has taken the store.
   * - Invalidation of a matching line taken while its fill is outstanding, up to the cycle of beat 1
     - The fill gets at most the new permission (`Fills`_ gives the case of a later invalidation).
   * - Load taken before an invalidation is taken, or before the ``reg_ack`` of a FLUSH write that starts a flush
     - Not affected by it.
   * - Flush and a fill that is outstanding or arrives during the flush
     - The fill is not made valid if its memory type is flushed.
   * - Register write to CTRL and requests in the same cycles
     - Requests taken in or after the cycle of ``reg_ack`` see the new value; the two cycles before may see either.
   * - Reset of this block alone, in mid-traffic
     - See `Reset`_: unanswered loads are cancelled, owed fills discarded, unacknowledged invalidations counted as done.
