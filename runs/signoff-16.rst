Signoff-16: SRAM clock taps on time, leaf cuts, routing to convergence
======================================================================

Run signoff-16 is the flow of a772c90 from an empty ``build`` folder, on 8 threads (detailed routing on 14), in one clone, in three invocations that together made every stage once: ``make grt`` (grt-18 in ``runs/grt-16.rst``: synthesis, floorplan, placement and the clock tree, 22:18 to 22:37 UTC; its global route stopped with EST-0104 in a script that was then dropped), ``make grt`` again (grt-18a: the global route and its repair, 24.9 minutes), and ``make signoff`` (23:31 to 01:30 UTC: detailed routing, final report, views, the whole sign-off and the own checks). The stages before the global route had the same input files in the first invocation as at a772c90, so by the flow's content stamps they were not redone. The RTL is that of the freeze, 41d2c80.

It takes into the whole flow the changes judged in ``runs/grt-16.rst``: the SRAM clock taps weighed at 1 ps/um of wire, the leaf nets over 55 ps at the slow corner cut in two, the second repair round of the global route ended by a slew repair, and detailed routing run to iteration 16 (iterations 3 to 16 on the markers' regions only).

Flow
----

Placement repeated signoff-15's to the last figure:

.. code-block:: text

   check_place: worst setup slack -3.0 ps (slow), total -60 ps
   check_place: worst hold slack -13.5 ps (fast)
   check_place: 85446 cells (taps aside), 11431 scan flops, 258 clock gates, 3.4% SLVT

Clock tree (5 minutes) and global route (grt-18a):

.. code-block:: text

   clock_leaf_split: 1568 leaf nets, 29 buffers moved to their sinks, 49 buffers added
   clock_leaf_slew: 11 leaf buffers added
   global_route_repair: before repair, setup -338.2 ps (slow), hold -22.5 ps (fast), -0.3 ps (slow)
   global_route_repair: after the second round, setup -3.3 ps (slow), hold -2.4 ps (fast), 13.2 ps (slow)

Detailed routing (14 threads, 73.6 minutes, peak 39.7 GB) converged in its seventh pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32081.   ... 3726.   ... 2173.   ... 54.   ... 8.   ... 8.   ... 0.
   route_repair: 0 violations after detailed routing
   route_repair: nothing to repair, the routed database is kept

The passes took 20.4, 29.3, 15.8, 6.4, 0.6, 0.05 and 0.9 minutes. Signoff-15 stopped after iteration 5 with 5 violations; here iteration 6, a marker-region pass with higher costs on fixed shapes, took the last 8.

Final timing of the flow, on the final report's extraction, both corners read separately:

.. code-block:: text

   final_timing: setup -28.4 ps, total -472.4 ps (slow); hold 0.3 ps, total 0.0 ps (fast), 16.7 ps (slow)
   final_timing: 92371 cells, 16136 buffers (2912 hold, 1896 clock), 258 latches

Against the end of the global route's repair, setup lost 25.1 ps on extracted parasitics and hold gained 2.7 ps. Signoff-15 lost 5 ps of setup and 16.5 ps of hold over the same step.

The sign-off run
----------------

The sign-off command took 23.7 minutes, on signoff-15's pending list (rows for slack, clocks, electrical, routing and lvs):

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 357 s
   OPEN  electrical   7 of 13 items passed, 422 s
   OPEN  slack        35 of 36 items passed, 424 s
   FAIL  routing      6 of 7 items passed, 1216 s
   FAIL  clocks       10 of 11 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL l1d (not signed off): 23 passed; failed: routing, lvs, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing``, ``lvs`` and ``clocks`` failed only on their pending rows, each with the same item:

.. code-block:: text

   fail pending/*: nothing fails under the pending row l1d:routing: remove the row

Every other item of those three checks passed: no router violation, open or short, no LVS short or open, clock slew 43.0 ps at TT (at most 60) and port skew 38.5 ps at SS (at most 46.9). The rows were removed. The items that missed, in the command's words:

.. code-block:: text

   setup/func/SS    -0.028388 ns (at least 0), u_fill_buffer.head_line[7]$_DFF_P_/QN to u_pipe.s1_way[0]$_DFF_P_/D; 50 of 25090 endpoints miss, by 0.4725 ns in all
   slew/func/SS     40 pins over; worst place11690/A 0.3522 ns (at most 0.32), _120503_/A1 0.3363 ns (at most 0.32)
   slew/func/TT     22 pins over; worst _089040_/B 0.3268 ns (at most 0.32), _089041_/A2 0.3267 ns (at most 0.32)
   slew/func/FF     35 pins over; worst _089040_/B 0.3412 ns (at most 0.32), _089041_/A2 0.3411 ns (at most 0.32)

The same slew items miss in shift mode. On the worst setup path (sign-off's ``timing/func/SS/setup.rpt``) the launching register ``u_fill_buffer.head_line[7]`` is clocked through five delay buffers and the register tree at 390.4 ps, and the capturing register ``u_pipe.s1_way[0]`` behind the clock gate ``u_pipe.u_cg_s1.u_icg`` at 319.2 ps, 71.2 ps earlier; a BUFx8 with 40 loads (``place17865``) takes 155.5 ps of the data path.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - signoff-15
     - signoff-16
   * - Setup, SS
     - -20.5 ps, 160 endpoints, -1.233 ns
     - -28.4 ps, 50 endpoints, -0.473 ns
   * - Hold, FF / TT / SS
     - -17.6 ps, 100 endpoints (bank 13's write data) / +13.2 / +8.1 ps
     - +0.3 / +16.6 / +16.7 ps
   * - Clock slew, TT
     - 71.1 ps at 10 pins
     - 43.0 ps, no pin over
   * - Port skew, SS / TT / FF
     - 40.7 / 32.0 / 27.2 ps
     - 38.5 / 30.0 / 25.3 ps (at most 46.9)
   * - Data slew over 320 ps, SS / TT / FF
     - 23 / 17 / 39 pins, worst 348.5 ps
     - 40 / 22 / 35 pins, worst 352.2 ps
   * - Router violations
     - 5 (one a short to VDD)
     - 0
   * - LVS
     - one short to VDD
     - no short or open
   * - Cells in the final database
     - 92,833
     - 92,371 (2,912 hold buffers, against 3,375)
   * - Static IR drop, VDD / VSS
     - 1.50% / 1.37%
     - 1.48% / 1.42%
   * - Power, ``test=workload`` at TT
     - 112.9 mW
     - 112.8 mW
   * - Signal wire
     - 1,166,248 um
     - 1,165,166 um

Routing, LVS, clock slew and hold are closed on this run. Setup at SS (-28.4 ps, 50 endpoints) and data slew (40 pins at SS) stay open. Every other check passes, among them bench, coverage (100% of lines and branches), mutants (29 of 30 and 19 of 20), gatesim (24 of 24), equiv, rtl, drc (258 rules, no violation), ir, power and the outline goal (54,072 um\ :sup:`2`).

Own checks
----------

``make signoff`` then ran the project's own checks on the final database with the slow corner's parasitics of the sign-off run:

.. code-block:: text

   XCHECK PASS: no control output unknown in 38 cycles from the second cycle of reset   (RTL, final netlist)
   PASS: SLVT 3.97% of 92390 cells (at most 32.0%)
   check_floorplan: outline: cells within 40% of the free core ok (36.2% of 35157 um2 outside macros and halos; 52.1% of 51964 um2: macros 14348, cells 12710)
   check_floorplan: PASS
   UTIL PASS: starting utilization 48.58%, database utilization 52.07%
   SCAN PASS: 11431 flops on 16 chains
   failed checks: none
   8 passed, 0 failed

The floorplan note (``doc/floorplan_note.rst``) and the overview picture in the README are this run's.

Make signoff with the ECO stage
-------------------------------

After the ECO trial (``runs/eco-16.rst``), ``make signoff`` ran again on the same build at 1ab87a2 (with ``flow/layout.mk`` as at a772c90, a comment apart), from 02:53 to 03:33 UTC. No stage before the ECO was redone. The ECO's final timing, the choice, the views, the whole sign-off and the own checks ran, on the rewritten pending list (rows for slack and electrical only):

.. code-block:: text

   eco_choice: base, since the ECO's setup -45.5 ps is worse than the base's -28.4 ps (ECO setup -45.5 ps, hold 5.4 ps, 0 router violations; base setup -28.4 ps, hold 0.3 ps)
   views: from the base variant's final database
   signoff: the final database of build/flow/results/asap7/l1d/base
   OPEN  electrical   7 of 13 items passed, 325 s
   OPEN  slack        35 of 36 items passed, 325 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  clocks       10 of 10 items passed, 1416 s
   SIGNOFF OPEN l1d (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   failed checks: none
   8 passed, 0 failed

The sign-off command read the same figures as the first run on this database, and ``runs/signoff.csv`` came out unchanged. With the pending list rewritten, every check passes except the two open rows, and none fails. ``make signoff`` ended with status 0, since the sign-off command's status for open rows is 0; only SIGNOFF PASS counts as signed off.
