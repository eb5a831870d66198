Release notes
=============

Release 1.2
-----------

Release 1.2 is commit eb8e38a, tagged ``v1.2``. It is the first signed-off release of the RTL that mends three faults of release 1.1 against :doc:`interface` (RTL of 4f8852c). One ``make signoff`` in a fresh clone of that commit with an empty build folder (run signoff-33, ``runs/signoff-33.rst``) built the block from the RTL to GDS and its views, and ended in SIGNOFF PASS with every own check passing. The commits after it add run records, the floorplan note, these notes, the README and the pictures, and change no input of the flow.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Why
     - Evidence
   * - Beat 0 takes the way that the invalidating store directly ahead of it frees, when the pointer chose its victim or the freed way is lower, and the pointer then stays (6d2fbb2, 4f8852c)
     - A fill evicted a valid line of a full set while that store had freed a way of it (design review R29)
     - ``+case=free_way`` in ``test=replacement`` fails on release 1.1
   * - The fill cap also compares beat 0 with the range in the invalidation pin register (6d2fbb2)
     - An invalidation to no permission taken with beat 1 let the fill become valid (R30)
     - ``+case=inv_at_beats`` in ``test=directed``: 13 of 16 cases fail on release 1.1
   * - The register port takes no access in the cycle after ``rst_n`` rises (6d2fbb2)
     - An access offered then was acknowledged and performed while the logic was still in reset (R31)
     - ``+case=reset_access`` in ``test=reset`` fails for every reset length from 1 to 4
   * - The reference model applies the victim rule after every store, without the six-cycle window that release 1.1's model kept after an invalidating store
     - That window let the bench accept a fill that evicted a live line while a way was free
     - The case of a store freeing a way with beat 0 fails on release 1.1 with the new model
   * - The global route gives the 30% of nets with the least slack resistance-aware layers, in its first route and every incremental one (d3d5522), and its repair aims setup at 30 ps (7ce4816)
     - Without them the first global route of the mended RTL read its worst paths 240 to 321 ps short, and three runs ended the repair 54 to 129 ps short
     - On signoff-28's clock tree: first route -321.4 ps before, -14.5 ps after; repair end +28.4 ps (``runs/trial-30.rst``)
   * - Each scan chain ends on a flop that reset sets, and the reset check counts each ``scan_out`` bit (925353e)
     - The chains ended on data flops that reset never loads, so ``scan_out`` was unknown after reset; the check's OR of the bits had hidden that (design review R34)
     - The check with each bit counted fails on signoff-30's final netlist (15 bits unknown through cycle 39)
   * - The clock tree stage adds a lockup latch at each scan chain step that the tree builder's copy of a clock gate splits, feeds a port register leaf that is late against the mean arrival from an earlier tap, with BUFx4 stages where that makes it early, cuts a leaf at the widest gap between its sinks, and moves dummy loads with their buffer (6e4ed0d)
     - Signoff-30 failed ``clocks`` on port skew and clock slew, and the floorplan check on a chain step across a gate copy (R32, R33)
     - Trial-31d: the worst port register 71.2 ps from the mean on the stage's estimates before, 33.8 ps after (``runs/trial-31.rst``)
   * - The global route's repair sizes up the inverter or buffer that drives each output port buffer's net whose worst pin reads over 150 ps on its estimate, a step a round to x8, and puts a BUFx4 beside any other driver (d2d6435)
     - Signoff-31 failed ``electrical``: the INVx1 behind ``l2_req_data[357]`` drove its port buffer over 121 um, 212 ps on the estimate and 357.0 ps at sign-off; the estimate reads such nets 1.26 to 1.82 times low (design review R35)
     - Signoff-32 and -33: 247 nets taken, worst data slew at SS 303.7 ps, on another net (``runs/signoff-32.rst``, ``runs/signoff-33.rst``)
   * - The final stage renames every net that shares its name with an instance (eb8e38a)
     - The step above named its buffers and their input nets alike, and a SPEF reader took the nets' nodes for pins of the buffers and dropped them (R36)
     - Signoff-32's first part stopped in the views stage on six partly annotated nets; its second part: no net partly annotated
   * - :doc:`interface` states the ``req_ready`` rule cycle by cycle, the offer cycle of reads and stores, the order of a beat against the requests taken with it, the cap of a fill by invalidations up to beat 1, the latest cycle of ``inv_ack`` and of a flush, and what each STATUS field counts; :doc:`protocol_models` says where its pipeline model's edges differ from the RTL
     - Statements that were false for the RTL or left an outcome open
     - Documents only

Sign-off verdict
~~~~~~~~~~~~~~~~

Sign-off verdict: the ``make signoff`` of run signoff-33 ended in SIGNOFF PASS for ``l1d``, with 27 checks passed and lock, frozen, antenna, rebuilt, levels, faults and record not applicable: setup +8.9 ps at SS, hold +3.3 ps at FF, port skew 35.0 ps at SS, clock slew 29.2 ps at TT, worst data slew 303.7 ps at SS. The project's own checks passed 8 of 8, and ``make signoff`` exited 0.

Release verdict: ``signoff run signoff/l1d.toml --release -D flow=build/flow/results/asap7/l1d/eco -j 8 --out build/signoff/release`` on the same build, in the clone (14:12 to 14:40 UTC on 2026-12-26), ended in SIGNOFF PASS for ``l1d``, with 28 checks passed (``record`` compared 22 of 22 items against ``runs/signoff.csv``) and lock, frozen, antenna, rebuilt, levels and faults not applicable. In both runs the ``lock`` check was not applicable because the clone has no locked copy beside it. ``signoff run --only lock`` in the repository passed 2 of 2 items at a72930e, whose ``signoff/`` is that of the release commit.

Weaknesses
~~~~~~~~~~

Weaknesses of release 1.2, beside those of release 1.1 below:

- Output port nets. The bar of 150 ps on the global route's estimate rests on one probe of one layout (slew32: extracted slew up to 1.82 times the estimate on those nets), and the step looks at no other net; the worst data slew at SS, 303.7 ps, is on a 182 um net of the ordinary repair. The step names each added buffer and its input net alike, and only the final stage renames such nets, so the global and detailed routes' databases hold the shared names.
- Clock tree. A late leaf of port registers is fed anew from a tap chosen on an assumed 0.5 ps of wire delay a micron and measured on the stage's placement estimates; in signoff-31 and -32 it fed the leaf of ``u_pipe.p_valid`` from the root net through two BUFx4 stages over about 123 um. The tree builder still copies clock gates; each chain step that a copy splits gets a lockup latch after the tree.
- Scan. The chain ends are chosen by structure as flops that reset sets; only the reset check of the final netlist shows that they are. The last steps of some chains run up to 215 um. The stricter reset check, which counts each ``scan_out`` bit, was not run on release 1.1's netlist. Five chain ends now drive their ``scan_out`` port buffer and their logic loads through a BUFx4 that the global route's repair added.
- Timing. Setup passes by 8.9 ps at SS and hold by 3.3 ps at FF (signoff-33).
- Fill cap. The read-only cases of ``+case=inv_at_beats`` pass on release 1.1's RTL too, so they show nothing about the mend.
- Reference model. It tracks neither ways nor the replacement pointer. Once a set may hold four lines at beat 0, it accepts any eviction there until a miss, an invalidating store, an ``inv_ack``, the end of a flush or a reset settles the set, so which line such a fill evicts is checked only by the directed cases. It also accepts either outcome for loads and stores of a refetched present line taken from 2 cycles before beat 0 (looser than the interface up to beat 0 + 1), for the cap of a fill by an invalidation acknowledged between the missing load and beat 1 + 5, for the memory type of a flush in the 3 cycles before its FLUSH write and for fills that only partly overlap it, and for a miss with no line read while 7 or more miss-queue entries may be busy. The README lists each case.
- Views. The hand-off reading (``runs/handoff-33.rst``) agrees with sign-off within 0.5 ps at five of six corner and mode pairs. Setup in scan mode at SS reads 0.7 ps worse in the views, because their SDC counts the port budgets from a reference register chosen over the slow and fast corners together, where sign-off chooses one at each corner. The timing models met every budget in the wrapper and were not compared with the block group by group.

Release 1.1
-----------

Release 1.1 is commit cc6236a, tagged ``v1.1``. It is the first signed-off release of ``l1d``. One ``make signoff`` in a fresh clone of that commit with an empty build folder (run signoff-25, ``runs/signoff-25.rst``) built the block from the frozen RTL to GDS and its views, and ended in SIGNOFF PASS with every own check passing. The commits after it add that run's records, the hand-off reading, the integration notes, these notes and the README, and the targets ``make handoff`` and ``make clock-swaps``, which read a build and change no input of the flow.

The release contains:

- the RTL of the freeze (commit 41d2c80), unchanged since release 1.0,
- the testbench with its reference model, the protocol models and the sign-off configuration with the specification's locked limits,
- the flow, which ``make`` runs from synthesis to the final database and GDS, and the timing ECO on the routed database (``make eco``), which swaps cells between their LVT and SLVT twins and changes no wire,
- ``make views``, which writes the hand-off views from the database that sign-off reads (:doc:`integration`),
- the project's own checks (``scripts/own_checks.sh``) with their bad inputs under ``tests/cases/``.

Sign-off verdict
~~~~~~~~~~~~~~~~

Sign-off verdict: the ``make signoff`` of run signoff-25 ended in SIGNOFF PASS for ``l1d``, with 27 checks passed and lock, frozen, antenna, rebuilt, levels, faults and record not applicable. The project's own checks passed 8 of 8, and ``make signoff`` exited 0.

Release verdict: ``signoff run signoff/l1d.toml --release`` on the same build (04:53 to 05:18 UTC on 2026-12-25) ended in SIGNOFF PASS for ``l1d``, with 28 checks passed (``record`` compared 22 of 22 items against ``runs/signoff.csv``) and lock, frozen, antenna, rebuilt, levels and faults not applicable. In both runs the ``lock`` check was not applicable because the clone has no locked copy beside it. ``signoff run --only lock`` in the repository passed 2 of 2 items at d28a077, whose ``signoff/`` is that of the release commit.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was not signed off (run signoff-15: setup -20.5 ps, hold -17.6 ps, clock and data slew over their limits, five routing violations with an M3 short). Every change since is in the flow, the ECO, the constraints and the sign-off configuration. The RTL is that of the freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Change
     - Why
     - Run
   * - Clock leaves split so that no macro lies between one buffer's sinks, the tree built around the macros, SRAM clock taps weighed by their wire, and leaf nets over 55 ps cut in two
     - Clock slew was 71.1 ps against 60, and bank 13's write data missed hold by 17.6 ps at FF
     - signoff-16
   * - Slew repair back to 20% under the limit, no fanout limit, hold repaired 10 ps beyond the SDC
     - A 35% slew margin with a fanout limit and a 20 ps hold margin inserted thousands of buffers and cost 130 to 229 ps of setup at the global route
     - grt-16, grt-17, signoff-16
   * - Route repair limited to 50 violations or fewer, routing to 16 iterations
     - In release 1.0 the repair reopened the whole block and was stopped by hand, leaving five violations
     - signoff-16 (0 violations)
   * - Data nets of more than 64 loads split at placement
     - Every slew miss of signoff-18 and -19 was a load of one 127-load net
     - grt-19, signoff-20
   * - Port buffers moved to their pins inside an incremental global route, with a last slew repair on the final routes
     - Two port buffers' input nets kept their old routes, and sign-off read 342.4 ps at SS
     - signoff-22
   * - Timing ECO by LVT and SLVT swaps only, proved cell by cell and wire by wire, with a choice of the variant that sign-off reads
     - ECOs that inserted buffers had to route again, which cost 45.5 ps (eco-16) or stopped in the router (signoff-17, eco-17); the routed base misses setup by 45 ps at extraction
     - signoff-18 to -22
   * - The ECO takes clock buffers above a capturing register to SLVT where a hold miss has no SLVT cell left on its path
     - Hold missed by 1.8 ps at SS on paths with no data cell to swap
     - signoff-21, -22; the shift of each register's clock is in :doc:`specification` (Clocking, reset and test)
   * - ``make signoff`` fails unless the verdict is SIGNOFF PASS and every own check passes
     - The command exits 0 on SIGNOFF OPEN
     - signoff-20 and later
   * - Scan mode times ``scan_en`` at the 10 ns clock into every scan enable and clock-gate test enable
     - Both modes held ``scan_en`` by case analysis and the flow false-pathed its setup, so its transitions were timed nowhere
     - signoff-25
   * - A failed route repair stops ``make``, and its retry after DRT-1231, which could never act, is removed
     - The flow went on to fill and the final stage from an unrepaired database
     - signoff-25
   * - The ECO's choice reads hold at the slower of SS and FF
     - It read FF only, and in signoff-20 a -1.8 ps hold miss at SS passed it unseen
     - signoff-25
   * - The tests of the ECO's choice and fallback logic are removed from CI and the repository
     - They tested the flow's own decisions, and the fallback no longer exists; the ECO's proof stays in the ECO stage with its bad inputs
     - ci-dry-22 (5 of 5 steps, 1,055 s)

Listed weaknesses
~~~~~~~~~~~~~~~~~

The release is signed off with thin margins and with these known weaknesses:

- Margins. Setup at SS passes by 2.8 ps, hold at FF by 0.2 ps, and the worst data slew at SS is 319.4 ps against 320 (run signoff-25). The routed base misses setup by 44.9 ps at extraction, and the ECO closes it by swaps. A setup margin of 45 ps at the global route made that stage worse, a hold floor of 2 ps could not be reached by swaps, and a slew ceiling of 310 ps took the worst slew to 303.5 ps on the same routed base but has not been through a whole run (runs signoff-26 and eco-25, and the specification's Timing closure).
- Clock tree. The ECO swapped two clock buffers to SLVT, which moves bank 12's SRAM clock 13.6 ps and six registers 5.1 ps earlier at SS (the specification's Clocking, reset and test).
- ``scan_en``. The flow repairs its buffer tree for slew only, so it reaches the scan enables 3.6 ns after the pin at SS. Scan mode meets its 10 ns clock with 2.2 ns to spare, but a faster scan clock is not supported.
- Testbench. The reference model kept a way that an invalidating store had freed counted as taken for six cycles after the store. A beat 0 in that window that counted four ways made every line of the set present or not and every other unsettled fill of the set possibly evicted, so the bench accepted a fill that evicted a live line while a way was free, in any set. It also accepted either outcome around refetches of a present line and for loads in the two cycles before an invalidation to no permission.
- RTL. Three faults against :doc:`interface` were found after the release (design review R29 to R31): a fill can evict a valid line while the invalidating store directly ahead of its beat 0 frees a way, an invalidation to no permission taken with beat 1 may not stop the fill, and a register access offered in the cycle after ``rst_n`` rises is performed.
- Mutants. Two survivors force one line-state clock gate open (its scan enable inverted, or its update enable stuck at 1). They change power and no output that the testbench sees, and sign-off's proof of that did not finish.
- Views. The timing models carry no derates and only the latest path of each arc, and in a one-instance wrapper they read inputs 26 to 36 ps better in setup and 64 to 75 ps better in hold than the block's own figures at SS. The views' SDC names one reference register for the port budgets, so port paths timed with it read up to 1.2 ps worse than sign-off. The TT and FF SPEF files repeat the SS extraction, because the kit has one set of extraction rules (run handoff-25).
- SRAMs. Their views are typical-only, so every figure that rests on them is an estimate, at every corner.

Release 1.0 (not signed off)
----------------------------

Release 1.0 is commit baf4aaa, tagged ``v1.0``. It was released unsigned. It is the commit of run signoff-15, one ``make signoff`` from a fresh clone with an empty build folder (``runs/signoff-15.rst``). The commits after it add that run's records, the floorplan note, the pictures, the integration figures, the README and these notes, and rewrite ``signoff/pending`` to that run's misses. They change no input of the flow.

The release contains:

- the RTL of the freeze (commit 41d2c80), unchanged since,
- the testbench with its reference model, the protocol models and the sign-off configuration with the specification's locked limits,
- the flow (OpenROAD-flow-scripts with the project's hooks), which ``make`` runs from synthesis to the final database and GDS,
- ``make views``, which writes the hand-off views from that database (:doc:`integration`),
- the project's own checks (``scripts/own_checks.sh``) and their bad inputs under ``tests/cases/``.

Sign-off verdict of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The block was not signed off. The whole sign-off of run signoff-15 ended in SIGNOFF FAIL: 23 checks passed, ``routing``, ``lvs`` and ``electrical`` failed, and ``slack`` and ``clocks`` were open. All eight of the project's own checks passed on the final database. ``signoff run --release`` on the same build, which admits nothing open, gave SIGNOFF FAIL (28 minutes: 24 checks passed; ``routing``, ``lvs``, ``slack``, ``clocks`` and ``electrical`` failed, since the release admits no open row). Each miss now has a row in ``signoff/pending``.

Listed misses of 1.0
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - Figure in signoff-15
     - Cause as far as traced
   * - Setup
     - -20.5 ps at SS, 160 of 25,090 endpoints, -1.233 ns in all
     - Fill buffer head line to the line-state valid bits; the global route's repair ended at -15.5 ps
   * - Hold
     - -17.6 ps at FF in both modes, 100 endpoints, -0.819 ns in all
     - SRAM write data of bank 13; extraction after routing took 16.5 ps from the global route's figure
   * - Clock slew
     - 71.1 ps against 60 ps at TT, 10 of 11,689 clock pins
     - A slot register leaf of the downgrade unit
   * - Data slew
     - Over 320 ps at 23 pins at SS (worst 348.5 ps), 17 at TT, 39 at FF
     - Not traced
   * - Routing and LVS
     - Five violations left by detailed routing, one an M3 short between a signal net and VDD, which LVS also finds
     - The route repair stage did not act: it was stopped by hand after its first pass reopened the whole block

Besides these, the bench's model still accepts either outcome for fills into a full set, around refetches of a present line and for loads just before an invalidation to no permission, and the two surviving mutants (a line-state clock gate forced open) are listed without a finished proof. The timing models carry no derates, and every figure that rests on the SRAMs' typical-only models is an estimate.
