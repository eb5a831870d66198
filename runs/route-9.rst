Route-9: split clock gates and a registered fill head
=====================================================

Run route-9 took the RTL of 207ac38 (fill head fields registered) through the flow of 2d6e783 on 8 threads: the outline sized from that netlist (321.30 x 160.65 um core) and every clock gate of more than 64 registers cloned after global placement.

.. code-block:: text

   clock_gate_split: 123 clock gates, 135 copies added for groups of at most 64 registers
   scan_stitch: 11277 scan flops on 259 clock branches into 16 chains
   scan_stitch: 257 lockup latches in all
   check_place: worst setup slack 0.2 ps (slow), total 0 ps
   check_place: worst hold slack -13.2 ps (fast)

After the tree the gap from a gate to its registers was 78.1 to 138.0 ps over 258 gates (route-8: 78.2 to 185.4 ps over 123), and repair met setup:

.. code-block:: text

   final |       5 |      97 |        6 |      1 |    10 |    +0.0% |    0.217 | ...
   final |       0 |       3 |            0 |    +0.9% | -12.053 | -22.764 | u_reg_port.access_addr[2]$_DFF_P_/D

The hold figure includes the 10 ps margin of the repair. The global route again had no overflow (31.5% of the resources), and its parasitics again read far worse than the estimate, this time from a few long nets that repair fixed quickly:

.. code-block:: text

   global_route_repair: before repair, setup -406.1 ps (slow), hold -45.1 ps (fast)
   final |      12 |     726 |      102 |     11 |   114 |    +0.1% |   -5.172 | ...
   global_route_repair: setup -31.8 ps (slow), hold -39.1 ps (fast), -13.5 ps (slow)

Detailed routing started with 7,830 violations at 30% of its first pass, using 24 GB, and was stopped at 60% of that pass (14,834 violations) to leave the machine to signoff-10. The bench had meanwhile found a fault in the RTL of 207ac38 (review row R24), so no result of route-9 could be signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
     - route-9
   * - Placement, setup / hold (ideal clock)
     - -20.6 / -9.2 ps
     - +0.2 / -13.2 ps
   * - Tree, setup after repair
     - -10.3 ps
     - +0.2 ps
   * - Global route, before repair, setup / hold
     - -261.2 / -61.1 ps
     - -406.1 / -45.1 ps
   * - Global route, after repair, setup / hold
     - -51.9 / -33.2 ps
     - -31.8 / -39.1 ps
   * - Detailed routing
     - not run
     - stopped in the first pass
