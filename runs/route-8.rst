Route-8: gated branches that span the die
==========================================

Run route-8 took the RTL of 0c7d4a0 through the flow of 1342a12 on 8 threads: scan chains ordered by clock gate with lockup latches, the SRAM clock pins hung on the register tree after it was built, the HB delay cells freed for hold repair, and placement without the routability mode. Placement and the clock tree looked sound:

.. code-block:: text

   check_place: worst setup slack -20.6 ps (slow), total -65 ps
   check_place: worst hold slack -9.2 ps (fast)
   check_place: 81854 cells (taps aside), 11225 scan flops, 123 clock gates, 4.7% SLVT
   ...
   final |       7 |     356 |       34 |      8 |    48 |    +0.0% |  -10.252 | ...
   [INFO RSZ-0032] Inserted 3711 hold buffers.

The global route had no overflow (32.2% of the M2 to M7 resources used, in 511 s), but timing on its parasitics fell far from the estimate after the tree:

.. code-block:: text

   global_route_repair: before repair, setup -261.2 ps (slow), hold -61.1 ps (fast)
   [INFO RSZ-0046] Found 1185 endpoints with hold violations.
   ...
   390 |       1 |     177 |            0 |    +0.4% | -33.218 | -1799.228 | u_write_xbar.s1_data[90]$_DFF_P_/D

Setup repair on the worst tenth of the endpoints reached -51.9 ps. Hold repair kept the same endpoint at -33.2 ps for 350 iterations while it added buffers elsewhere, and the run was stopped there, ahead of detailed routing.

Diagnosis
---------

The paths named the clock tree. The tree builder made a tree for the 123 clock gates and one for the 309 ungated registers, and balanced the second against the first with a chain of seven BUFx24 delay buffers (about 230 ps at the slow corner). Under each gate it built a subtree of its own: 2 levels under a line-state gate of 11 registers, 3 or 4 levels under the gates of 513 to 833 registers, which spread along all 16 banks. The clock report of the tree step shows the spread from a gate to its registers, 78 to 185 ps. On global-route parasitics the long leaf nets of the large subtrees grew (up to 58.7 ps of wire to one clock pin), and the hold misses sat between a fill-buffer slot (gate of 566 registers) and the write crossbar (833). The worst setup path started at the fill buffer's head pointer, which selects every head field of the two slots (564 select inputs, 512 of them for the data) ahead of the line compares, and ended at the line-state valid bits, with the launch clock 67 ps later than the capture clock.

Fix
---

Two changes went into the next run, route-9:

- Every clock gate with more than 64 registers is cloned after global placement, one copy for each group of up to 64 nearby registers (``flow/clock_gate_split.tcl``), so that no gated branch spans the die.
- The fill buffer registers the line, id, permission, type and VMID of its next head, as it already did for the valid and beat, so that the compares start from flops.

The outline was moved to the one derived from the frozen netlist in the same run.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
   * - Placement, setup / hold (ideal clock)
     - -20.6 / -9.2 ps
   * - Tree, setup after repair / hold buffers
     - -10.3 ps / 3,711
   * - Global route, before repair
     - -261.2 / -61.1 ps
   * - Global route, after setup repair
     - -51.9 ps
   * - Detailed routing
     - not run
