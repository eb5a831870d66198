Integration notes
=================

This page is for the team that places ``l1d`` in the compute unit. The behaviour at the ports is specified in :doc:`interface`, and the plan behind it in :doc:`specification`.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final database that sign-off reads, which is the variant that the ECO's choice names (``base`` or ``eco``, written to ``build/flow/stamps/signoff_variant``). Each view is written by ``flow/views.tcl`` in an OpenROAD session of its own, and each session prints one ``views:`` line, which ``make views`` shows. The kit's corners WC, TC and BC are named SS, TT and FF in the file names.

.. list-table::
   :header-rows: 1
   :widths: 20 28 24 28

   * - File
     - How it is made
     - Use
     - Left out
   * - ``l1d.gds``
     - Copy of the flow's final GDS
     - Layout for the chip GDS, DRC and LVS
     - The SRAM layouts, which are the kit's fakeram abstracts placed as instances
   * - ``l1d.v``
     - ``write_verilog`` from the final database
     - Flat timing, simulation and LVS, with the scan chains
     - Physical-only cells (taps, fill and decaps) and supply connections
   * - ``l1d.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the obstructions cut back to M1 to M8 and the result read back and checked
     - Placement and routing of the compute unit
     - The shapes of the M8 straps, which one obstruction covers, and the threshold-voltage layers
   * - ``l1d_ss.spef``, ``l1d_tt.spef``, ``l1d_ff.spef``
     - OpenRCX on the routed layout with the kit's extraction rules
     - Flat timing with ``l1d.v``
     - RC variation between corners, because the kit has one set of extraction rules and the three files are the same
   * - ``l1d_func.sdc``, ``l1d_shift.sdc``
     - ``write_sdc`` after the mode's sign-off constraints are read with the slow and fast corners and their SPEF
     - Flat timing with ``l1d.v`` and the SPEF, and the budgets, drivers and loads that you must meet at the ports
     - Nothing, since every constraint of the mode is in it
   * - ``l1d_func_ss.lib``, ``l1d_func_tt.lib``, ``l1d_func_ff.lib``
     - ``write_timing_model`` in functional mode, one session for each corner with that corner's libraries and SPEF only
     - Timing of the compute unit with ``l1d`` as a macro
     - On-chip variation, the earliest path of each arc, and the input driving cell
   * - ``l1d_shift_ss.lib``, ``l1d_shift_tt.lib``, ``l1d_shift_ff.lib``
     - The same in scan mode, with ``clk`` at 10 ns, the scan mode's loads and budgets, and ``scan_en`` free
     - Timing of scan shift in the compute unit
     - The same as the functional models. Since ``scan_en`` is free, each arc is the worse of the shift and the functional path at 10 ns

The abstract has the signal pins on M5 and M7 along the north edge and the supply pins ``VDD`` and ``VSS`` on the M9 straps. M1 to M8 are obstructed over the whole core. M8 is obstructed because the block's mesh has M8 straps below the M9 pins (1.6 um wide, a ``VDD`` and ``VSS`` pair every 21.6 um).

The two SDC files hold the clock, the clock uncertainty of 30 ps for setup and 8 ps for hold, the case analysis that holds ``scan_en`` at 0 in functional mode (scan mode leaves it free), a ``BUFx2_ASAP7_75t_L`` on every input, the output loads, the port budgets, and the derates: 5% early and late on every cell and net, and 10% on the SRAMs. They are written as plain numbers and read without any other file. The port budgets refer to a register clock pin inside the block, so they fit the flat netlist and not the models.

The timing models carry no on-chip variation. ``write_timing_model`` leaves out the 5% derates and the 10% on the SRAMs that the SDC applies, so you must derate the ``l1d`` instance in your own constraints. Each clock-to-output arc holds only the latest path, and the ``views:`` line of each model gives how much sooner the earliest path arrives with the derates, which you must allow for when you check hold at the ports. Each model is written from one corner's libraries alone, because with several corners loaded the fast model would get the slow corner's clock to output. The inputs are modelled without a driving cell, since ``write_timing_model`` would count it into every arc. ``scan_en`` has no arcs in the functional models, which hold it at 0. Scan mode leaves it free, so that both of its edges are timed at the 10 ns clock into every scan enable and clock-gate test enable, and the shift models carry those arcs. With a case analysis of 1, ``write_timing_model`` passes no clock edge through the 258 clock gates, whose test enables it holds, and the models would lose the arcs of the registers behind them.

The SRAMs have typical-only Liberty, and the SS and FF views time them with that one view. Every figure that rests on them is an estimate, at every corner: the SRAM delays in the models and in flat timing, and any slack or arc whose path passes through an SRAM.

Placement in the compute unit
-----------------------------

The figures on this page come from run signoff-33 (commit eb8e38a, release 1.2, ``runs/signoff-33.rst``), whose views ``make views`` wrote from the database that sign-off read, the ECO's ``eco`` variant, unless a sentence names another run. The hand-off reading of those views is ``runs/handoff-33.rst``. Release 1.2 mends three faults of release 1.1's RTL (:doc:`design_review`, R29 to R31); release 1.1's views are those of run signoff-25 (``runs/signoff-25.rst``, ``runs/handoff-25.rst``).

The block is a rectangle of 326.70 x 165.51 um (54,072.1 um\ :sup:`2`) with its origin at the lower left corner, (0, 0) in the abstract. Its core sits 2.16 um inside the die on every side. The block needs no halo of its own, because its standard cells stay inside the core and the abstract obstructs M1 to M8 over the whole outline. Keep your own cells and wires out of the outline on M1 to M8, and keep the area north of the pin edge free for the spine's wiring into the pins.

The ports are listed in the Ports table of :doc:`interface`. Every signal pin is on the north edge, in the spine order of the compute unit: lanes 0 to 15 from west to east (each lane's request and response bits side by side), then the common request group, the L2 request channel, the fill channel, the invalidation channel, the register port and scan. ``clk`` enters at the middle of the north edge. Pins alternate between M5 (every fourth track) and M7 (every third track), both at 0.192 um. The abstract has 2,538 signal pins and the two supply pins, and the hand-off reading found every pin of the GDS on its LEF rectangle (run handoff-33).

Signals use M1 to M7. M8 and M9 carry the power mesh. You can route over the block on M9 between the supply straps, but not on M8, which the abstract obstructs.

Power
-----

The supply pins ``VDD`` and ``VSS`` are 15 vertical M9 straps each in the abstract, 1.6 um wide and running from y = 2.151 to 163.359 um. ``VSS`` starts at x = 7.36 um and ``VDD`` at x = 10.56 um, and each repeats every 21.6 um. You must connect them to the parent grid. Below them the block has M8 straps 1.6 um wide, a ``VDD`` and ``VSS`` pair every 21.6 um, and M5 to M7 straps down to the M1 and M2 rails, with macro grids on M5 to the M4 rails of every SRAM.

The specification allows the block a static IR drop of 2.5% of the supply at TT, with 1.2 mW for each data bank and 2.4 mW for each tag macro. In run signoff-33 the block's own drop, fed at its M9 pins, was 1.48% on ``VDD`` (10.4 mV) and 1.44% on ``VSS`` (10.1 mV), which is 59% of that budget. Your grid's drop adds to it, so the two together must stay within the budget of the compute unit. The drop rests on the typical-only SRAM powers, so it is an estimate.

On the sustained workload of the testbench (``test=workload``) the block drew 112.9 mW, of which 78.3 mW are in the macros, 13.2 mW in the clock tree and 2.5 mW leakage, at TT in run signoff-33. The macro power is what their Liberty and the specification state, so the figure is an estimate.

Clock
-----

``clk`` is one domain at 937.5 ps in functional mode and 10 ns in scan mode. Port budgets count from the mean arrival of the clock at the block's registers, so the block's insertion delay is part of the budget that you see. Run signoff-33 gave, in functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean clock arrival at the port registers (insertion delay)
     - Port register skew (at most 46.9 ps)
   * - SS
     - 343.3 ps
     - 35.0 ps
   * - TT
     - 258.3 ps
     - 26.3 ps
   * - FF
     - 209.7 ps
     - 21.6 ps

The arrivals at the SRAM clock pins rest on their typical-only models and are estimates. The ECO of release 1.2 swapped no clock buffer (in release 1.1 it swapped two, :doc:`specification`, Clocking, reset and test).

The external delays assumed are:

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
   * - ``rst_n``, ``scan_*``
     - 
     - 40% of the period
   * - every port in scan mode
     - 
     - 4,000 (40% of 10 ns)

The minimum external delay is 0 ps on every port. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output sees 2 fF (compute-unit and scan ports) or 4 fF (the others) in functional mode, and 2 fF in scan mode. The views' SDC counts every port budget from one reference register for all corners, chosen over the slow and fast corners together, where sign-off chooses one at each corner. Timed flat with it, the views of release 1.2 agree with sign-off within 0.5 ps except setup in scan mode at SS, which reads 0.7 ps worse because the two reference registers' late clock arrivals at SS differ by that much (run handoff-33). In release 1.1, port paths read up to 1.2 ps worse for the same reason (run handoff-25). In the one-instance wrapper at SS the timing models' least setup slack against a budget is 38.0 ps, on the ``l2_*`` outputs, and their least hold slack 74.5 ps, on the ``scan_*`` inputs (run handoff-33).

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the pin, so it needs no synchronizer but must meet the input budget like any other input. If ``rst_n`` is low in cycles r to s, the block is in reset in cycles r + 1 to s + 1, and in exactly those cycles ``rsp_in_reset`` and ``l2_in_reset`` are high and ``req_ready``, ``inv_ready``, ``reg_ack``, ``inv_ack``, ``rsp_valid`` and ``l2_req_valid`` are low. The compute unit, the L2 TLB and the invalidation source each recover from a reset of this block alone by the rules in :doc:`interface` (section Reset). In run signoff-33 no control output was unknown after reset in a four-state simulation of the RTL and of the final netlist, each ``scan_out`` bit counted on its own (``scripts/xcheck.sh``).

Test
----

In scan mode ``clk`` runs at 10 ns, ``scan_en`` is high during shift and low for capture, and both of its edges are timed into every scan enable and clock-gate test enable. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold the 11,432 flops, 701 to 716 a chain, with 275 lockup latches where a chain passes from one clock-gate branch to another. Every scan port has a buffer of its own. Each chain inverts its data an odd or even number of times, as the shift simulation (``scripts/scan_shift.sh``) reports for each chain, and in run signoff-33 a pattern shifted through every chain of the final netlist. Every clock gate passes the clock while ``scan_en`` is high. The SRAMs are not on the chains.
