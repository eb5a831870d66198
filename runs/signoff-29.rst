Signoff-29: own page copies for the range compares, stopped after global route
==============================================================================

Run signoff-29 is one ``make signoff`` in a fresh clone of 1f4f094 with an empty build folder, 8 threads, started at 14:56:04 UTC on 2026-12-25. Against signoff-28 (4f8852c) it gives the downgrade unit's range compares their own copies of the store's page and VMID and of beat 0's page and VMID (``runs/signoff-28.rst``). Until 15:16 it ran beside CI dry run ci-dry-23. It was stopped by hand at 16:00, at the start of detailed routing, because the global route ended further from closure than signoff-28's.

What happened
-------------

Every timing repair ended worse than in signoff-28:

.. code-block:: text

   stage                        signoff-28 (4f8852c)   signoff-29 (1f4f094)
   placement, repair end        +0.7 ps                -12.9 ps  (u_pipe.s2_invalidate)
   clock tree, setup repair end +0.1 ps                -93.4 ps  (u_pipe.s2_invalidate)
   clock tree, hold buffers     367                    2,239
   global route, after hold     -56.1 ps               -118.6 ps
   global route, end            -54.3 ps               -118.3 ps (u_pipe.s2_invalidate)

A timing session on the clock tree's database (placement parasitics, slow corner) put the lookup tag macro's read through the tag compare into ``u_pipe.s2_invalidate`` first, and a session on the global route's database with the tool's global route and its parasitics (no congestion iterations, so its figures read worse than the flow's) put the S1 VMID register's net into the tag compare first: ``u_pipe.mq_vmid[0]`` drives 63.7 fF through one BUFx10, and its first compare gate alone takes 290.8 ps. The store's range compare, which the copies were for, is no longer among the worst paths. Its total negative slack was -68.7 ns against -14.1 ns for signoff-28's database in the same session.

Cause and decision
------------------

The copies moved the compare logic and its registers, and the placement that followed stretched the nets of the S1 registers into the tag compare. One run cannot tell how much of the loss is the copies' own and how much is the spread that any change of the netlist brings to this block, whose release 1.1 closed with 2.8 ps of setup. Commit 6bb0c29 takes the copies back, so the RTL is 4f8852c's again, the mended RTL with the best measured global route.
