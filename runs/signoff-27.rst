Signoff-27: first mend of the three RTL faults, stopped in global route repair
==============================================================================

Run signoff-27 is one ``make signoff`` in a fresh clone of 6d2fbb2 with an empty build folder, 8 threads, started at 12:47:13 UTC on 2026-12-25. Commit 6d2fbb2 mends three faults of the RTL of release 1.1 against the interface: the victim choice behind an invalidating store, the fill cap from an invalidation still in the pin register, and a register access in the last cycle of reset (design review R29 to R31). The run ended at 13:48:07 with ``make`` exiting 2 in the global route stage.

What happened
-------------

Timing after the clock tree was already far from signoff-25's. Setup repair after the tree started at -144.3 ps on the enable of the victim register's clock gate and ended at -47.6 ps, and hold repair then needed 1,676 buffers:

.. code-block:: text

       0* | ... | -144.295 | ... | clone_1_u_pipe.u_cg_fill_way.u_icg/ENA
    final | ... |  -47.568 | ... | u_pipe.s2_update$_SDFF_PP0_/D
    final |       6 |    1676 |            0 |    +1.0% |  10.001 |   0.000 | u_read_path.rsp_data[368]$_DFF_P_/D

The global route's repair went the wrong way, and its second setup repair then stopped the tool:

.. code-block:: text

   global_route_repair: before repair, setup -337.1 ps (slow), hold -92.3 ps (fast), -67.8 ps (slow)
   global_route_repair: after hold repair, setup -59.3 ps (slow), hold -45.0 ps (fast), 5.4 ps (slow)
   global_route_repair: after the port buffers' nets are routed again, setup -93.5 ps (slow), hold -45.0 ps (fast), 5.4 ps (slow)
   global_route_repair: after slew repair, legalisation and incremental route, setup -128.7 ps (slow), hold -47.9 ps (fast), 6.5 ps (slow)
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (312, 124) usage=65535 limit=3400
   Error: global_route.tcl, 121 GRT-0229

Cause
-----

A timing session on the clock tree's database (placement parasitics, slow corner) showed the new paths among the worst fifteen endpoints: the walker tag macro's write data (``u_tag_walker.u_sram/wd_in[65]``, -53.8 ps), the victim register (``u_pipe.fill_way[1]``, -55.6 ps), the pointer flag (``u_pipe.fill_pointer``, -54.6 ps) and the line-state flops (``g_set[21].set_valid[2]``, -49.3 ps). The mend computed the corrected way in beat 0's S2 from a 6-bit set compare of the store ahead, and every consumer of the way (the tag row merge of beat 1, the victim clear of 64 sets, the walker's hide) waited for it: 234 ps of logic from ``u_pipe.s1_beat0`` before the way reached its fanout tree. It also widened the victim register's clock-gate enable with that logic.

The GRT-0229 stop is a usage underflow in the incremental global router, which the tool reports as a usage of 65,535. It came during the repair and is not traced further here.

Fix
---

Commit 4f8852c computes the set compare a cycle earlier into a flag registered with beat 0, so the correction needs only that flag, the store's registered invalidate, the pointer flag and a 2-bit compare. The pointer way's victim clear is suppressed instead of moved, and the victim register is loaded as before. Run signoff-28 is that commit.
