Grt-15: clock leaves kept clear of the macros, port buffers on their pins, a second repair round
=================================================================================================

Run grt-15 placed the design again from 8e7e476 (``make place``, identical to signoff-14's placement: setup -3.0 ps, hold -13.5 ps, 85,446 cells) and then built the clock tree and the global route with the changes of 6c24b28 (``make grt``). It judges four changes at global route, each aimed at a cause found in signoff-14:

- The tree is built with ``-obstruction_aware -distance_between_buffers 60`` (trial grt-14e), against the level-2 register-tree nets of up to 173 um.
- After the tree, every leaf net's sinks are grouped so that no macro lies between the members of a group. The leaf buffer goes to its largest group, and every other group gets a buffer of the same cell fed from the same net (``flow/clock_leaf_split.tcl``). This acts on the worst clock slews of signoff-14, leaf nets whose sinks stand on both sides of a bank column or whose buffer was legalised across one.
- Every port buffer is put back on its pin after hold repair, and repair_design then buffers the logic side of its wire. In signoff-12 and signoff-14 the worst data slews were output ports driven from 55 um away.
- The global route's repair runs a second round (setup, hold, port buffers, slews, legalisation and incremental route) once every net has a routed guide, and reports the slack after each step, to trace where setup was lost at the end of the stage in signoff-14 (36 ps) and in grt-14b and d (46 and 81 ps).

Clock tree
----------

.. code-block:: text

   clock_leaf_split: 1568 leaf nets, 29 buffers moved to their sinks, 49 buffers added
   post_cts: 168 buffers on the ungated tree

The tree took 3 minutes 25 seconds.

Global route and repair
-----------------------

The global route had no overflow (35.40% of the resources, against 35.89% in signoff-14). The repair took 28 minutes on 8 threads:

.. code-block:: text

   global_route_repair: before repair, setup -291.2 ps (slow), hold -84.7 ps (fast), -59.6 ps (slow)
   [INFO RSZ-0032] Inserted 617 hold buffers.
   global_route_repair: after hold repair, setup -64.3 ps (slow), hold -33.9 ps (fast), 13.8 ps (slow)
   global_route_repair: 1628 of 2490 port buffers moved onto their pins
   global_route_repair: after slew repair, setup -64.3 ps (slow), hold -33.9 ps (fast), 12.8 ps (slow)
   global_route_repair: after legalisation and incremental route, setup -64.3 ps (slow), hold -37.6 ps (fast), 17.2 ps (slow)
   global_route_repair: 1057 of 2490 port buffers moved onto their pins
   global_route_repair: after the second round, setup -15.5 ps (slow), hold -1.4 ps (fast), 13.9 ps (slow)

In this run legalisation and the incremental route cost no setup. Setup was lost in hold repair (617 buffers, against 315 in signoff-14), which the first round's setup repair comes before, and the second round recovered 48.8 ps of it. The first round's hold repair stopped at -33.9 ps on ``u_pipe.s2_way[0]`` (RSZ-0064), which the second round mended.

The register clock pins were read on the stage's database, on global-route parasitics at the slow corner (a script outside the flow):

.. code-block:: text

   diag: 11689 register clock pins, 24 over 60 ps (slow corner)
   diag:   u_downgrade.g_slot[3].first_q[44]$_DFF_P_/CLK                  78.6
   diag:   u_read_path.s4_data[43]$_DFF_P_/CLK                            72.1
   diag:   u_pipe.s1_offset[40]$_DFF_P_/CLK                               66.1

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - End of the global route's repair
     - signoff-14
     - grt-14e
     - grt-15
   * - Setup, slow corner
     - -64.8 ps
     - -46.1 ps
     - -15.5 ps
   * - Hold, fast corner
     - +7.6 ps
     - -0.3 ps
     - -1.4 ps
   * - Worst register clock slew, slow corner, global-route parasitics
     - 396.2 ps
     - 271.1 ps
     - 78.6 ps
   * - Register clock pins over 60 ps
     - 61
     - 62
     - 24

All four changes go into the next whole run. The hold slack of -1.4 ps at the end of the stage is thin, since signoff-14 lost 6.8 ps of hold between its global route and sign-off. The clock slews above are at the slow corner; sign-off judges them at TT against 60 ps. The route repair stage was tried only on a small test block, where it took a 63-marker route to none.

Grt-15b
-------

In grt-15 the second round's hold repair, followed by its slew repair, left +5.9 ps, and hold ended at -1.4 ps. The hold repair was moved after the slew repair in the second round, and the stage run again on the same clock tree (the flow was redone from synthesis because a constraint file changed, and repeated grt-15 to the last figure up to the second round):

.. code-block:: text

   global_route_repair: after the second round, setup -15.5 ps (slow), hold -1.1 ps (fast), 13.9 ps (slow)

The hold repair again stopped at +5.9 ps (RSZ-0064, on ``u_pipe.s2_invalidate``, whose setup is critical too), and legalisation and the incremental route that follow took 7 ps of it. The order is kept, and the endpoint is left to sign-off. Whether its setup is what stops the repair was not traced.
