Signoff-28: the corrected way from registered values, stopped in detailed routing
=================================================================================

Run signoff-28 is one ``make signoff`` in a fresh clone of 4f8852c with an empty build folder, 8 threads (detailed routing 14), started at 13:52:12 UTC on 2026-12-25. Against signoff-27 it computes the victim correction from a registered flag (``runs/signoff-27.rst``). The detailed route was stopped by hand at 14:56, in its first pass, because the global route had ended far from closure.

What happened
-------------

The clock tree stage came back to signoff-25's level: setup repair after the tree ended at +0.1 ps and hold repair took 367 buffers against 1,676 in signoff-27. The global route's repair did not:

.. code-block:: text

   global_route_repair: before repair, setup -321.4 ps (slow), hold -39.3 ps (fast), -1.3 ps (slow)
   global_route_repair: after hold repair, setup -56.1 ps (slow), hold 10.0 ps (fast), 15.5 ps (slow)
   global_route_repair: after slew repair, legalisation and incremental route, setup -103.6 ps (slow), hold 1.8 ps (fast), 11.8 ps (slow)
   global_route_repair: after the second round, setup -54.3 ps (slow), hold 9.7 ps (fast), 15.2 ps (slow)
   global_route_repair: after the last slew repair, setup -54.3 ps (slow), hold 9.7 ps (fast), 15.2 ps (slow)

Signoff-25 ended the same stage at +0.2 ps. The routed base loses about 45 ps more at extraction, and the ECO recovered 47.7 ps in signoff-25, so this base could not be expected to close. Detailed routing was stopped in its first pass (7,847 violations at 50%).

Cause
-----

A timing session on the global route's database (placement parasitics, slow corner, worst slack -59.9 ps, total -1,046 ps) gave three families of failing paths:

.. code-block:: text

   u_downgrade.walk_clear_wperm[0]/D   -59.9 ps   walker tag macro to the 8-slot range compare
   u_pipe.fill_keep_read_q/D           -56.7 ps   u_fill_buffer.head_line[24] to the fill cap
   u_pipe.s2_update/D                  -56.5 ps   u_pipe.mq_line[36] (the S1 line) to the store's range compare

The fill cap's path spends 380 ps in the fanout tree of ``head_line`` before its first compare. The head fields feed the slot's line, the tag address, the fill-met compares and the 8-slot range compare, and 6d2fbb2 added the pin register's subtractor. The store's path spends 340 ps in the fanout tree of the S1 line, which also feeds the miss queue's compares and the write-through copy. The walker path has not changed since signoff-25.

Fix
---

Commit 1f4f094 gives the range compares their own copies: the store's page and VMID are loaded with a store at the port register, and beat 0's page and VMID with a beat-0 head in the fill buffer. Each copy has a different load enable from the register it copies, so synthesis keeps it. Run signoff-29 is that commit.

Assertion
---------

Commit 4f8852c also adds an assertion that beat 1 takes the slot right behind beat 0, which the correction relies on. It was seen to fail on a bad input: with ``fill_take`` held low in the cycle after a beat 0 of a line with address bit 7 set, ``signoff run --only bench`` failed in run ``test=random +mix=spread +seed=7`` with ``l1d_request_pipe.sv:521: Assertion failed in l1d_tb.dut.u_pipe``, and the bench passed 15 of 15 items on the unchanged RTL.
