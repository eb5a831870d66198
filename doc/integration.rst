Integration notes
=================

This page is for the team that places ``l1d`` in the compute unit. The behaviour at the ports is specified in :doc:`interface`, and the plan behind it in :doc:`specification`.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``l1d.gds``
     - Layout, with the kit's cells and the SRAM abstracts as instances
   * - ``l1d.lef``
     - Abstract: outline, pins on M5 and M7 along the north edge, supply pins on M9, obstructions on M1 to M9
   * - ``l1d_slow.lib``, ``l1d_typical.lib``, ``l1d_fast.lib``
     - Timing models of functional mode, one per corner, each written in an OpenROAD session of its own from constraints without a driving cell
   * - ``l1d.v``
     - Final netlist, with the scan chains
   * - ``l1d.spef``
     - Parasitics extracted from the routed layout (the kit has one set of extraction rules, so one file serves all corners)
   * - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - Constraints of both modes as used for sign-off, with the port budgets of the final clock tree

The SRAM views are the kit's fakeram abstracts with typical-only Liberty. Every timing figure that involves them is an estimate, and the constraints derate them by 10%.

The timing models carry no derates, since ``write_timing_model`` leaves out the 5% on-chip variation and the 10% on the SRAMs, so you must apply your own. Each clock-to-output arc holds only the latest path. The ``views:`` line of each model's log gives the gap to the earliest arrival, which you must allow for when you check hold at the ports. The models have no arcs for ``scan_en`` and the scan ports. Time scan shift with the netlist, the SPEF and ``l1d_shift.sdc``. The port budgets of the two SDC files refer to a register pin inside the block, so they fit the flat netlist and not the models.

Placement in the compute unit
-----------------------------

Every signal pin is on the north edge, in the spine order of the compute unit: lanes 0 to 15 from west to east (each lane's request and response bits side by side), then the common request group, the L2 request channel, the fill channel, the invalidation channel, the register port and scan. ``clk`` enters at the middle of the north edge. Pins alternate between M5 (every fourth track) and M7 (every third track), both at 0.192 um.

Signals use M1 to M7. M8 and M9 carry the power mesh, and the supply pins ``VDD`` and ``VSS`` are on M9. You can route over the block on M8 and M9 only where the mesh leaves room, and you must connect the block's M9 straps to the parent grid.

The sign-off limit on the static IR drop inside the block is 2.5% of the supply, with 1.2 mW for each data bank and 2.4 mW for each tag macro. Your grid's drop adds to it, so the two together must stay within the budget of the compute unit.

Clock and reset
---------------

``clk`` is one domain at 937.5 ps in functional mode and 10 ns in scan shift. Port budgets count from the mean arrival of the clock at the block's registers, so the block's insertion delay is part of the budget that you see. The external delays assumed are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - External delay (ps)
   * - ``req_*``, ``rsp_*``
     - compute unit, abutting
     - 375
   * - ``l2_*``
     - L2 TLB, across the spine
     - 470
   * - ``inv_*``
     - invalidation channel
     - 420
   * - ``reg_*``
     - register port
     - 515
   * - ``rst_n``, ``scan_*``, and every port in shift mode
     - 
     - 40% of the period

Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output sees 2 fF (compute-unit and scan ports) or 4 fF (the others).

``rst_n`` is synchronous and active low. It is registered once at the pin, so it needs no synchronizer but must meet the input budget like any other input. The compute unit, the L2 TLB and the invalidation source each recover from a reset of this block alone by the rules in :doc:`interface` (section Reset), using ``rsp_in_reset`` and ``l2_in_reset``.

Test
----

Scan shift runs with ``scan_en`` high and ``clk`` at 10 ns. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Each chain inverts its data an odd or even number of times, as the shift simulation (``scripts/scan_shift.sh``) reports for each chain. Every clock gate passes the clock while ``scan_en`` is high. The SRAMs are not on the chains.
