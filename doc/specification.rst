Specification of l1d
====================

PORCUPINE-L1D is the vector L1 data cache of one GPU compute unit. It holds 32 KB in 4 ways of 128-byte lines (64 sets), is virtually tagged, and writes through to the L2 without allocating on a store miss. One coalesced request is taken each cycle. A load reads or a store writes up to 16 dwords of one half-line, and a load that hits returns all 16 lanes 6 cycles after the request is registered. Translation happens only on a miss, at the shared L2 TLB beside the L2, which sees the same page tables as the CPU.

The block is one level, ``l1d``, implemented flat in ASAP7 at 937.5 ps (1.0667 GHz, one sixth of the LPDDR5X-6400 data rate). Everything that is seen at its ports and registers is specified in :doc:`interface`. This document gives the plan behind it: the pipeline, the memories, the floorplan and clocking, and the sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Request pipe
     - Port registers, stages S1 to S6, response register, bypasses and fill matching
   * - Tags
     - Lookup copy and walker copy, one 64 x 256 macro each, with 512 valid and write-permission flops
   * - Data
     - 16 banks of 256 x 64, bank b holding byte offset [6:3] = b of every line, with a 16 x 16 dword crossbar in each direction
   * - Miss queue
     - ``MISS_DEPTH`` line addresses with VMID and marks, merged by line
   * - Write-through path
     - Two store stage registers, a two-entry buffer and the shared L2 request register
   * - Fill path
     - Fill pin registers and a three-beat fill buffer
   * - Downgrade unit
     - Pending list of 8 ranges, walker over the walker tag copy, acknowledgements, flush
   * - Register port
     - CTRL, FLUSH and STATUS

Pipeline
--------

Every request and every fill beat takes one slot. The port register captures a request at edge 0, and stage n ends at edge n.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - The set index reaches the lookup tag macro. The set's valid and write-permission flops are read. The write crossbar decodes, for each byte of the half-line, which lane writes it.
   * - S2
     - The four tag entries are compared (tag, VMID, valid, read permission) to give hit and way. The store's page is compared with every pending range taken at or before edge 1. Fast permission is decided. The write crossbar steers data and byte enables into address order, and the store's write-through copy is captured at edge 2. A missing load allocates its miss entry at edge 2.
   * - S3
     - Bank address ``{set, way}``, chip enable, write enable and data reach the eight banks of the half. An invalidating store clears the valid bit.
   * - S4
     - Read data is registered at the mouth of each bank column, after the half select.
   * - S5
     - The read crossbar gives each lane the dword that its offset names.
   * - S6
     - The response register at the pins drives ``rsp_``.

Every bank sits on the same stages, so the load-hit latency is 6 cycles for all 16 banks by construction. A load in S1 or S2 behind an invalidating store in S2 or S3 sees the cleared valid bit through a bypass.

Stores
~~~~~~

The write crossbar merges lanes by byte, so that several lanes can write one dword. A store updates the line only when it hits with fast permission and covers every bank word that it touches. Any other store that hits invalidates the line in S3.

The write-through copy of every store is captured at edge 2. It goes straight into the L2 request register only when that register is empty, or its request is taken at that edge, and no older read or store is waiting. Otherwise it goes into the first free of the store places: two stage registers and the two-entry buffer. The L2 request register is refilled from the oldest waiting read or store, so the L2 channel keeps acceptance order. A line read takes its place in that order at edge 2 as well, so that a load miss followed by a store leaves no backlog.

A store holds one of four credits from the cycle in which it is taken until the L2 takes its request, also while it sits in the L2 request register. ``req_ready`` is high when the stores outstanding after the next edge, plus one that may be taken in this cycle, stay within four. A credit comes back three cycles after acceptance at best, and ``req_ready`` sees it one cycle later, so four credits keep one store a cycle while the L2 is ready. Reads take no credit.

Misses and fills
~~~~~~~~~~~~~~~~

A missing load allocates an entry at edge 2 unless its line already has one, the queue is full, or it met a fill of its own line. Each entry holds the line address and VMID, a stale bit (set by a later store to the line), a write-permission cap (cleared by a matching invalidation) and a mask of flushed memory types.

Fill beats are registered at the pins and wait in a two-entry queue behind the pin register, three beats in all. A beat takes the first slot in which no request is captured, and ``req_ready`` falls the cycle after a beat is registered, so a request that has been taken never waits. Beat 0 chooses its victim in S1 from the valid flops, with the bypass of an invalidating store in S3, and reads the set's tag row from the lookup copy. In S2, when the store directly ahead of it invalidates a way of the set in S3, beat 0 takes that way instead if its own choice came from the replacement pointer or is a higher invalid way, and the pointer then does not move. A flag registered in S1 marks a store of the fill's set directly ahead, so this correction reads registered values only. Otherwise beat 0 clears the victim's valid bit and moves the pointer in S2 from registered values. It writes its half of the banks in S3. A request right behind beat 0, and the walker's read, see the victim as cleared through a bypass. Beat 1 writes the other half, writes the merged row into both tag copies and sets the valid bit in the same cycle. The macros have no write mask, so this read-modify-write keeps the other three ways. The walker pauses for the cycle of the tag write.

Requests in S1 to S3 compare their line with a fill being installed. A matching load is answered as a miss without an entry. A matching store leaves the line invalid. In S1, beat 0 is compared with every range in the pending list and with the range in the invalidation pin register, which covers every invalidation taken up to the cycle of beat 1, and the fill keeps at most the permission of each matching range.

Downgrades
~~~~~~~~~~

An invalidation enters the pending list when there is room, with the end of its range computed on entry, so that each range check is two magnitude compares. On entry, every queued miss in its range loses write permission (or validity, for new permission none). The walker reads one set per cycle from the walker tag copy and, in the next cycle, compares its four entries against every active range, 32 comparators in all. The result is registered, and write permission or validity of each matching line is cleared one cycle later, masked by the valid bit at compare time. An entry is acknowledged once the walker has covered 64 sets after the entry was taken and the L2 has taken every store that was taken before it. A flush is a walk that matches every line, or every line of one memory type.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Organisation
   * - Lookup tags
     - fakeram7_64x256
     - 33.25 x 46.8
     - 64 sets of 4 ways of 64-bit entries: tag VA[47:13] (35 bits), VMID (4), read permission (1), memory type (2), unused bits written as zero
   * - Walker tags
     - fakeram7_64x256
     - 33.25 x 46.8
     - The same contents, written together with the lookup copy
   * - Data banks 0 to 15
     - fakeram_256x64
     - 16.72 x 42.0
     - Bank b holds byte offset [6:3] = b of every line, at word address ``{set, way}``

Valid and write permission of the 256 lines are 512 flops. The macros have typical-only Liberty and their pins on the left edge on M4. Every timing figure that rests on them is an estimate. The kit ships no usable behavioural model of either, so the project keeps its own models in ``sim/``.

Clocking, reset and test
------------------------

One clock, ``clk``, enters at the middle of the north edge. The constraints are in ps and fF. Functional mode holds ``scan_en`` low. Scan mode runs ``clk`` at 10 ns and leaves ``scan_en`` free, so that shift and capture paths are timed together, and both edges of ``scan_en`` are timed into every scan enable and clock-gate test enable within the shift period. Uncertainty is 30 ps for setup and 8 ps for hold in both modes, with 5% derates early and late and 10% on the SRAMs, whose views are typical-only.

The reset is synchronous, because ASAP7 has no scan flop with an asynchronous reset. ``rst_n`` is registered once at the pin and distributed as a synchronous reset. The ready, acknowledge and in-reset registers take ``rst_n`` straight from the pin, so that they mark exactly the cycles in which the logic is in reset. The register port also takes no access in the cycle after ``rst_n`` rises, because the registered reset still holds the logic then.

Every flop is on one of 16 scan chains, stitched by placement, with a lockup latch wherever a chain passes from one clock branch to another. The tree builder copies a clock gate whose registers stand far apart after the chains are stitched, so the clock tree stage adds a latch at each chain step that such a copy splits. Each chain ends on a flop that reset sets, so that ``scan_out`` is known after reset in functional mode. Every register group with a load enable sits behind an ICG with its test enable on ``scan_en``, through the clock-gate wrapper.

The SRAM clock pins are hung on the register tree after it is built, so that they are clocked with the flops that feed them. That roughly halves the hold buffers that the SRAM inputs need (about 50 ps at every corner). After that, a leaf buffer whose port registers are clocked over 25 ps after the mean arrival of all registers, on the stage's placement estimates, is fed from an earlier buffer of the ungated tree, with BUFx4 stages in front of it where that makes it early, so that the port registers stay within the port skew limit of 46.9 ps.

The tree is built from LVT buffers. Where a hold miss is left on a path with no SLVT data cell to take back, the ECO swaps a clock buffer above the capturing register or SRAM to its SLVT twin, at most three levels up and never across a clock gate, so that the capture clock arrives earlier. A swap is kept only if hold improves and setup stays at or above 1 ps. It moves the clock of every sink behind that buffer by a different amount at each corner. In the released build (run signoff-25, ``make clock-swaps``) the ECO swapped two buffers, one level above their sinks:

.. list-table::
   :header-rows: 1

   * - Buffer (LVT to SLVT)
     - Sinks behind it
     - Arrival shift at SS, TT, FF
   * - ``sram_clock_u_bank_12.u_sram_0`` (``BUFx4``)
     - the clock pin of bank 12's SRAM
     - -13.6, -8.5, -5.3 ps
   * - ``clkbuf_3_4__f_u_l2_request.g_place[3].place_clk_split_3`` (``BUFx24``)
     - 6 registers of ``u_l2_request.g_place[3].address_q`` and one dummy load of the tree
     - -5.1, -3.4, -2.0 ps

The mean clock arrival over the 11,689 register and latch clock pins and its spread did not move (391.9 and 132.7 ps at SS). After the swaps the port register skew is 39.7, 37.8 and 36.3 ps at SS, TT and FF, within 46.9 ps, and the clock slew is 57.0 ps at TT, within 60 ps.

Floorplan
---------

The die is a rectangle of 2:1 with the long edge north, sized at RTL freeze so that standard cells and macros fill 48% of the core. The netlist of the frozen RTL (commit 41d2c80) gives the outline below. Each scan flop is counted at its own area, 0.073 um\ :sup:`2` more than the plain flop that synthesis maps. Width and height are rounded up to the site (0.054 um) and row (0.27 um) grid, and the core sits 2.16 um inside the die on every side.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Macros (16 of 16.72 x 42.0 um, 2 of 33.25 x 46.8 um)
     - 14,348.04 um\ :sup:`2`
   * - Standard cells, synthesised (84,217 cells, 11,431 of them flops)
     - 9,759.81 um\ :sup:`2`
   * - Standard cells with scan flops
     - 10,594.27 um\ :sup:`2`
   * - Core (width = sqrt(2 x area / 0.48))
     - 322.38 x 161.19 um, 51,964.4 um\ :sup:`2`, 48.00% filled
   * - Die
     - 326.70 x 165.51 um, 54,072.1 um\ :sup:`2`

- Pins: about 2,540 on the north edge, alternating M5 on every fourth track and M7 on every third, both at 0.192 um. That is 10.4 pins per um, so the row needs about 245 um. From west to east: lanes 0 to 15 (each lane's request and response bits together), the common request group, the L2 request channel, the fill channel, the invalidation channel, the register port and scan.
- Banks: eight columns along the south edge. Column k holds bank k (half 0) above bank k + 8 (half 1), since both feed dword slots 2k and 2k + 1. Columns face each other in pairs (R0 and MY), so each pair shares one pin channel of about 12 um for the bank data registers and the hold buffers of the macro inputs.
- Tags: the lookup copy sits in the middle of the bank row, under the common request pins. The walker copy sits at the east end, under the invalidation pins. Their pins face the compare and walker logic.
- Logic: the band between the pins and the macros holds the port registers under their pins, the crossbars under the lanes, and the miss queue, write-through path, fill registers and downgrade unit under the east pins.
- Power: M1 and M2 rails, M5 and M6 straps, sparse M7 straps, and an M8/M9 mesh with the supply pins on M9. Macro grids on M5 reach the M4 rails of every SRAM. Signals stay on M1 to M7.

The 48% holds at the freeze, before the flow adds cells. The clock tree, the hold and port buffers and the timing repair then add about a fifth to the standard-cell area (signoff-14 ended with 6,886 more cells and 12,697 um\ :sup:`2` of them, 52.0% of the core), so the final database is held to a bound of its own. That bound comes from placement. The placer spreads the standard cells to a target density of 40% of the area that the macros and their 1.08 um halos leave free, the density at which detailed routing of this block converges (at 55% the first routing pass left 36,545 violations). The final cells must therefore fit within 40% of that free area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Core less macros (14,348.0 um\ :sup:`2`) and halos (2,459 um\ :sup:`2`)
     - 35,157 um\ :sup:`2`
   * - Standard cells at the placement density of 40%
     - at most 14,063 um\ :sup:`2`
   * - Utilisation of the core at that bound
     - 54.7%

The floorplan check holds a database within 4 points of 48% until the clock tree is built, and to the cell bound above once it is.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Budget
     - Derivation
     - Figure
   * - S4 bank read
     - SRAM clock to output 218 ps derated by 10%, column wire 30 ps, half select 40 ps, setup 20 ps, uncertainty 30 ps
     - about 380 of 937.5 ps
   * - S5 read crossbar
     - 16:1 dword select 180 ps, up to 300 um of wire at about 70 ps per 100 um, setup and uncertainty 50 ps
     - about 440 ps
   * - S2 pending compare
     - Tag macro output, tag compare and the 8-range compare in one stage
     - about 480 ps
   * - Input port
     - 937.5 ps less 375 ps outside and 30 ps uncertainty
     - 532 ps to the first register
   * - Static IR drop
     - 2.5% of 0.7 V at the typical corner, with 1.2 mW for each data bank and 2.4 mW for each tag macro
     - 17.5 mV
   * - Vt mix
     - SLVT cells at most 32% of all cells, LVT otherwise
     - own check

Timing closure
--------------

The flow closes timing in two places. Placement and the clock tree repair setup to zero slack, the global route repairs it to 30 ps, and all three repair hold to 10 ps, on estimated parasitics. The global route gives the 30% of nets with the least slack their layers by resistance (``-resistance_aware``), so that they run on M4 to M7 where M2 and M3 would cost two to four times the resistance. The ECO on the routed database then swaps cells between their LVT and SLVT twins on the extracted parasitics until setup reads 2 ps at SS, with hold at or above zero at SS and FF and every slew within 320 ps. It moves no cell and changes no wire, so the extraction that it reads stays valid.

Every repair and the ECO time ``constraints/l1d_flow.sdc`` rather than the two sign-off modes. That file is the functional mode's constraints with ``scan_en`` free instead of held at 0, and with setup from ``scan_en`` false-pathed. It covers both modes for the following reasons.

- Functional mode. Freeing ``scan_en`` only adds paths (through the scan inputs and into the scan and test enables). Every path of functional mode is timed with the same clock, uncertainty, derates, driving cell, loads and port budgets.
- Setup in scan mode. Scan mode runs at 10 ns with 40% of the period outside every port and 2 fF on every output. The flow times the same paths at 937.5 ps with budgets of 375 to 515 ps and 2 or 4 fF, so a path that meets setup in the flow meets it in scan mode. Only the paths from ``scan_en`` are left to sign-off, since the flow false-paths them. In run signoff-25 the worst of them has 2,222.6 ps of slack at SS (``scan_en`` to the scan enable of ``u_read_path.s4_data[2]``).
- Hold in scan mode. Hold does not depend on the period. The clock network, the 8 ps of hold uncertainty, the derates, the driving cell and the minimum input and output delays of 0 ps are the same in both, and ``scan_en`` is free in both. The one difference is the load on the ``l2_*``, ``inv_*`` and ``reg_*`` outputs, 2 fF in scan mode against 4 fF in the flow, which makes their output paths a little faster in scan mode. Sign-off times them in scan mode. In run signoff-25 hold in scan mode equals functional mode's at every corner (+4.0, +11.6 and +0.2 ps at SS, TT and FF), and the worst output hold is +82.8, +54.0 and +36.9 ps (``scan_out[14]``) in both modes.

Margins
~~~~~~~

The margins follow from how far each estimate lies from the extraction that sign-off reads. Setup at SS and hold at FF at the end of the global route's repair, and on the routed base after extraction, before the ECO:

.. list-table::
   :header-rows: 1

   * - Run (flow)
     - Setup, global route
     - Setup, extracted
     - Lost
     - Hold, global route
     - Hold, extracted
   * - signoff-15 (baf4aaa)
     - -15.5 ps
     - -20.5 ps
     - 5.0 ps
     - -1.1 ps
     - -17.6 ps
   * - signoff-16 (a772c90)
     - -3.3 ps
     - -28.4 ps
     - 25.1 ps
     - -2.4 ps
     - +0.3 ps
   * - signoff-20 (a7dbc43)
     - -0.0 ps
     - -53.2 ps
     - 53.2 ps
     - +5.1 ps
     - -0.6 ps
   * - signoff-24 (4891011), signoff-25 (cc6236a)
     - +0.2 ps
     - -44.9 ps
     - 45.1 ps
     - +10.0 ps
     - -2.4 ps
   * - signoff-30 (7ce4816), resistance-aware layers and 30 ps of margin at the global route
     - +28.4 ps
     - -7.6 ps
     - 36.0 ps
     - +10.0 ps
     - -3.1 ps
   * - signoff-31 (f90a067), the same with the clock tree and scan chain changes
     - +18.6 ps
     - +7.6 ps
     - 11.0 ps
     - +9.4 ps
     - +4.1 ps
   * - signoff-32, signoff-33 (eb8e38a, release 1.2), the same with stronger drivers on the output port buffers' nets
     - +18.6 ps
     - +8.9 ps
     - 9.7 ps
     - +9.4 ps
     - +3.3 ps

The global route estimates long wires on M6 and M7 light (extraction gave 18% more capacitance and 41% more resistance than the estimate on the long nets that run mostly on M6) and wires on M2 heavy, while over all nets of 10 to 200 um it lies within 2% of extraction (run rc-16). The loss therefore depends on which paths the router puts high, and it moved from 5 to 53 ps as the flow changed. At one commit and thread count it does not move: signoff-22, -24 and -25 gave the same figures, and so did signoff-32 and -33, the second from an empty build folder. Without resistance-aware layers, the global route of the RTL after release 1.1 started its repair 321.4 ps short and ended it 54.3 ps short (signoff-28); with them the same placement started 14.5 ps short (probe grt-30, ``runs/trial-30.rst``).

.. list-table::
   :header-rows: 1

   * - Margin
     - Derived from
     - Derived value
     - Flow
   * - Setup, repair at the global route
     - The loss above, 45.1 to 53.2 ps in the last two flows
     - 45 ps or more, for a routed base that meets setup before the ECO
     - 30 ps; the ECO closes the rest (7.6 ps in signoff-30; in signoff-31 and -32 the routed base met setup)
   * - Setup, ECO
     - The ECO reads the same extraction as sign-off, and its setup agreed with sign-off's (signoff-24 and -25: 2.8 ps in both)
     - 1 ps or more
     - 2 ps
   * - Hold, ECO
     - The ECO's choice reads the eco variant's own extraction, whose hold agreed with sign-off's to 0.4 ps (signoff-25: 0.2 and 0.2 ps at FF, 3.6 and 4.0 ps at SS). The hand-off's flat timing of the views read the same worst hold between registers and up to 1.2 ps less on port paths (run handoff-25). The floor covers the larger of the two
     - 2 ps
     - 0 ps
   * - Slew, ECO
     - No gap is measured: the ECO reads sign-off's extraction, and in signoff-25 both found no pin over 320 ps, with sign-off's worst at 319.4 ps; in signoff-31 both found the same 3 pins over, which the ECO could not mend by swaps; in signoff-32 the ECO found one pin over and swapped its driver, and sign-off found none (worst 303.7 ps). The 10 ps (3% of the limit) leave room for an extraction or wire change that neither has seen
     - 310 ps
     - 320 ps, the limit

The setup margin at the global route was first tried without resistance-aware layers (run signoff-26): with 45 ps, the repair ended at -7.7 ps of setup and +3.1 ps of hold at FF, against +0.2 and +10.0 ps without it, because legalising the cells that it had resized cost 60 ps of setup. With resistance-aware layers, 30 ps took the repair to +28.4 ps with hold at +10.0 ps (trial-30c), and the flow keeps that margin. The margin does not reach the derived 45 ps, so the ECO still closes the rest. The hold and slew floors of the ECO were tried once (run eco-25). On signoff-25's routed base the hold floor of 2 ps could not be reached by swaps, and the slew ceiling took the worst slew at SS from 319.4 to 303.5 ps with one more swap and no other figure changed. No whole run was made with these floors. The flow therefore keeps the values in the last column, and the released figures carry the margins that the release notes list. The slew ceiling of 310 ps waits for a whole run of its own.

The slew repairs before routing aim 20% under the limit on the global route's estimate, which reads long nets low: on the output port buffers' nets, which run from the logic to a buffer on its pin, the extracted slew was 1.26 to 1.32 times the estimate at the median from 40 um on, and up to 1.82 times (probe slew32, ``runs/signoff-32.rst``). Those nets therefore get their own bar of 150 ps on the estimate (``flow/port_net_drive.tcl``); every such net of signoff-31 that was over 250 ps extracted read 162.8 ps or more on it. In release 1.2 (signoff-32 and -33) the worst data slew at SS is 303.7 ps, on a net of the ordinary repair, and the ECO swaps one driver for slew.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells (estimate)
   * - Request pipe and response registers
     - 2,600
     - 9,000
   * - Write crossbar and S1/S2 store registers
     - 1,200
     - 9,000
   * - Bank data registers and read crossbar
     - 1,100
     - 9,000
   * - Tag compare, valid and permission flops
     - 800
     - 4,500
   * - Bank write data and control
     - 1,100
     - 4,000
   * - Miss queue (16 entries)
     - 850
     - 4,000
   * - Write-through path and L2 request
     - 1,300
     - 3,500
   * - Fill registers
     - 600
     - 1,500
   * - Downgrade unit and register port
     - 750
     - 3,000
   * - Range comparators
     - 0
     - 8,000
   * - Fill buffer
     - 1,000
     - 1,500
   * - Synthesized total
     - 11,300
     - 57,000

Placement adds 5,000 to 9,000 hold, clock and repair buffers. ``MISS_DEPTH`` was to be set within 8 to 32 from the first synthesis and placement counts, to come nearest 50,000 placed cells (taps, fill and decap aside).

The estimate above proved far too low. The first full-size synthesis gave 86,076 cells with 11,648 flops at ``MISS_DEPTH`` 16, and placement 86,384. ``MISS_DEPTH`` moves the count by about 600 cells an entry, so no value in the accepted range comes near 50,000. It is set to 8, the nearest, which gives 81,258 synthesized and 81,858 placed cells (run place-6 in ``runs/``). The planned size is corrected to 82,000 placed cells, within the specification's ceiling of 100,000. The frozen RTL, with the registered fill head and the two acknowledged ranges, places 84,415 cells (run signoff-10). No function was cut. The account below shows where the difference lies.

Cells by unit
~~~~~~~~~~~~~

The table gives the synthesized standard cells and flops of each unit of the RTL of commit 4f8852c, which is the current ``rtl/``. It is generated by ``scripts/unit_cells.py``, which runs the flow's own Yosys synthesis with its settings unchanged, except that every module is kept (``SYNTH_HIERARCHICAL`` set to 1 and no minimum keep size), and adds each module instance into its row. It runs in about four minutes. The clock gates of every unit are counted in a row of their own. The 18 SRAM macros are not counted as cells. The plan columns repeat the estimate above, with its rows added up to match the units.

.. list-table::
   :header-rows: 1
   :widths: 22 42 9 9 9 9

   * - Unit
     - Contents
     - Flops
     - Cells
     - Plan flops
     - Plan cells
   * - Request pipe
     - Port register, S1 to S3 registers, tag compare, fill install with the tag row merge, bank and response control
     - 1,348
     - 4,568
     - 2,600
     - 9,000
   * - Line state
     - Valid, write-permission and replacement-pointer flops of the 256 lines, with their set decode and read selects
     - 704
     - 6,219
     - 800
     - 4,500
   * - Tags
     - Wrappers of the lookup and walker tag macros, with no logic of their own
     - 0
     - 0
     - none
     - none
   * - Write crossbar
     - Lane decode of every byte, S1 select, enable and data registers, byte steering, S3 bank write data
     - 1,344
     - 20,900
     - 2,300
     - 13,000
   * - Read crossbar
     - S4 half select and bank data registers, dword select of the 16 lanes, S5 and response registers
     - 1,600
     - 16,162
     - 1,100
     - 9,000
   * - Miss queue
     - 8 entries with their marks, the S2 line compare and the range check on entry (the plan had 16 entries)
     - 428
     - 4,835
     - 850
     - 4,000
   * - Write-through buffer and L2 request
     - Four store places (two stage registers and the two-entry buffer), request order, credits and the L2 request register
     - 3,188
     - 10,580
     - 1,300
     - 3,500
   * - Fill buffer
     - Fill pin register and the two-entry queue behind it, with the registered head fields
     - 1,709
     - 4,196
     - 1,600
     - 3,000
   * - Downgrade unit
     - Invalidation pin register, pending list of 8 ranges, the two ranges acknowledged last, walker and its 32 compares, store and fill range checks, flush
     - 1,080
     - 16,197
     - 750
     - 11,000
   * - Register port
     - CTRL, FLUSH and STATUS
     - 27
     - 114
     - in the downgrade unit
     - in the downgrade unit
   * - Clock gates
     - The 123 ICGs of all units
     - 0
     - 123
     - none
     - none
   * - Data banks
     - Wrappers of the 16 data bank macros, with no logic of their own
     - 0
     - 0
     - none
     - none
   * - Top level
     - Reset register, walker tag address select, buffers and the tie cell of ``scan_out``
     - 1
     - 35
     - none
     - none
   * - Total, kept hierarchy
     -
     - 11,429
     - 83,929
     - 11,300
     - 57,000

The plan counted the response register with the request pipe, the tag compare with the valid and permission flops, and every range comparator with the downgrade unit. Here the response register is in the read crossbar, the tag compare in the request pipe, and the range check on entry in the miss queue.

The flat synthesis of the flow gives 84,934 cells with 11,432 flops from the same RTL, 1,005 cells (1.2%) and 3 flops more than the kept hierarchy. The difference comes from technology mapping, since ABC maps the flat block as one netlist and the kept hierarchy one module at a time.

The flops came out close to the plan (11,429 against 11,300), so the estimate was low in the logic between them. The two crossbars take 37,062 cells against 22,000 planned. In the write crossbar each of the 64 bytes picks the highest of the 16 lanes that write it, and in the read crossbar each of the 16 lanes selects one of 16 dwords. The write-through path holds a full half-line in each of its four store places and in the request register, 3,188 flops against 1,300, and takes 10,580 cells against 3,500. The downgrade unit and register port take 16,311 cells (16,197 and 114) against 11,000. The request pipe and line state together stay below their estimate.
