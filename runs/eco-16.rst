Eco-16: the timing ECO on signoff-16's final database, and the ECO stage inside make signoff
============================================================================================

Run eco-16 is ``make eco`` on signoff-16's build (flow of e723b84 with ``flow/layout.mk`` as at a772c90, whose only difference is a comment, so no earlier stage was redone), 8 threads for the repair and 14 for routing, from 01:31 to 02:52 UTC. The stage reads the final database with the final report's SPEF for each corner, holds every placed cell in place, repairs slew, setup and hold, lets the cells that the repair resized go for legalisation (new in e723b84), and then routes every signal net again from its global route in a session of its own.

Repair
------

.. code-block:: text

   eco: before, setup -28.4 ps (slow), hold 0.3 ps (fast)
   [INFO RSZ-0034] Found 100 slew violations.
   [INFO RSZ-0038] Inserted 97 buffers in 97 nets.
   [INFO RSZ-0051] Resized 29 instances: 10 up, 0 up match, 0 down, 19 VT
   [INFO RSZ-0032] Inserted 110 hold buffers.
   eco: 32 held cells resized and let go for legalisation
   eco: after repair, setup 0.1 ps (slow), hold 10.0 ps (fast), before routing
   eco: 425 nets touched by the repair

On the extracted parasitics of the untouched nets and estimates for the 425 touched ones, the repair met setup and hold.

Routing
-------

The stage cleared the wires of all 93,660 signal nets and routed them again (14 threads, 65.3 minutes, peak 39.6 GB). The router converged in seven passes, as in signoff-16:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31951.   ... 3641.   ... 2170.   ... 28.   ... 4.   ... 4.   ... 0.

Final timing of the eco variant, on its own final report's extraction:

.. code-block:: text

   final_timing: setup -45.5 ps, total -467.4 ps (slow); hold 5.4 ps, total 0.0 ps (fast), 16.1 ps (slow)
   final_timing: 92578 cells, 16343 buffers (3022 hold, 1896 clock), 258 latches
   eco_choice: base, since the ECO's setup -45.5 ps is worse than the base's -28.4 ps (ECO setup -45.5 ps, hold 5.4 ps, 0 router violations; base setup -28.4 ps, hold 0.3 ps)

The repair was right for the wires it was given, but the new route gives every net new wires, so the slack it reached before routing does not hold: setup ended 17.1 ps worse than the base, with the worst path now a clock-gating check, ``u_pipe.p_valid`` to the enable of ``u_write_xbar.u_cg_s1.u_icg_split_1``, whose clock arrives at 242.5 ps against 400.6 ps at the launching register. The ECO must keep the untouched nets' wires and route only the nets it changed, as ``flow/route_repair.tcl`` does for its markers; on signoff-12 that stopped with DRT-1231 on an untouched net's pin, which the route repair stage now handles by taking up that net too, and the same handling is not yet in ``flow/eco_route.tcl``.

The ECO stage in make signoff
-----------------------------

From 1ab87a2, ``make signoff`` runs the ECO stage and then ``scripts/eco_choice.py``, which names the variant that the views, sign-off and the own checks read: the ECO's only if its router left no violation and its setup and hold are no worse than the base's. On this build it named the base, as shown above, and ``make signoff`` went on with the base database (see signoff-16's record for the figures of that database). ``make check-eco-choice``, a CI step, holds the choice to the logs under ``tests/cases/eco_choice/``.
