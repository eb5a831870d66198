Signoff-10: the first whole sign-off
====================================

Run signoff-10 is the first to go from a clean build folder through the whole flow and the sign-off command. It took the frozen RTL of 41d2c80 through the flow of 0b32f13 on 8 threads, at the outline sized from that netlist (core 322.38 x 161.19 um).

Flow
----

.. code-block:: text

   clock_gate_split: 123 clock gates, 135 copies added for groups of at most 64 registers
   scan_stitch: 258 lockup latches in all
   check_place: worst setup slack 0.6 ps (slow), total 0 ps
   check_place: worst hold slack -10.7 ps (fast)
   check_place: 84415 cells (taps aside), 11431 scan flops, 258 clock gates, 3.4% SLVT

After the tree, repair met setup (+0.24 ps) and hold (75 hold buffers in the last pass, 10 ps margin kept). The gap from a clock gate to its registers was 78.0 to 130.4 ps over 258 gates. The global route had no overflow (32.1% of the M2 to M7 resources), and its parasitics again read much worse than the estimate:

.. code-block:: text

   global_route_repair: before repair, setup -586.5 ps (slow), hold -95.9 ps (fast)
   [INFO RSZ-0032] Inserted 177 hold buffers.
   global_route_repair: setup -89.9 ps (slow), hold 3.7 ps (fast), 30.3 ps (slow)

A separate session that routed the tree database globally again showed where the time goes. Its worst path (``u_pipe.mq_line[32]`` to ``u_pipe.s2_invalidate``) holds four nets of 26 to 60 fF whose wires, routed on M2 and M3 at the global route's resistances, take 126 to 206 ps each, where the placement estimate, at the platform's average wire resistance, gave a fraction of that. Setup repair on the worst tenth of the endpoints brought the worst path to -30.5 ps with two endpoints failing. The hold buffers then cost 59 ps of it.

Detailed routing found 36,545 violations after its first pass (35 minutes, 32 GB), most of them end-of-line keep-outs and rechecks on M2.
The second pass had brought them to 26,998 at its half after another 26 minutes, when the run was stopped, since the pass rate left no time for fill, GDS and the sign-off run in the session. A second detailed route of the same global route, bounded to two passes, was stopped for the same reason in its second pass. No final database, GDS or extracted timing exists for signoff-10.

Checks that ran
---------------

Without a final database, the sign-off command was run on the databases that exist:

.. code-block:: text

   signoff run --early 3_place.odb
   PASS  sdc          20 of 20 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   signoff run -D flow=<global-route database> --only size,structure,crossings,equiv,rtl,gatesim
   PASS  size, structure, crossings, equiv, rtl
   PASS  gatesim      24 of 24 items passed, 480 s

The netlist of the global-route database differs from a final one only by fill and tap cells, so these results carry over once routing ends. On the RTL of 41d2c80 the bench, coverage (100% of lines and branches) and mutants (29 of 30, 19 of 20) pass.

Diagnosis
---------

The violations sit mostly on M2 (end-of-line keep-outs, rechecks and shorts), where the cell pins are reached. The picture after the tree (``doc/images/l1d_clock_tree.png``) shows the logic packed into the middle of the band under the pins, at the placer's target density of 0.55, while the corners above the outer bank columns stay empty. The global route averages its resources over the die (32% used, no overflow), so it does not see the local pin density. ``scripts/cell_density.py`` gives the spread in tiles of 10 um:

.. code-block:: text

   3_place.odb  cell_density: 292 tiles of 10 um clear of macros, 91 under 5% cells, median 0.43, 90th percentile 0.56, densest 0.64
   4_cts.odb    cell_density: 292 tiles of 10 um clear of macros, 91 under 5% cells, median 0.44, 90th percentile 0.65, densest 0.80

A third of the free tiles is nearly empty, while the clock tree and the repair after it fill the densest to 80%. The next run should spread the cells, by a lower target density or by cell padding, and be judged at global route by its densest region before detailed routing starts.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-9
     - signoff-10
   * - Placement, setup / hold (ideal clock)
     - +0.2 / -13.2 ps
     - +0.6 / -10.7 ps
   * - Tree, setup after repair
     - +0.2 ps
     - +0.24 ps
   * - Global route, before repair, setup / hold
     - -406.1 / -45.1 ps
     - -586.5 / -95.9 ps
   * - Global route, after repair, setup / hold
     - -31.8 / -39.1 ps
     - -89.9 / +3.7 ps
   * - Detailed routing, violations after the first pass
     - 14,834 at 60% of it
     - 36,545
