Grt-14: trials of the clock tree and its routing at global route
================================================================

Signoff-12 missed hold at bank 12 by 44.9 ps (FF), setup by 83.7 ps (SS), the data slew limit at 125 pins and the clock slew limit at 63 pins. Its clock nets detour round the bank columns (review item R26). Three trials (grt-14a to c) reran only the global route and its repair (``do-5_1_grt``, 4 threads) on signoff-12's clock-tree database (``4_cts.odb``), each with one change, and read the result on global-route parasitics with a script of the same settings as the flow's (``estimate_parasitics -global_routing``, slow and fast corners).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup before / after repair (ps, slow)
     - Hold before / after repair (ps, fast)
     - Slew violators after repair
     - Banks 12 and 13 clock arrival (ps, fast)
   * - signoff-12
     - none (clock layers as the floorplan sets them, from M4)
     - -296.6 / -95.2
     - -105.1 / -45.7
     - 18
     - 363 (other banks 234 to 250)
   * - grt-14a
     - ``set_routing_layers -clock M5-M7`` before the global route
     - -343.7 / -16.3
     - -49.5 / +8.7
     - 0
     - 275 (other banks 230 to 240)
   * - grt-14b
     - ``SLEW_MARGIN`` 20, and ``repair_design`` again after hold repair
     - -296.6 / -78.6
     - -105.1 / -6.8
     - not read
     - not read
   * - grt-14c
     - both
     - -343.7 / not reached
     - -49.5 / not reached
     - not reached
     - not reached
   * - grt-14d
     - both, and the clock tree built again from signoff-12's placement with leaf buffers moved to their registers' side of the macros
     - -415.0 / -96.7
     - -50.5 / -8.8
     - not read
     - not read

Grt-14c was stopped in its repair when memory ran short beside the detailed routing of signoff-13; the two changes act in one stage and went into the flow together (signoff-14).

Grt-14a
-------

Setting the clock layers through ``MIN_CLK_ROUTING_LAYER`` for the global-route stage alone changed nothing (the same congestion report to the last track): the layers are set at the floorplan. Set in the global route's own hook, they moved the tree's nets above the macros:

.. code-block:: text

   global_route_repair: before repair, setup -343.7 ps (slow), hold -49.5 ps (fast)
   [INFO RSZ-0034] Found 345 slew violations.
   [INFO RSZ-0032] Inserted 416 hold buffers.
   global_route_repair: setup -16.3 ps (slow), hold 8.7 ps (fast), 10.1 ps (slow)

Global-route usage rose from 34.93% to 35.63%, with no overflow. Setup read worse before repair and better after it. Between the end of the setup repair (-7.4 ps) and the end of the stage, the worst slack lost 9 ps, against 50 ps in signoff-12 (-45.4 to -95.2 ps) and 46 ps in grt-14b.

Clock slew did not improve. On global-route parasitics at the slow corner the worst register clock pin read 158.7 ps with 104 pins over 60 ps in signoff-12, and 298.2 ps with 115 pins over in grt-14a. The worst nets are leaves under the clock gates of ``u_downgrade``'s slots: in grt-14a, ``clknet_2_0_0_u_downgrade.g_slot[6].slot_clk`` is driven by a BUFx24 at (275.1, 43.7) um, east of the column of banks 15 and 7 (x 257.1 to 273.8 um), and its 11 registers stand at x 248 to 254 um, west of it. Its guides still use M4 and go round the north end of the column (y 93 um). The leaf nets' guides use M4 and below in grt-14a too, so the clock layers bind the tree above its leaves only. The tree builder's placement of leaf buffers across a macro column from their registers is the cause left; it is not fixed.

Grt-14b
-------

.. code-block:: text

   global_route_repair: before repair, setup -296.6 ps (slow), hold -105.1 ps (fast)
   [INFO RSZ-0034] Found 356 slew violations.
   [INFO RSZ-0032] Inserted 242 hold buffers.
   global_route_repair: after hold repair, setup -32.3 ps (slow), hold -6.8 ps (fast)
   [INFO RSZ-0034] Found 45 slew violations.
   global_route_repair: setup -78.6 ps (slow), hold -6.8 ps (fast), 23.9 ps (slow)

In signoff-12 the two worst slews at sign-off (417 and 415 ps) were on output port buffers that the hold repair on global-route parasitics had resized from HB3xp67 to HB1xp67, 55 um from their ports. The repair after hold repair found 45 pins over the limit less its margin. Setup lost 46 ps in legalisation and the incremental route, about as much as in signoff-12.

Grt-14d
-------

Most of the worst clock slews sit on leaf nets whose buffer stands across a bank column from its registers: the tree builder puts a leaf buffer at the centre of its registers, and where that centre falls on a macro, legalisation moves the buffer to a free row that can be on the far side. A trial step after the tree (from ``flow/post_cts.tcl``) moved every leaf buffer with more than half of its loads across a macro onto the register nearest the median of its loads; it moved 31 of 1,477 leaf buffers, among them those of ``u_downgrade``'s slots, ``u_fill_buffer``'s slots and ``u_pipe.fill_way_clk``. The clock tree was built again from signoff-12's placement (``do-cts``, then ``do-5_1_grt`` with both changes of grt-14a and b):

.. code-block:: text

   clock_leaf_place: 31 of 1477 leaf buffers moved to their registers' side
   global_route_repair: before repair, setup -415.0 ps (slow), hold -50.5 ps (fast)
   global_route_repair: after hold repair, setup -15.9 ps (slow), hold -8.9 ps (fast)
   global_route_repair: setup -96.7 ps (slow), hold -8.8 ps (fast), 31.4 ps (slow)

On global-route parasitics at the slow corner, 62 register clock pins were over 60 ps (grt-14a: 115, signoff-12: 104), but the worst was still 240.9 ps, on ``u_downgrade.g_slot[3]``, whose loads stand on both sides of the column, and on ``u_pipe.fill_way_clk`` (215.9 ps). Setup lost 81 ps between the end of hold repair and the end of the stage. The worst path then starts at a register whose leaf buffer takes 173.5 ps: it is fed by ``clknet_2_0_0_clk_regs``, a net of the register tree with nine BUFx24 loads (70.2 fF) spread over 151 um, which signoff-12 has too (164 ps at sign-off on the second-worst path). The step was not taken into the flow: it halves the pins over the limit but leaves the worst slew above 200 ps, and the setup loss at the end of the stage is not explained.

Signoff-14 took grt-14a and b into the whole flow; its global route read setup -530.2 ps and hold -73.7 ps before repair, -29.0 ps and +10.0 ps after hold repair, and -64.8 ps and +7.6 ps at the end of the stage (36 ps lost in the last repair_design, legalisation and the incremental route).

Grt-14e
-------

After signoff-14, one more trial built the clock tree again from signoff-14's placement with two options of the tree builder that act on the causes above: ``-obstruction_aware``, which keeps tree buffers off the macros, and ``-distance_between_buffers 60``, which puts a buffer at least every 60 um along the tree's branches (the register tree's nets ``clknet_2_*_0_clk_regs`` span up to 173 um with nine to eighteen BUFx24 loads; a leaf buffer behind one of them took 135.0 ps at sign-off in signoff-13, on the clock path of ``u_l2_request.place_head[1]``, the register of that run's port-skew miss, and 173.5 ps on grt-14d's global route). The global route and repair were signoff-14's:

.. code-block:: text

   global_route_repair: before repair, setup -357.2 ps (slow), hold -41.4 ps (fast)
   global_route_repair: after hold repair, setup -37.6 ps (slow), hold 3.0 ps (fast)
   global_route_repair: setup -46.1 ps (slow), hold -0.3 ps (fast), 32.5 ps (slow)

Against signoff-14's global route (-64.8 ps and +7.6 ps), setup is 18.7 ps better and hold 7.9 ps worse. On global-route parasitics at the slow corner, 62 register clock pins were over 60 ps (signoff-14: 61), and the worst was 271.1 ps on ``u_downgrade.g_slot[6]`` (signoff-14: 396.2 ps on ``u_downgrade.g_slot[3]``). The options are not in the flow: they have not been through detailed routing and sign-off, and the slot leaves stay over the limit.
