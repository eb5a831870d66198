Signoff-22: one make signoff from an empty build folder, with the port buffers' nets routed again before the slew repair reads them
====================================================================================================================================

Run signoff-22 is one ``make signoff`` in a fresh clone of 35f80dd with an empty build folder, 8 threads (detailed routing 14), started at 03:47 UTC on 2026-12-24 and ended at 07:07 UTC (3 h 20 min wall clock, peak 39.5 GB in detailed routing), with nothing else running beside its detailed routing. Commit 35f80dd changed only the global route's repair (``flow/global_route_repair.tcl``) against signoff-21's flow. As in signoff-20 the sign-off command ran in the clone, where no locked copy lies beside it, and its ``lock`` check reported itself not applicable.

Cause
-----

Signoff-21 left ``electrical`` open at four pins at SS (worst ``place11688/A``, 342.4 ps, ``runs/signoff-21.rst``). Both nets are the input nets of two output-port buffers, ``place11688`` (``l2_req_data[386]``) and ``place11710`` (``l2_req_data[292]``). Read on signoff-20's databases with a diagnostic script outside the flow, not kept in the repository (placement-estimated parasitics at the slow corner):

.. code-block:: text

   clock tree database     place11688 at (200.9, 38.1) um, next to its INVx1 driver; net1695 0.3 fF of wire; the port net 22.1 fF
   global route database   place11688 at (202.3, 162.5) um, on its pin; net1695 22.1 fF of wire, 318.6 ps at place11688/A; the port net 0.7 fF

The global route's repair moves every port buffer onto its pin (``place_port_buffers``), so the buffer's input net takes the wire. In signoff-20's flow the first such move was made outside an incremental session of the global router, which marks a net for rerouting only when one of its cells moves inside one, and the slew repair that followed read the nets' parasitics from the routes held before the move; the route file written before the stage runs ``net1695`` over about 1 um. Nothing after the move resized the ``INVx1`` that drives it, and it read 342 ps at SS at sign-off across 28 fF of routed wire. A direct reading of the router's routes before and after a move inside a session was started on signoff-20's global route database and stopped unfinished (its global route alone ran over 40 minutes); the cause rests on the router's documented incremental behaviour and on the repair counts below.

Fix
---

Commit 35f80dd: the port buffers are moved inside an incremental session that ends, rerouting their nets, before the slew repair of each round reads them; after the last legalisation, one more slew repair reads every net on its final route, and the stage logs the pins still over their limits. The global route's repair, signoff-20 (a7dbc43) against signoff-22 (35f80dd), from the same clock tree database:

.. list-table::
   :header-rows: 1

   * - Step
     - Signoff-20
     - Signoff-22
   * - First round, slew repair after the port buffers' move
     - 42 violations found, 4 buffers inserted
     - 111 violations found, 74 cells resized, 110 buffers in 75 nets
   * - Second round, slew repair after the port buffers' move
     - 105 violations found, 64 cells resized, 119 buffers in 75 nets
     - 3 violations found, 5 buffers in 3 nets
   * - Last slew repair, on the final routes
     - not run
     - 1 violation found, 2 buffers in 1 net
   * - End of the stage
     - setup -0.0 ps (slow), hold +5.1 ps (fast), +25.8 ps (slow)
     - setup +0.2 ps (slow), hold +10.0 ps (fast), +25.8 ps (slow); 0 pins over the slew or capacitance limit on global-route parasitics

The same database and steps, with the move now inside a session that ends before the repair, made the first repair find 111 violations against 42: the repair had been reading routes that no longer matched the placement. On signoff-22's global route database, read as above, ``net1695`` is driven by an ``INVx2`` (192.6 ps at ``place11688/A``), and ``net1591`` has a ``BUFx3`` inserted (80.8 ps).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall clock
     - Result
   * - Synthesis, floorplan
     - 3 min
     - as signoff-20
   * - Placement
     - 7 min
     - as signoff-20
   * - Clock tree
     - 7 min
     - as signoff-20
   * - Global route and its repair
     - 32 min
     - no overflow; the repair (1,358 s) as in the table above
   * - Detailed routing
     - 1 h 24 min
     - 32,446, 3,602, 1,996, 35, 1, 1 and 0 violations after passes 0 to 6; peak 39.5 GB; the repair stage found nothing to repair
   * - Final stage (fill, extraction, final timing)
     - 8 min
     - setup -44.9 ps, total -226.7 ps (slow); hold -2.4 ps, total -3.8 ps (fast), -1.5 ps (slow); 92,831 cells, 2,861 hold buffers
   * - ECO and the eco variant's final report
     - 16 min
     - 70 cells swapped, no wire changed; setup +2.8 ps, total 0 (slow); hold +0.2 ps (fast), +3.6 ps (slow)
   * - Views
     - 11 min
     - written from the eco variant
   * - Sign-off command
     - 25 min
     - SIGNOFF FAIL (below)
   * - Own checks
     - 5 min
     - 8 of 8 passed

ECO
---

.. code-block:: text

   eco: before, setup -44.9 ps, total -226.7 ps (slow), hold -2.4 ps (fast), -0.7 ps (slow)
   eco: setup pass 1, round 1, 48 cells to SLVT, setup -21.0 ps (slow), hold -2.4 ps (fast), -0.7 ps (slow)
   eco: setup pass 1, parasitics read again, setup -8.1 ps (slow), hold -2.4 ps (fast), -0.7 ps (slow)
   eco: path ends, round 1, 3 tried, 2 kept in all, 1 taken back in all, setup 2.8 ps, total 0.0 ps (slow), hold -2.4 ps (fast), -0.7 ps (slow)
   eco: slew round 1, 0 pins over the limit, 0 LVT drivers
   eco: hold misses of the base, round 1, 0 tried, 0 kept in all, 0 taken back in all, hold -2.4 ps (fast), -0.7 ps (slow), setup 2.8 ps (slow)
   eco: capture clock sram_clock_u_bank_12.u_sram_0 (clock of u_bank_12.u_sram) to BUFx4_ASAP7_75t_SL, hold 0.2 ps (fast), -0.7 ps (slow), setup 2.8 ps (slow)
   eco: capture clock clkbuf_3_4__f_u_l2_request.g_place\[3\].place_clk_split_3 (clock of u_l2_request.g_place\[3\].address_q\[7\]$_DFF_P_) to BUFx24_ASAP7_75t_SL, hold 0.2 ps (fast), 4.4 ps (slow), setup 2.8 ps (slow)
   eco: no wire changed: 70 cells swapped to their threshold-voltage twin, none moved, added or removed
   eco: after, setup 2.8 ps, total 0.0 ps (slow), hold 0.2 ps (fast), 4.4 ps (slow), slew 0 pins over (slow), 0 (fast)
   final_timing: setup 2.8 ps, total 0.0 ps (slow); hold 0.2 ps, total 0.0 ps (fast), 3.6 ps (slow)
   eco_choice: eco (ECO setup 2.8 ps, hold 0.2 ps, 70 cells swapped, no wire changed; base setup -44.9 ps, hold -2.4 ps)

The ECO found no pin over the slew limit (signoff-20's ECO had 10, four of which it could not mend). Its two clock swaps are two of signoff-21's three; the base's hold misses were again on paths without an SLVT cell.

The sign-off run
----------------

.. code-block:: text

   SS  setup +0.0028 ns   hold +0.0040 ns   no pin over the slew limit (worst place23679/A 0.3194 ns)
   TT  setup +0.1056 ns   hold +0.0116 ns   no pin over the slew limit (worst place23679/A 0.2851 ns)
   FF  setup +0.1486 ns   hold +0.0002 ns   no pin over the slew limit (worst _145058_/B 0.2796 ns)

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 381 s
           fail pending/*: nothing fails under the pending row l1d:electrical: remove the row
   PASS  slack        36 of 36 items passed, 383 s
   SIGNOFF FAIL l1d (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every slew and capacitance item of ``electrical`` passed at SS, TT and FF in both modes; the check failed only because the open-item row that signoff-21 had left for it no longer had anything under it, and the command requires such a row to be removed. Every other check passed. Clock slew 57.0 ps at TT (at most 60), port skew 39.7 ps (at most 46.9), IR drop 1.58%, power 112.9 mW, wire 1,166,515 um, 0 router violations, 0 judged DRC violations (48,654 markers in rules that stock blocks break too). The project's own checks passed 8 of 8 on the eco variant (92,850 cells, SLVT 4.56%, database utilisation 52.18%). ``runs/signoff.csv`` was written by this run's clone, not by the repository.

Margins
-------

The run passed with little to spare at two places: hold at FF is +0.2 ps (the ECO's capture-clock step stops at zero, and the flow's hold margin was spent by the extracted wires), and the worst data slew at SS is 319.4 ps against 320 at ``place23679/A``, with nothing over. Neither has a margin of its own in the ECO or in the sign-off limits.

What followed
-------------

Commit 57f5869 removed the row; signoff-23 (``runs/signoff-23.rst``) is ``make signoff`` at that commit on a copy of this run's build folder.
