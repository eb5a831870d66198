Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it. Each finding below has a failing case, the fix that was taken into the plan and :doc:`interface`, and the test or run that covers it. Findings R12 to R16 come from a second reading of the plan, and R17 onwards from the project's own work: the protocol models, the bench, and the trial runs of the flow. "Bench" names a run of the top-level testbench (``tb/``), and "model" a protocol model (``make model``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A store with fast permission waits in the write-through buffer while ``l2_req_ready`` is low. An invalidation of its page is taken, the walk ends and ``inv_ack`` is sent. The store then reaches the L2 unchecked on a page that is already read-only.
     - An entry is acknowledged only after the walk and after the L2 has taken every store taken before the entry. ``l2_req_ready`` never waits for ``inv_ack``.
     - Bench ``test=directed`` (``+case=r1``); message model
   * - R2
     - high
     - A fill makes line A valid in the cycles in which a store to A, which read the old tags and missed, goes to the L2. A stays valid with data from before the store. A load in that slot takes a second entry and can put A in two ways.
     - Requests in S1 to S3 compare their line with a fill being installed. A matching store leaves the line invalid, and a matching load is answered as a miss without an entry.
     - Bench ``test=directed``; pipeline model
   * - R3
     - high
     - One store a cycle while ``l2_req_ready`` falls. Up to four stores are still in the pipe and the two-entry buffer overflows.
     - Four store-only places (two stage registers and the buffer), counted by ``req_ready``.
     - Bench ``test=workload``, ``test=directed`` and ``test=random``; pipeline model (credits)
   * - R4
     - high
     - Fills A and B to one set interleave their beats. B0 reads the tag row before A1 writes it, so B1 writes back a row without A, or both take the same way.
     - Beat 1 follows beat 0 in the next cycle, and beat 1 writes the tag row and sets the valid bit in the same cycle.
     - Bench ``test=directed`` (back-to-back fills to one set, ``+case=r4``); bench assertion on the beat order
   * - R5
     - high
     - A wavefront loads X (miss) and then stores X. The reissued load returns the new value.
     - The interface states that a load is performed when it hits, and the compute unit holds an overlapping store until the older load has hit.
     - :doc:`interface`; the bench's compute-unit model; message model
   * - R6
     - high
     - ``rst_n`` is registered once. In the first cycle with ``rst_n`` high the logic is still in reset while ``req_ready`` would rise, and a load is lost.
     - Reset behaviour is defined on the registered reset, and the ready and acknowledge registers take their reset from the pin.
     - Bench ``test=reset``
   * - R7
     - high
     - A read is sent as id 0, and a reset clears the miss queue. A new read is sent as id 0, and the old fill is installed under the new line. An invalidation taken before the reset is never acknowledged.
     - Output ``l2_in_reset``. The L2 TLB discards owed fills, and the invalidation source counts outstanding invalidations as acknowledged.
     - Bench ``test=reset`` and ``test=directed`` (``+case=r7``)
   * - R8
     - high
     - A load is captured in the cycle in which fill beat 0 arrives. The beats take the next two slots and the load is answered late. ``l2_fill_valid`` arrives too late to lower ``req_ready`` in time.
     - A three-beat fill buffer. ``req_ready`` falls the cycle after a beat is registered, and each beat takes the first empty slot.
     - Latency assertion on every load in every bench run; bench ``test=directed`` (``+case=r8``, ``+case=beat_adjacency``)
   * - R9
     - medium
     - Pins on every fourth track of both layers give 7.8 pins per um, so 2,540 pins need 325 um of a 300 um edge.
     - M5 on every fourth track and M7 on every third, 10.4 pins per um, a row of about 245 um.
     - Pin placement script; floorplan check in CI
   * - R10
     - medium
     - The pending-range compare was split over S1 and S2. An invalidation taken at edge 1 had no first-half result, so a store captured at edge 0 got fast permission on a pending page.
     - The whole compare runs in S2 against every entry taken at or before edge 1.
     - Bench ``test=directed``
   * - R11
     - medium
     - The cell estimate left out 56 range comparators and the SRAM hold buffers; placed cells would be near 65,000 with ``MISS_DEPTH`` at 16.
     - The estimate has both. SRAM clock pins join the register tree after it is built. ``MISS_DEPTH`` is set from the first counts.
     - First synthesis and placement counts in ``runs/``
   * - R12
     - high
     - Lanes 0 to 3 store bytes 0 to 3 of one dword. A per-dword select keeps one lane and drops three. An AND-OR select stores the OR of two lanes that write the same byte.
     - Select per byte: the highest-numbered active lane whose offset and byte mask cover a byte gives it, for the banks and the L2 copy alike.
     - Bench ``test=directed`` (byte merge)
   * - R13
     - high
     - With the L2 stalled, S0 is in the L2 request register and S1 in the buffer. The L2 takes S0 at the edge where S2 is captured, S2 enters the request register and overtakes S1.
     - A store enters the request register directly only when no older read or store waits. The register is refilled from the oldest waiting request.
     - Bench ``test=random`` (order check on every L2 request)
   * - R14
     - high
     - A load miss takes the shared L2 request register, which the credits had counted as a store place. The fourth store then has no place and is lost.
     - The request register is no longer a store credit. Two store stage registers and the two-entry buffer give four store-only places.
     - Bench ``test=random`` and ``test=directed``
   * - R15
     - high
     - A fill of line X whose old data the L2 read before a flush arrives after the flush has finished and makes X valid with old data.
     - Miss entries allocated before a flush ends are marked, and a marked fill of a flushed memory type is not made valid.
     - Bench ``test=registers``
   * - R16
     - high
     - After a reset of this block alone the compute unit still waits for the loads in flight. Responses carry no identifier, so every later response goes to the wrong load.
     - Output ``rsp_in_reset``. The compute unit cancels every load not answered before it rose.
     - Bench ``test=reset``
   * - R17
     - medium
     - A store one or two cycles behind an invalidating store of its line reads the old valid bit and goes to the L2 with ``l2_req_check`` low, as if it still had fast permission.
     - The S2/S3 bypass of cleared valid bits serves stores as well as loads.
     - Pipeline model (bypass); bench ``test=directed``
   * - R18
     - high
     - With ``CTRL.HIT_EN`` low a store to a present line left the line unchanged. When hits were enabled again, a load returned data older than the store.
     - With hits disabled no store has fast permission, so a store to a present line invalidates it.
     - Bench ``test=directed``
   * - R19
     - medium
     - With ``CTRL.HIT_EN`` low a load to a present line misses, and its fill places a second copy of the line in another way.
     - The fill invalidates the older copy in the cycle in which it makes its own valid.
     - Bench ``test=replacement``; RTL assertion that a line matches at most one way
   * - R20
     - low
     - A load two or three cycles after beat 1 of its own line's fill sees the installed line, where the interface said it would miss.
     - The interface leaves the outcome free up to 5 cycles after beat 1 and requires the line to be seen from 6.
     - Pipeline model (fills); bench latency and data checks
   * - R21
     - high
     - The invalidation source offers an invalidation before it changes the page tables. A read taken in between gets the old permission, and its fill, arriving after ``inv_ack``, installs it.
     - The interface requires the page tables to change before the invalidation is offered.
     - Message model
   * - R22
     - medium
     - After the clock tree, a clock-gate enable computed by deep logic misses setup by 105 ps, because the gate is clocked earlier than its registers.
     - Clock-gate enables come from registers or short paths.
     - Run route-8 in ``runs/``: setup met within 10.3 ps after the tree, and the enables no longer among the worst paths
   * - R23
     - medium
     - Scan chains stitched only by location cross 147 gated clock branches. Hold repair in shift mode needed over 13,500 buffers and still missed by 70.9 ps.
     - Chains keep each clock gate's flops together, with lockup latches where a chain changes branch, and the gated branches and the macro net are balanced to the register latency.
     - Runs route-8 and route-9 in ``runs/``: hold after the tree met with 3,711 buffers where cts-7 ran out at 18,391; the scan shift simulation and the floorplan check trace every latch
   * - R24
     - medium
     - An invalidation that keeps write permission is acknowledged. A store to its range, taken one or two cycles before ``inv_ack``, reaches S2 after the range has left the pending list and goes to the L2 with ``l2_req_check`` low.
     - The downgrade unit keeps the two ranges acknowledged last and checks S2 stores against them too.
     - Bench ``test=directed`` (``+case=walk_end``)
   * - R25
     - medium
     - A clock gate drives up to 833 registers spread over all 16 banks. Its subtree is four levels deep, the tree builder balances it against shallow gated branches only coarsely, and on global-route parasitics data between the two kinds misses hold by 61 ps.
     - Every clock gate with more than 64 registers is cloned after global placement, one copy for each group of nearby registers. Closed: in run signoff-16, hold is met at every corner (+0.3 ps at FF) and no clock pin is over 60 ps.
     - Run route-9 in ``runs/``, and run signoff-16 (sign-off's slack and clocks items)
   * - R26
     - medium
     - The clock tree's nets route on M4 and M5 (the lowest clock layer is M4). M4 is blocked over every bank macro and the channels between the bank columns are full on M4 and M5, so leaf nets near the columns detour: one with four loads within 30 um climbs 45 um and back in its global route, and bank 12's clock arrives 153 ps after the registers that feed it, which misses hold by 44.9 ps at FF. Clock slew reaches 162.7 ps at 63 pins against 60 ps.
     - Partly fixed: the global route takes the clock tree's nets on M5 to M7, above the macros (``flow/global_route_layers.tcl``). On signoff-12's tree, banks 12 and 13 were then clocked at 275 ps against 363 ps (fast corner, other banks 230 to 240 ps), and hold after repair read +8.7 ps against -45.7 ps. The leaf nets still route on M4 and below, and leaf buffers placed across a column from their registers keep the worst clock slews (trial grt-14d moved them and left the worst at 240.9 ps). Open for clock slew. In signoff-15 the leaf nets were split so that no macro lies between the sinks of one buffer, and the tree was built obstruction-aware with a buffer every 60 um (``flow/clock_leaf_split.tcl``, ``flow/cts.mk``): clock slew fell to 71.1 ps at 10 pins, but hold misses by 17.6 ps at FF on the write data of bank 13 (``u_bank_13.u_sram/wd_in[56]``), whose clock arrival was not traced. Open for clock slew and for that hold miss. Bank 13's clock pin arrived 97 ps after the mean of its registers through a tap net of four loads over 91 um; the SRAM clock taps are now weighed at 1 ps/um of wire (``flow/post_cts.tcl``), and leaf nets over 55 ps at the slow corner are cut in two (``flow/clock_leaf_slew.tcl``). Closed in signoff-16: clock slew 43.0 ps at TT with no pin over 60 ps, hold met at every corner (+0.3 ps at FF), port skew 38.5 ps at SS.
     - Trials grt-14a and grt-14d, and run signoff-14 (hold met at every corner, clock slew still open), runs grt-15 and signoff-15, trials grt-18a and grt-18b, and run signoff-16, in ``runs/``
   * - R27
     - medium
     - The ECO closes the last hold misses by swapping clock buffers above a capturing register to SLVT, which moves the clock of every register behind each buffer by a different amount at each corner. The clock plan had no such skew, and the tree is built from LVT buffers.
     - The step is written into the clock plan (Clocking, reset and test, in :doc:`specification`), with the buffers, the sinks behind each, their arrival shift at SS, TT and FF and the port register skew after. ``make clock-swaps`` measures it on a build.
     - Run signoff-25 (two buffers swapped: bank 12's SRAM clock 13.6 ps earlier at SS, six registers 5.1 ps earlier; port register skew 39.7 ps at SS), in ``runs/``
   * - R28
     - medium
     - ``scan_en`` was held at 1 by a case analysis in scan mode and at 0 in functional mode, and the flow false-pathed its setup. Its transitions into the 11,431 scan enables and the clock gates' test enables were timed in no mode.
     - Scan mode leaves ``scan_en`` free at the 10 ns clock, so both of its edges are timed to every scan enable and test enable.
     - Run signoff-25: scan mode's worst setup path now starts at ``scan_en`` (+2,222.6 ps at SS), and the timed endpoints rose from 52,534 to 64,223, in ``runs/``
   * - R29
     - high
     - Beat 0 chose its victim in S1 and saw only the invalidating store in S3. A store directly ahead of it, which decides in S2 whether it invalidates, could free a way of the full set after the choice, so the fill evicted a valid line by the pointer and left the freed way empty.
     - A flag registered with beat 0 marks a store of the fill's set directly ahead. In S2 beat 0 then takes the freed way when the pointer chose its victim or the freed way is lower, and the pointer stays. The reference model applies the victim rule after every store, with no window.
     - Bench ``test=replacement`` (``+case=free_way`` of ``test=directed`` alone), which fails on the RTL of release 1.1 and passes on 4f8852c
   * - R30
     - high
     - The fill cap compared beat 0 in S1 with the pending list only. An invalidation still in the pin register, taken in the cycle before beat 0's slot (the cycle of beat 1 at the latest), did not cap the fill, and the miss queue's sweep came after the install, so a line could be made valid against an invalidation to no permission.
     - Beat 0 is also compared with the range in the pin register, which covers every invalidation taken up to the cycle of beat 1. A later one may or may not cap the fill, and its walk covers the line (:doc:`interface`, Fills).
     - Bench ``test=directed`` (``+case=inv_at_beats``): 13 of 16 invalidations to no permission taken with beat 1 fail on the RTL of release 1.1. Its read-only cases pass on both RTLs, because a pending range already blocks fast stores, so they show nothing about the mend.
   * - R31
     - medium
     - The register port acknowledged an access offered in the cycle after ``rst_n`` rose, while the registered reset still held the logic, and performed it.
     - The port takes no access while the registered reset is high.
     - Bench ``test=reset`` (``+case=reset_access`` of ``test=directed`` alone), which fails for every reset length from 1 to 4 cycles on the RTL of release 1.1
   * - R32
     - medium
     - The tree builder copies a clock gate whose registers stand in clusters far apart and moves some of them to the copy. It does so after the scan chains are stitched by clock branch, so in signoff-30 one chain step (``u_pipe.fill_pointer`` to ``u_pipe.fill_keep_read_q``) crossed from ``u_pipe.u_cg_fill_way.u_icg`` to its copy without a lockup latch.
     - After the tree, every chain step whose two flops hang on different clock branches and have no lockup latch between them gets one, clocked like the launching flop (``flow/post_cts.tcl``). Holding the clock gates in place during the tree stops the copies, but it also stops the tree builder from centring each gate on its registers: in trial-31a the gate of the fill way then led its registers by 190.6 ps and setup after the tree's repair ended at -18.5 ps, so that was not taken.
     - Floorplan check, item ``scan: lockup latch at each change of clock branch``: fails on signoff-30, passes on the clock tree database of trial-31c (one latch added); run signoff-31, in ``runs/``
   * - R33
     - medium
     - Two clock tree faults of signoff-30 failed sign-off's ``clocks``. Three port registers (``u_pipe.p_valid``, ``rsp_valid``, ``rsp_miss``) sat under a leaf buffer 126 um from its level-2 parent and were clocked 59.5 ps after the mean at SS, against 46.9 ps; the placement estimates of the tree stage already gave them 67 ps at the slow corner (probe port31). And the flow's leaf cut, which halves a leaf over 55 ps of slew at the median of its sinks, cut a leaf with two registers on one side of a bank and four 80 um away three to three, which left ``u_pipe.mq_line[44]`` 121 um from its buffer (74.7 ps of clock slew at TT, against 60 ps), and left the tree builder's dummy load 98 um behind the moved buffer.
     - After the SRAMs are hung on the tree, a leaf buffer whose port registers are over 25 ps late at either corner is fed from the tap of the ungated tree that brings them nearest the mean, of five tried and measured on the stage's estimates, and BUFx4 stages go in front of it while it is over 15 ps early (``flow/post_cts.tcl``). On trial-31d's tree this took the worst port register from 71.2 to 33.8 ps on those estimates (leaf of ``u_pipe.p_valid`` fed from the root net through two stages). A leaf is cut at the widest gap between neighbouring sinks where that gap is over 20 um, else at the median, and a moved tree buffer takes its dummy loads with it (``flow/clock_leaf_slew.tcl``, ``flow/clock_leaf_split.tcl``).
     - Sign-off's ``clocks``: fails on signoff-30; run signoff-31, in ``runs/``
   * - R34
     - medium
     - The reset check of the netlist took the OR of the 16 ``scan_out`` bits as one control output. Each bit is the last flop of a chain, and the chains ended on data flops that nothing loads in reset, so their values stay unknown; one chain ending on a flop set to 1 hid the rest. In signoff-30 no chain did, and the OR was unknown in cycles 2 to 5; with each bit checked on its own, 15 bits stay unknown through cycle 39.
     - Each chain ends on a flop that reset sets: a flop whose D is driven by a gate that reads the registered reset, and, behind a clock gate, whose clock gate's enable is driven by such a gate too (``flow/scan_stitch.tcl``). The reset check counts each ``scan_out`` bit on its own (``tests/xcheck/l1d_xcheck_tb.sv``).
     - Own check ``xcheck_netlist``: the check with each bit counted fails on signoff-30's final netlist and passes on the clock tree database of trial-31c; run signoff-31, in ``runs/``
   * - R35
     - medium
     - The global route's repair aims each net 20% under the libraries' slew limit of 320 ps on its own estimate, and puts each output port buffer on its pin, so the wire from the logic to that buffer is as long as the logic is far from the pin. On those nets the estimate reads low: against the flow's extraction of signoff-31's layout at the slow corner, the slew was 1.26 to 1.32 times the estimate at the median from 40 um on, and up to 1.82 times (probe slew32). In signoff-31 the INVx1 behind ``l2_req_data[357]`` drove its port buffer over 121 um and read 212 ps on the estimate and 357 ps at sign-off.
     - After the last slew repair, every output port buffer's net whose worst pin reads over 150 ps on the global route's estimate gets a stronger driver: an inverter or buffer is sized up a step a round, up to x8, and any other driver gets a BUFx4 beside it (``flow/port_net_drive.tcl``). Every such net over 250 ps extracted in signoff-31 read 162.8 ps or more on the estimate. On signoff-31's clock tree database the step took 247 of 1,177 nets in one round (241 drivers sized up, 6 buffers), with setup and hold at the end of the stage as before it.
     - Sign-off's ``electrical``: fails on signoff-31, passes in signoff-32 (worst 303.7 ps at SS); run records in ``runs/``
   * - R36
     - low
     - The step of R35 named each buffer that it added and the net from the driver to it alike (``port_drive_1`` to ``port_drive_6``). SPEF names a net's inner nodes ``NET:N``, and OpenSTA read those nodes as pins of the instance of that name, which do not exist (STA-1652), and dropped their resistors and capacitors: the six nets were timed without their wire, and the views stage of signoff-32's first part stopped on them.
     - The final stage renames every net that shares its name with an instance before the final database, netlist and extraction are written (``flow/final_names.tcl``).
     - The views stage's check that every loaded net is fully annotated, and sign-off's ``parasitics``: the first fails on signoff-32's first part; both pass in its second part; run signoff-32, in ``runs/``
